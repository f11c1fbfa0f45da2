Flow and sign-off slack by mode and corner
==========================================

Up to release 1.2 the threshold recovery after routing, the last step that
spends slack, timed each level on the flow's own extraction, which reads long
single-layer wires faster and most other nets slower than sign-off's (run
record Window bus slack, flow against sign-off). From release 1.3 on, make runs
sign-off's extraction on the detailed route of each level, and the recovery and
the flow's last timing read its SPEF, one corner at a time. We compare each
level's worst slack in each mode at SS and FF from the flow and from sign-off,
on the release 1.2 layouts and on those of release 1.3. The target is 3 ps.

Before, on the release 1.2 layouts
----------------------------------

The flow's last timing of release 1.2 was the recovery's report, the worst over
both corners in the functional mode only (tile: setup +24.2 ps, hold +7.8 ps;
top before its ECO: +34.6 and +8.9 ps). For each mode and corner the table
times the final netlists on the flow's own extraction of the final layout
(``6_final.spef``, with the wires of the recovery's extraction), with the
constraints read as sign-off reads them (``make flow_extraction_slack``, run on
the layouts of the release 1.2 run). Sign-off's figures are those of that run's
``report.json``. Slack in ps:

=====  =====  ======  ==========  ==========  =====  ==========  ==========  =====
Level  Mode   Corner  Setup,      Setup,      Diff   Hold,       Hold,       Diff
                      flow        sign-off           flow        sign-off
=====  =====  ======  ==========  ==========  =====  ==========  ==========  =====
tile   func   SS      +24.1       +30.0       -5.9   +29.6       +29.2       +0.4
tile   func   FF      +200.0      +200.5      -0.5   +7.6        +7.2        +0.4
tile   shift  SS      +5,182.3    +5,188.7    -6.4   +29.6       +29.2       +0.4
tile   shift  FF      +5,473.2    +5,474.7    -1.5   +7.6        +7.2        +0.4
top    func   SS      +10.3       +16.4       -6.1   +32.2       +32.2       0.0
top    func   FF      +234.0      +237.9      -3.9   +8.6        +8.9        -0.3
top    shift  SS      +667.9      +673.2      -5.3   +32.2       +32.2       0.0
top    shift  FF      +823.0      +824.3      -1.3   +8.6        +5.6        +3.0
=====  =====  ======  ==========  ==========  =====  ==========  ==========  =====

The top is the ECO's layout of release 1.2, whose worst path on the flow's
extraction is the ECO's path from ``win_pending_q`` to a pyramid SRAM's address
(+10.3 ps, sign-off +28.4 ps on that path), and whose worst path in sign-off is
the window bus into ``u_tile_3``. Five of the sixteen figures miss the 3 ps
target, by up to 6.4 ps. The same session on sign-off's SPEF gives sign-off's
figures to within 0.7 ps, so the differences are the extraction's. The timer
must also read each mode's constraints after the parasitics, with the tree
marked as built: read before them, the mean clock arrival that the port budgets
count from falls on another register, and the tile's hold at FF read +3.1 ps in
place of +7.6 ps.

After, on the release 1.3 layouts
---------------------------------

The flow's last timing is the ``Last timing`` lines of the threshold recovery's
log (``5_3_fillcell.log``), on sign-off's extraction of the detailed route.
Sign-off's figures are those of the release 1.3 run's ``report.json``, on its own
extraction of the final layout. Slack in ps:

=====  =====  ======  ==========  ==========  =====  ==========  ==========  =====
Level  Mode   Corner  Setup,      Setup,      Diff   Hold,       Hold,       Diff
                      flow        sign-off           flow        sign-off
=====  =====  ======  ==========  ==========  =====  ==========  ==========  =====
tile   func   SS      +32.1       +32.2       -0.1   +15.7       +17.3       -1.6
tile   func   FF      +215.9      +216.6      -0.7   +3.5        +4.2        -0.7
tile   shift  SS      +4,623.7    +4,625.3    -1.6   +9.1        +10.6       -1.5
tile   shift  FF      +5,267.7    +5,268.5    -0.8   +3.5        +4.2        -0.7
top    func   SS      +34.2       +35.1       -0.9   +28.0       +28.0       0.0
top    func   FF      +238.1      +238.2      -0.1   +8.3        +8.3        0.0
top    shift  SS      +900.0      +899.9      +0.1   +28.0       +28.0       0.0
top    shift  FF      +949.6      +949.6      0.0    +5.9        +5.9        0.0
=====  =====  ======  ==========  ==========  =====  ==========  ==========  =====

Sign-off's extraction of the final layouts equals the flow's extraction of the
detailed routes on every net of both levels (23,588 nets of the tile, 55,323 of
the top), apart from the cell names that the threshold recovery changed in the
connection lists, so the flow and sign-off time the same parasitics. What is
left is the timers' own difference and the flow's session, which holds both
corners at once: the flow reads every figure the same as sign-off or lower,
by 1.6 ps at most, inside the 3 ps target. No figure misses it.
Report lines
------------

From the top's ``5_3_fillcell.log`` of the release 1.3 run::

  Vt recovery: setup 66.5 to 35.0 ps, hold 7.2 to 8.3 ps
  Last timing func SS: setup 34.2 ps, hold 28.0 ps
  Last timing shift FF: setup 949.6 ps, hold 5.9 ps

From sign-off's report of the same run::

  PASS  slack        36 of 36 items passed, 585 s
  SIGNOFF OPEN qam_top (not signed off): 27 passed; open: levels

Not checked
-----------

- The TT corner, which the flow does not time after routing. Sign-off reads TT
  between SS and FF at both levels.
- Which extraction is closer to the layout's real capacitance. The flow now
  uses sign-off's, so the question no longer moves a figure between the two.

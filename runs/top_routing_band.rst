Top routing, band channels
==========================

The first route of ``qam_top`` (the placement of bee87e9 with the new clock tree)
stopped in global routing. Every fix since has been judged at global routing,
and detailed routing was started only from layouts that global routing passed.

First route
-----------

The tiles close M2 to M6 over their area, so every horizontal wire between the
west and east ends of the band must pass through the band itself. With 16 um
port channels, a 20 um middle channel and 14 um pin channels, global routing
found 3,391 nets that must cross the edge of the area from (0.0, 0.0) to
(123.7, 313.7) um, against 2,999 tracks across it at those settings, and 6% of
the die asking for more than detailed routing can fill, up to 149% near
(122.0, 93.5) um. The router's own lines are in tools/README.rst.

Before that, detailed routing's pin access had failed on every SRAM pin, since
the macros were placed by location and not on the M4 tracks (7,013 pins). The macros are now placed with the placer's macro command, which puts
their pins on the tracks.

Band channels
-------------

Widening the band moved the worst spot to the junction of the west pyramid
pairs' pin channel with the middle channel, where the summer writes and the
fetch unit reads four 256-bit SRAMs. Each pair's two pin edges face one
channel, and each edge uses every other M4 track.

====  =======================================================  ========  ===============
Run   Band (port, middle, pin channel; row start; density)      Worst     Detailed route
====  =======================================================  ========  ===============
A     16, 20, 14 um; 90 um; 0.60                                149%      not started
B     24, 36, 24 um; 60 um; 0.60                                141%      3,829 left
C     24, 40, 30 um; 50 um; 0.55                                131%      1,887 left
D     as C, cells and grid 8 um off the SRAM sides              173%      not started
E     as C, 56 um middle channel                                163%      not started
F     as C, density 0.45                                        131%      1,874 left
G     as C, SRAMs all facing west                               228%      not started
H     as G, cell padding 2 and 1 sites                          --        unrouted nets
I     as C, pin channels 44, 30, 16, 30 um (see below)          116%      0 left
J     as I, 48 um middle channel                                114%      not started
====  =======================================================  ========  ===============

Runs D to H were made in a scratch build from the settings of C. Keeping cells
and the grid's via stacks 8 um off the SRAMs' sides (D) pushed the same logic
into less room, and a taller middle channel (E) moved the worst spot to the west
end of the band. With every SRAM facing west (G) the accumulator's pin channels
overflowed instead. We kept C. Most of its remaining violations are end-of-line
and spacing rules on M2 and M4 within 40 um of that junction:

==========================  ======  ==========================  ======
Rule                        Count   Layer                       Count
==========================  ======  ==========================  ======
Lef58EolKeepOut             854     M4                          798
Lef58SpacingEndOfLine       385     M2                          489
Short                       277     M3                          208
Metal Spacing               246     M5                          157
==========================  ======  ==========================  ======

First whole sign-off of the top
-------------------------------

Sign-off was run on the routed layout of run C (2,341 router violations left,
commit 979a0a0 without the shift-hold repair and the net name fix). Placement,
grid, macros, bench, coverage, electrical, clocks, constrained, sdc, exceptions
and size passed. The misses:

- ``rtl``, ``structure``, ``crossings``, ``equiv``, ``power`` and ``ir`` could
  not read the netlist: a buffer of the register root's delay chain had the
  same name as its output net. The nets now carry a suffix.
- ``parasitics``: the same two nets had none.
- ``slack``: hold in shift mode, -25.4 ps at FF on 64 of 23,859 endpoints,
  such as ``u_reset_sync.first_stage_q`` to ``u_ring_node.ring_out_data[14]``
  (scan input). The ring flops take ``clk`` only in test mode, so the
  functional constraints never timed these chain hops. Hold is now repaired a
  second time under the shift constraints after the tree (864 more cells).
- ``routing`` (3 of 41 items) and ``lvs`` (200 shorts), from the violations
  left above.

Setup passed in both modes at every corner, and the clock checks passed with the
H-tree, the delayed register root and the SRAM clock buffers.

Not finished in that run: ``drc``, ``mutants`` and ``record``; the run was
stopped to route the fixed layout.

Pin channels by load
--------------------

A count of the nets on the placed layout of dddf999 showed why the junction stayed
full. The four SRAMs of buffers A and B put 2,084 signal pins into one 30 um
channel, and about 1,700 nets cross a horizontal line through that channel on
their way to the summer and the fetch unit in the middle channel. The channel
offers about 1,900 vertical tracks on M3, M5 and M7 before the supply straps, so
it was full however the cells were spread. The band's overall use was low (16%
of the tracks at global routing, and large empty stretches of the middle channel
east of x = 200 um).

The same sign-off run showed a second, unrelated cluster of about 490 violations
on the pin edges of two of the four register files (frame buffer files 1 and 2):
shorts and spacing errors between each signal wire and the file's own M4 supply
stripes, which end 48 nm from its pins. The other two files, placed at different
offsets from the M3 and M5 tracks, had none.

We changed two things in run I and kept the outline:

- The logic channel of each pair is now set per pair. The pairs of buffers A and
  B get 44 um, the frame buffer pairs 16 um (210 pins a file), and the rest keep
  30 um, so each row stays 354.2 um long.
- Each register file is moved east by less than 0.144 um, so that its pin edge
  sits at the track offset of the two files that routed clean.

The first detailed routing call still stopped early, after two rounds, with 848
violations left. A second call that starts from its wires cleared them in about
ten seconds, so the route stage now always makes that second call.

==============================  ====================  ====================
Figure                          dddf999 (run C)       run I (477c51e)
==============================  ====================  ====================
crowded gcell edges after       994 (1,097 tracks)    43 (44 tracks)
repair, global routing
worst spot at global routing    131% at (84, 163)     none reported
first detailed call             1,438 left            848 left
after the second call           1,438 (not made)      0
register file pin edges         about 490             none
sign-off routing, lvs           failed                passed
slew (remap61575/A1)            0.323 ns              met
worst setup, hold (sign-off)    met, met              +70.0 ps, +4.9 ps
==============================  ====================  ====================

The setup and hold figures of run I come from ``signoff run --only`` with slack,
electrical, routing, lvs, clocks, parasitics, placement, macros and grid, which
all passed. Run J, with an 8 um taller middle channel, gave more crowded edges
at global routing (47) and would have grown the outline, so it was not routed.
Both runs were first made in a scratch build and then repeated in the project's
build, which gave the same router counts.

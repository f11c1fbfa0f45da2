Hold and repair buffers
=======================

At release 1.2 the layout added 2,081 hold buffers to each tile, about a tenth
of its synthesized cells, and 5,542 hold buffers and 14,168 timing-repair
buffers to the top, without a traced cause. We traced every one of them on the
release 1.2 layouts, fixed what we could at the cause, and tested the fixes in
trial layouts before the release 1.3 run.

How the buffers were traced
---------------------------

``make hold_buffers`` (``scripts/hold_buffers.tcl`` and ``.py``) reads each
level's routed netlist and extraction as sign-off read them. For every hold
buffer it finds the chain of hold buffers that it belongs to and the endpoints
that the chain feeds, and it times each endpoint's worst hold path at SS and FF
in both modes: launch and capture clock arrival, skew, data delay, the chain's
own delay, library hold and uncertainty, the slack, and the slack with the
chain's delay taken off. That last figure is an estimate, since it leaves the
wires and loads as they are. A chain takes the class of its worst endpoint.
``make stage_cells`` counts the cells of each stage's database by the name that
the adding step gives them, and ``make repair_buffers`` groups the top's repair
buffers into repeater chains between one driver and its loads and sorts them by
the nets that they carry, with the distance and the setup slack at SS.

Release 1.2, by class
---------------------

Every buffered endpoint of both levels binds at FF. No hold buffer of either
level is needed at SS, where the data paths slow more than the skew grows (on
one SRAM input the skew went from 88 to 123 ps from FF to SS and the data path
from 228 to 480 ps). Medians in ps at the binding run:

=============================  ===========  =======  ========  =======  ==============  ===============
Class                          Level        Hold     Skew      Data     Slack without   Needed at FF
                                            buffers                     (estimate)      (endpoints)
=============================  ===========  =======  ========  =======  ==============  ===============
scan hop, one clock branch     tile         47       22.2      53.8     8.1             4
scan hop, across branches      tile         1,539    19.9      50.9     6.4             67
input port to flop             tile         495      15.0      45.7     -9.1            329
SRAM input (50 ps hold)        top          3,810    43.1      150.6    18.3            1,500
scan hop, across branches      top          1,092    36.3      74.2     7.1             121
scan hop, one clock branch     top          73       33.9      106.2    28.7            20
flop to flop, one unit         top          142      35.1      79.9     36.2            31
flop to flop, across units     top          288      39.9      129.4    41.9            10
input port to flop             top          116      33.9      452.1    378.1           313
ring_clk domain or crossing    top          15       17.8      46.5     7.8             1
tile output into a top flop    top          6        142.1     208.3    43.4            0
=============================  ===========  =======  ========  =======  ==============  ===============

No top hold buffer feeds a tile pin, so the band buses into the tiles need none.
Most top port buffers sit on the scan enable's tree and bind in the shift mode.

In the tile, 1,350 of the 1,586 scan-hop buffers sit on hops that would keep
0 to 10 ps without them, so they served only the flow's 10 ps hold margin,
which sign-off does not ask for. 1,509 of the 1,554 buffered hops crossed from
one clock gate's branch to another's, against half of the unbuffered hops. A
hop inside one branch sees 0.5 ps of skew after the pessimism credit, a hop
across branches a median of 13.6 ps at FF. The chains were stitched by
location alone, so half of all hops crossed branches.

At the top, 2,671 hold buffers (48%) sit on chains that meet hold at every
corner and mode without them, 1,827 of them by 10 ps or more. The stage counts
show why:

==============  =====  =========  ==============  ==============
Stage           Tile   Top        Top timing      Top
                hold   hold       repair          design repair
==============  =====  =========  ==============  ==============
global place    0      0          11,225          0
placement       0      0          11,225          896
clock tree      1,449  2,367      14,166          609
global route    2,081  5,542      14,172          713
==============  =====  =========  ==============  ==============

Half of the top's hold buffers went in at the clock tree, on placement
parasitics and before the SRAM clock pins and the routed wires set the final
skew, and none came out again. The SRAM clock pins arrive a median of 44 ps
after the flops that launch into them, because each hangs on its own buffer and
long wire beside the nearest leaf buffer, and the SRAMs' 50 ps hold adds to
that.

The top's timing-repair buffers are not mostly timing repair. 11,225 of the
14,168 already exist after the first global placement, whose timing-driven
repair passes buffer for slew, load and fanout at an overflow of 0.3, with the
cells far from their final places, and keep what they add. In
release 1.2 the clock tree step also freed the kit's hold cells for its joint
setup and hold repair, so that 4,331 of the repair buffers ended as
HB1xp67, a slow delay cell. By net class (setup slack at SS on sign-off's
extraction, without the on-chip variation derate):

========================================  ======  ======  ===========  ===========  =============
Class                                     Chains  Timing  Median       Worst slack  Buffers on
                                                  repair  reach (um)   (ps)         >100 ps paths
========================================  ======  ======  ===========  ===========  =============
band buses, window and pattern data       558     5,569   284          17.1         1,518
band buses, commands and configuration    12      103     307          65.5         38
band buses, rows, beats, valid, enable    55      281     215          20.8         80
tile outputs into the top                 189     601     163          48.4         570
SRAM read data into logic                 83      86      145          34.2         0
logic into SRAM inputs                    1,327   2,144   101          28.4         1,864
ports                                     33      63      210          46.2         53
scan enable tree                          1       1,162   408          untimed      --
fanout trees (8 or more loads)            750     3,193   31           28.4         930
logic inside one unit                     452     554     26           35.2         484
logic between units                       330     412     12           61.2         387
========================================  ======  ======  ===========  ===========  =============

The band buses carry one repeater per 54 um on the path to the farthest tile.
From the kit's M4 and M5 wire resistance and capacitance and the SS tables, an
INVx4 or BUFx4 repeater every 60 to 140 um gives near-minimal delay (0.7 to 0.8
ps/um) and stays far below the slew limit, so the buses hold about twice the
repeaters that a planned spacing needs. They run at 1.67 ps/um, because 3,257
of the data repeaters are INVx1 or INVx2 and 979 are HB1xp67.

Causes and fixes
----------------

Each fix was written before the layout run that tested it, with the count
predicted from the trace.

- Scan hops (tile 1,586, top 1,165). Chains crossed clock branches, and the
  flow's 10 ps margin padded hops that met hold. The chains are now stitched
  inside each clock branch (``flow/scan_stitch.tcl``: the flops are grouped by
  the gate or port that drives their clock pin, snake order inside a group),
  and the margin falls to 5 ps at the tile and 3 ps at the top (5 ps from
  t11 on), against sign-off's 0 ps beyond the 8 ps uncertainty. Predicted about 100 at the tile
  and about 100 at the top.
- Hold repaired before routing (top, most classes). Hold is now repaired once,
  at global routing (``flow/grt_repair.tcl``), with the kit's hold cells freed
  for that repair alone. The clock tree step repairs setup only. Predicted at
  the top: SRAM inputs about 2,200, flop to flop about 115.
- SRAM clock lag (top, SRAM inputs). On t1, timed on sign-off's extraction
  with the derate, every input of the accumulator SRAMs kept at least 153 ps of
  setup slack at SS and every input of the frame buffer's at least 94 ps, so
  their clock buffers are fed from one tree level above the nearest leaf
  (``SRAM_EARLY_CLOCK`` in ``flow/qam_top/route.mk``). The pyramid SRAMs, with
  76 ps on their worst inputs, stay where they were, since one level is about
  40 ps at SS. Predicted: the SRAM class falls by about half again.
- Tile input ports (495). The band inputs take a minimum input delay of 0 ps at
  the mean clock arrival, and the capturing flops see the clock about 15 ps
  later. These buffers are needed under the port budget, which stays as it is,
  and the top's band paths into the tiles keep hundreds of ps of hold slack, so
  they serve the tile's own budget only. Predicted about 330 with the smaller
  margin.
- Placement buffering (top, timing repair). The timing-driven placement's repair
  passes stay out of the netlist (``GPL_KEEP_OVERFLOW = 0`` in
  ``flow/common.mk``), so that repair at the final placement and after the tree
  does the work, and the kit's hold cells stay out of every repair but hold
  repair. Predicted: timing and design repair together from 14,885 to about
  10,900, with the band buses and the scan enable's tree unchanged.
- Band bus repeaters (5,953) and the scan enable's tree (1,162). A planned
  repeater spacing on the window fetch's nets and a planned scan enable tree
  would take about 2,700 and 900 of these. Neither was built for this release.

Trial layouts
-------------

Each trial ran the flow in a folder of its own at 6 threads, from synthesis (t1)
or from the first stage that its change touched. Slack is the flow's last
timing on sign-off's extraction of the detailed route, the worst of both modes
and of SS and FF. Three more trials decided a setting and are left out of the
table: t2 took the tile's RVT step of the recovery from 40 to 33 ps (3,967
swaps against 3,678, still above 31 ps of slack), t6 gave the hold repair a 25
ps setup margin (no change at all against t5), and t8 was t7 without the early
SRAM clocks (2,593 top hold buffers against 1,859, setup +29.4 ps).

====  ========================================================  ==========  ==========  =========  ==========
Run   Change from the run before                                Tile hold   Top hold    Top setup  Top hold
                                                                buffers     buffers     SS (ps)    FF (ps)
====  ========================================================  ==========  ==========  =========  ==========
t1    chains by branch, margins 5 and 3, hold at global route,  358         4,474       +34.8      +6.0
      placement passes out, post-route steps on sign-off's
      extraction
t3    SRAM early clocks                                         358         3,630       +5.7       +9.7
t5    the setup repairs' hold padding taken out ahead of the    352         2,189       -9.2       +7.1
      one hold repair
t7    the top's port buffers kept through hold repair           642         1,859       +31.7      +1.6
t9    port buffers kept at the top only, slew repaired          352         2,113       +33.4      +8.1
      after hold repair, the SRAM feed never from the
      register root's delay line
t10   every pin at its release 1.2 position                     293         2,241       +10.6      -0.8
t11   setup repaired again after the functional hold repair,    293         --          stopped    --
      top hold margin 5 ps
t12   setup repaired again after both hold repairs, hold        293         2,355       +34.2      +5.9
      cells held through the slew repairs
====  ========================================================  ==========  ==========  =========  ==========

Notes on the trials:

- t1 showed that the layout tool's setup repair also mends the hold of ends
  whose hold its own moves break, and that it ignores the hold margin for it:
  970 hold buffers went in at the clock tree and 938 at global routing inside
  setup repair, with the flow's ordinary buffers. t5 removes every hold buffer
  ahead of the one hold repair, which then adds back what the ends need.
- t3 and t5 lost setup on the merged output's ready input,
  ``m_axis_merge_tready``, whose port buffer hold repair had sized to HB1xp67
  and HB2xp67 (73 and 90 ps at SS). The port's loads need no hold at all in
  the final layout (62 ps of hold slack or more at FF), so the cell served an
  estimate at global routing. In t5 the path read -9.2 ps. Holding the port
  buffers through hold repair (t7) took the top back to +31.7 ps.
- Held at the tile too, the port buffers cost 284 more hold buffers a tile in
  t7, because a hold cell in the port's buffer serves all its loads at once and
  the tile's band inputs have over 150 ps of setup slack. t9 holds them at the
  top only.
- Sign-off's electrical check on t7's top failed on 40 pins: hold cells that
  the last hold repair put on loaded nets (worst ``hold78286``, 30.8 fF against
  23.0 fF and 717 ps of slew at SS). t9 repairs slew and load once more after
  each hold repair, with the hold cells free so that one can grow.
- A first try fed one SRAM clock buffer from the register root's delay line,
  whose nets are fixed, and the clock tree step stopped (ODB-0373). The feed
  now climbs only through the tree builder's own buffers, and that SRAM stays
  on its leaf.
- The tile's hold margin of 5 ps ended at +2.3 to +3.0 ps, and the top's 3 ps at
  +1.6 ps (t7) to +8.1 ps (t9).
- Sign-off's slack, clocks and electrical checks passed on t9's layouts of both
  levels (``signoff run --only electrical,clocks,slack``). A first release run
  from a clean checkout gave t9's layouts exactly, and its tile sign-off ended
  SIGNOFF OPEN on ``mutants`` alone. It was stopped during the top's sign-off,
  because a comparison of its DEFs with release 1.2's showed 35 of the tile's
  444 signal pins and 179 of the top's 183 moved by a few tracks along their
  edges. The pin placer sets each pin's slot from the placement, which these
  changes moved.
- t10 places every pin from the routed DEFs of release 1.2
  (``flow/qam_tile/pins.tcl``, ``flow/qam_top/pins.tcl``). Its pins equal
  release 1.2's. The top then read +10.6 ps of setup, on
  ``m_axis_merge_tready`` again: hold repair, which keeps the port buffer's
  cell, put a hold cell on the port's own net and a 75 ps one on the trunk
  behind its first gates, for the loads that the clock reaches late, while the
  loads that it reaches early need the setup. Shift-mode hold at FF read
  -0.8 ps, at an input of an early-clocked accumulator SRAM.
- t11 repaired setup once more after the functional hold repair, which mends
  the hold of every end that its own moves touch, and raised the top's hold
  margin to 5 ps. Global routing's estimate read +74.0 ps after that repair and
  -43.8 ps after the shift-mode hold repair that followed, and the top's
  threshold recovery stopped on +11.0 ps. The slew repair after each hold
  repair, with the hold cells free, had used them as slow buffers.
- t12 holds the hold cells through the slew repairs, so that a buffer goes
  behind a weak hold cell, and repairs setup once more after both hold
  repairs. Global routing's estimate ended at +63.3 ps and the flow's last
  timing at +34.2 ps, and the pins equal release 1.2's. A variant that also
  held the nets on both sides of the top's port buffers (t13, outside the
  repository) gave +34.8 ps and +8.4 ps with 2,417 hold buffers, and was not
  taken.

Release 1.3, against the predictions
------------------------------------

The release 1.3 run gave t12's layouts exactly. ``make hold_buffers`` and ``make
repair_buffers`` on them, with the predictions written from the trace before
the trials:

=============================  ===========  ==========  =========  =========
Class                          Level        Release     Predicted  Release
                                            1.2                    1.3
=============================  ===========  ==========  =========  =========
scan hops                      tile         1,586       about 100  34
input port to flop             tile         495         about 330  259
all hold buffers               tile         2,081       about 500  293
SRAM input                     top          3,810       about      1,874
                                                        1,100
scan hops                      top          1,165       about 100  101
flop to flop                   top          430         about 115  293
input port to flop             top          116         about 117  84
ring_clk domain, tile outputs  top          21          --         3
all hold buffers               top          5,542       about      2,355
                                                        1,400
timing and design repair       top          14,885      about      10,061
                                                        10,900
=============================  ===========  ==========  =========  =========

- The scan hops and the tile's port inputs fell as predicted or further. A
  tile's chains now cross clock branches at 30 of 5,565 hops.
- The SRAM inputs kept about 1,870 buffers against the 1,100 predicted. The
  early clocks took the accumulators' and frame buffer's skew down, but 1,054 of
  the top's hold buffers, 793 of them on SRAM inputs, still sit on chains that
  would keep 5 ps or more without them. Global routing's estimate reads those
  paths worse than the routed wires, so a hold repair on the routed layout, on
  sign-off's extraction, is the next step. It was not built for this release.
- Flop-to-flop paths kept more than predicted, 200 of them across units, where
  the skew between the top's gated branches is 44 ps at the median.
- The top's timing repair fell from 14,168 to 6,821 and its design repair rose
  from 717 to 3,240, because the slew, load and fanout buffering now happens on
  the final placement and by the repair that ORFS runs after it, in place of the
  placement's kept passes. By class: band buses 5,953 to 4,541, tile outputs 601
  to 132, logic into SRAM inputs 2,144 to 148, fanout trees 3,193 to 944, the
  scan enable's tree 1,162 to 94 (with 96 of design repair), logic inside and
  between units 966 to 803, ports 63 to 63, SRAM read data 86 to 96.
- The band buses still hold 1.67 repeaters per 100 um on their farthest paths,
  3,327 of the top's repair cells are INVx1 and 2,352 inverter pairs stand in
  series, so a planned repeater spacing on the buses is still the largest
  remaining saving.

Stage counts of the release 1.3 run (``make stage_cells``), top, without taps
and fillers:

==============  ======  =========  =========  ======  ======
Stage           Hold    Timing     Design     Clock   Total
                        repair     repair     tree    cells
==============  ======  =========  =========  ======  ======
global place    0       40         0          0       38,058
placement       0       40         5,193      0       43,251
clock tree      292     6,574      3,157      293     48,456
global route    2,355   6,821      3,240      293     50,823
==============  ======  =========  =========  ======  ======

The 292 hold buffers after the clock tree are those that setup repair added for
its own moves. They come out at global routing ahead of the hold repairs.

Release run
-----------

The release 1.3 record now comes from a later run (commit 6c1d77b, run record
Release 1.3), whose changes were aimed at power, the SRAM clock feed and the
lockup latch path, not at these counts. ``make hold_buffers``, ``make
repair_buffers``, ``make stage_cells`` and ``make scan_wire`` on its layouts,
beside the first run's:

=============================  ===========  ==========  =========  =========  =========
Class                          Level        Release     Predicted  First run  Release
                                            1.2                               run
=============================  ===========  ==========  =========  =========  =========
scan hops                      tile         1,586       about 100  34         98
input port to flop             tile         495         about 330  259        361
all hold buffers               tile         2,081       about 500  293        459
SRAM input                     top          3,810       about      1,874      3,110
                                                        1,100
scan hops                      top          1,165       about 100  101        89
flop to flop                   top          430         about 115  293        245
input port to flop             top          116         about 117  84         103
ring_clk domain, tile outputs  top          21          --         3          33
all hold buffers               top          5,542       about      2,355      3,580
                                                        1,400
timing and design repair       top          14,885      about      10,061     10,100
                                                        10,900
=============================  ===========  ==========  =========  =========  =========

- The tile's hold buffers rose from 293 to 459 with its shift-mode hold repair,
  which the tile had not run before and which its ``scan_en`` input needed
  once its clock leaves were BUFx8 (run record Release 1.3): the input ports,
  ``scan_en`` among them, took 361.
- The top's SRAM inputs took 3,110, against 1,874 in the first run and 3,810 in
  release 1.2. Four of the six accumulator SRAMs were fed one level early (the
  first run kept all six), and the SRAM clock pins span 384.3 to 477.8 ps at SS
  against flops from 399.2 to 433.0 ps. 1,285 of these buffers sit on chains
  that would keep 5 ps or more without them, which a hold repair on the routed
  layout, on sign-off's extraction, would take out. It was not built.
- The scan hops kept about 100 buffers at each level. A tile's scan hop nets
  come to 33.9 mm of half-perimeter with the functional loads on them, and the
  top's to 47.1 mm (``make scan_wire``).
- The top's repair buffers are 6,854 timing and 3,246 design repair. The band
  buses carry 4,369 of the timing repair, mostly INVx1 and INVx2, at 1.60
  repeaters per 100 um on their farthest paths, so a planned repeater spacing
  is still the largest saving left there.

Stage counts of the release run (``make stage_cells``), without taps and
fillers:

==============  ======  =========  =========  ======  ======
Stage           Hold    Timing     Design     Clock   Total
                        repair     repair     tree    cells
==============  ======  =========  =========  ======  ======
tile, route     459     143        552        334     22,312
top, place      0       39         5,357      0       44,878
top, tree       1,649   6,361      2,816      352     50,795
top, route      3,580   6,854      3,244      352     53,602
==============  ======  =========  =========  ======  ======

Report lines
------------

From the top's ``5_1_grt.log`` of the release 1.3 run, the hold padding of the
setup repair at global routing, its removal, and the one functional hold repair::

  [INFO RSZ-0046] Found 247 endpoints with hold violations.
  [INFO RSZ-0032] Inserted 967 hold buffers.
  Hold buffers of the setup repairs taken out: 1517
  [INFO RSZ-0046] Found 480 endpoints with hold violations.
  [INFO RSZ-0032] Inserted 1883 hold buffers.

From the tile's global placement log, the scan order::

  Scan order: 5565 flops in 31 clock branches

From ``make hold_buffers`` on the release 1.3 layouts (``qam_tile.txt``)::

  qam_tile: 293 hold buffers in 262 chains, 262 chain endpoints, 0 endpoints untimed in all four runs

Not checked
-----------

- Every "slack without" figure is an estimate that leaves the wires and loads
  as they are. No layout was rebuilt with a class of buffers removed.
- A hold repair on the routed layout, on sign-off's extraction, which the 1,054
  top hold buffers still on chains with 5 ps or more to spare call for, was not
  built.
- The planned repeater spacing on the band buses and a planned scan enable tree
  were estimated, not built.

Window bus slack, flow against sign-off
=======================================

The top's worst setup path at SS runs from ``u_window_fetch.win0_data[20]``
through the repair buffer ``rebuffer4832`` and seven inverters into
``u_tile_3/win0_data[20]``. Sign-off reads it at +16.5 ps. We timed it again on
the release 1.1 base layouts, rebuilt from commit a6acd84 (``build/qam_top`` and
``build/qam_tile``), and against the sign-off run into
``build/signoff/qam_top.base``, whose ``timing/func/SS`` and
``parasitics/SS.spef`` we read. Each figure below comes from a session of the
flow's timer or of sign-off's timer (OpenSTA in OpenROAD) on those layouts, with
one input changed at a time. Sign-off's own session was reproduced exactly
(+16.51 ps on this path, +76.61 ps on ``u_tile_3/win0_data[97]``).

The flow's last timing is the threshold recovery ahead of filler placement. Its
worst slack of +34.6 ps lies on ``u_warp_accumulate.increment[117]``, behind the
frame buffer, which sign-off reads at +40.4 ps. The 18 ps quoted in the release
1.1 record therefore compares two different paths. On this path the flow read
+45.0 ps, which is 28.5 ps better than sign-off.

Cause
-----

The difference is in the parasitics. Both extractions use the kit's
``rcx_patterns.rules`` and give each net the same resistance to within 1%, but
they build different networks:

- The flow's extraction splits every wire into resistors of 50 ohm at most and
  spreads its capacitance along them. Sign-off's (OpenRCX) keeps each straight
  piece of wire as one resistor (5,332 nets of the top have one over 500 ohm,
  the largest 3,586 ohm). It splits the ground capacitance between the two end
  nodes and puts all of the coupling capacitance on one of them, on these nets
  the far one.
- The two extractions also share capacitance out differently. Over the whole
  top, sign-off finds 94.4 pF to ground and 156.5 pF of coupling, the flow 142.4
  and 123.6 pF. Over the 36,208 nets above 0.5 fF, sign-off's total is 246.6 pF
  against the flow's 260.9 pF. On the data nets of this path sign-off finds up
  to 1.1 fF more than the flow (0.7 fF less on the last net into the tile), and
  1.5 fF more on the clock trunk.

The clock trunk ``clk_trunk`` (``clk_root`` to ``clk_centre_buffer``, 2,354 ohm)
shows both. The flow has 50 resistors and 22.0 fF. Sign-off has seven resistors,
one of them 2,151 ohm with 8.0 of the net's 8.2 fF of coupling on its far node,
and 23.5 fF in all. The Elmore delay is 30.7 ps against 41.6 ps, and the timers
read 25.7 ps against 33.4 ps of wire delay, derated. Long single-layer runs,
like the window bus into ``u_tile_3`` and the trunk, are therefore slower in
sign-off. Elsewhere the flow's extra ground capacitance dominates. Over the
2,813 endpoints that sign-off reads under 100 ps, the flow's final extraction
reads a median of 14.1 ps worse (5th to 95th percentile 30.1 ps worse to 1.1 ps
worse). This path is the extreme on the optimistic side at 28.1 ps. On the
pessimistic side ``u_tile_3/win0_data[97]`` reads 46.5 ps worse and
``u_tile_3/win1_data[57]`` 55.1 ps worse.

Decomposition
-------------

Each row changes one assumption of the row above. Rows 5 and 6 split the
parasitics. Row 5 scales every net's ground and coupling capacitance in the
flow's SPEF to sign-off's totals for that net and keeps the flow's network.
In the opposite order (sign-off's network with the flow's totals) the split is
20.3 and 7.1 ps.

===  ===============================================================  ==========  ===========
Row  Timing                                                           Slack (ps)  Change (ps)
===  ===============================================================  ==========  ===========
0    flow's last timing (threshold recovery, before fillers)          +45.00
1    the flow's extraction after fillers (``6_final.spef``)           +44.64      -0.36
2    slow corner alone, not slow and fast together                    +44.64      0.00
3    sign-off's copies of the sequential Liberty                      +44.64      0.00
4    constraints as sign-off reads them                               +44.64      0.00
5    sign-off's capacitance on each net, the flow's RC network        +26.10      -18.54
6    sign-off's SPEF as extracted                                     +17.21      -8.89
7    sign-off's timer in place of the flow's                          +16.51      -0.70
===  ===============================================================  ==========  ===========

Row 3 drops the ``when`` condition of the clock gate arcs, as sign-off does. Row
4 reads ``constraints/qam_top_func.sdc`` with the tree marked as built, clocks
propagated and on-chip variation set, where the flow reads its own
``6_final.sdc``. Sign-off's timer given the flow's SPEF reads +44.26 ps, so the
timers differ by 0.4 to 0.7 ps on this path, mostly in cell delays of about 0.1
ps a stage.

By part of the path, from the flow's last timing to sign-off:

======================================  ===========  ==========  ===========
Part                                    Flow (ps)    Sign-off    Slack (ps)
======================================  ===========  ==========  ===========
launch clock at the flop's CLK          438.52       453.41      -14.89
data path, cells                        646.86       661.23      -14.37
data path, wires                        57.85        69.52       -11.67
capture clock at ``u_tile_3/clk``       165.32       175.93      +10.61
clock reconvergence pessimism           12.60        13.41       +0.81
setup uncertainty                       30.00        30.00       0.00
tile setup from its view                -40.31       -41.32      +1.01
slack                                   +45.00       +16.51      -28.49
======================================  ===========  ==========  ===========

The data path stage by stage, as wire delay into the cell's input and then the
cell's delay (ps, late derate included), with the load at the cell's output (fF):

==================================  ==============  =====================  =====================
Cell                                Net into it     Flow (wire, cell, fF)  Sign-off
==================================  ==============  =====================  =====================
``win0_data[20]`` flop (SDFHx1_R)                   --, 83.60, 0.6         --, 83.24, 0.6
``rebuffer4832`` (BUFx3_R)          ``_00553_``     0.04, 62.59, 17.6      0.05, 62.12, 17.6
``rebuffer19666`` (INVx2_R)         ``net4800``     3.98, 72.59, 13.1      4.34, 72.67, 13.7
``rebuffer4820`` (INVx2_R)          ``net19634``    7.53, 73.67, 13.3      11.29, 75.63, 13.4
``rebuffer19668`` (INVx3_R)         ``net4788``     10.53, 83.48, 21.2     12.19, 86.09, 21.9
``rebuffer4823`` (INVx3_R)          ``net19636``    13.18, 68.87, 13.9     14.62, 72.01, 15.0
``rebuffer19669`` (INVx2_L)         ``net4791``     7.91, 71.78, 16.7      10.32, 76.63, 17.7
``rebuffer19670`` (INVx1_L)         ``net19637``    7.28, 55.84, 5.7       8.71, 59.90, 6.2
``rebuffer4826`` (INVx1_L)          ``net19638``    2.01, 74.45, 9.1       2.79, 72.94, 8.4
``u_tile_3/win0_data[20]``          ``net4794``     5.38                   5.21
==================================  ==============  =====================  =====================

The slew at the tile pin is 124.5 ps in the flow and 118.4 ps in sign-off.

Checked, with no share
----------------------

- Derates. The flow's SDC carries the same lines as sign-off's, 5% early and
  late on every cell and net and 10% on the cell delays of the two SRAMs, which
  have only a typical view. The tile has slow, typical and fast views and takes
  the 5%. Removing every derate moves this path by 54.0 ps in the flow's timer
  with the flow's SPEF, by 55.5 ps with sign-off's, and by 55.5 ps in sign-off's
  timer. The extra 1.5 ps is the derate on the delay that sign-off's parasitics
  add, and it is part of rows 5 and 6.
- Uncertainty. Both read 30 ps of setup uncertainty on ``clk``.
- Clock model. Both propagate the clocks and credit reconvergence pessimism
  (12.60 against 13.41 ps). The difference comes from the trunk's parasitics.
  With the credit turned off both lose their own credit and nothing else.
- Tile view. Both read ``qam_tile_slow.lib`` for SS and neither reads the tile
  flat. Neither adds the view's clock insertion (about 209 to 237 ps at this
  clock slew, in its ``min_clock_tree_path`` and ``max_clock_tree_path`` arcs)
  to the capture, because the setup table at ``win0_data[20]`` already counts
  it. The same table gives -40.31 ps at the flow's slews and -41.32 ps at
  sign-off's.

With sign-off's SPEF, the flow's timer reads the 2,813 endpoints to within -7.3
and +0.4 ps of sign-off (5th and 95th percentile, worst -23.9 ps). The flow's
timer adds a delay where several inputs of one gate carry the same signal, and
sign-off's does not (13.7 ps on one AO331 arc into
``u_warp_accumulate.increment[149]``). With that term off, the spread is -0.2 to
+0.4 ps, worst -11.3 ps. It changes nothing on this path.

Fix
---

The flow's own extraction can't be set to match sign-off's. Built with unlimited
resistors it lumps as sign-off does, but it still spreads the capacitance over
both ends (Elmore delay of the trunk unchanged at 30.7 ps), its totals stay 5.8%
higher, and it reads this path at +43.7 ps. The threshold recovery and an ECO's
timing should read a SPEF from sign-off's extraction instead, on the routed
layout. We have not yet done that in the flow.

Report lines
------------

From ``build/signoff/qam_top.base/timing/func/SS/setup.rpt``::

                    0.1184    0.0052    1.1842 ^ u_tile_3/win0_data[20] (qam_tile)
                                        1.1842   data arrival time
                    0.0416    0.0086    1.1759 ^ u_tile_3/clk (qam_tile)
                             -0.0300    1.1459   clock uncertainty
                              0.0134    1.1593   clock reconvergence pessimism
                              0.0413    1.2007   library setup time
                                        0.0165   slack (MET)

From sign-off's report for the run::

  PASS  slack        36 of 36 items passed, 650 s
        note: timed by the project's Liberty views as given, not flat: qam_tile

From the flow's ``5_3_fillcell.log``, which the recovery script gave again on
``5_2_route.odb``::

  Vt recovery L to R: 32742 candidates, 28506 swapped, 3838 undone, 55 untimed kept, worst setup 34.6 ps, hold 8.9 ps
  Vt recovery: setup 55.2 to 34.6 ps, hold 8.9 to 8.9 ps

Not checked
-----------

- Which extraction is closer to the layout's real capacitance. Neither was set
  against a field solver, and the reason for their different ground and
  coupling shares was not traced inside the flow's extraction.
- The 0.4 to 0.7 ps left between the timers on this path, and the endpoint that
  reads 11.3 ps worse with the shared-input term off.
- Hold, the FF corner and the shift mode. Only func at SS was compared.
- The path timed flat through the tile, since this sign-off run holds no SPEF
  of the tile.
- The rest of the sign-off run, which was still going when these figures were
  taken. Only its timing and parasitics folders were read.

Edgestack-QAM power and IR drop
===============================

The engine draws most of its power in the align pass, when the eight tiles
search together under the bumps while the summer fills the next block. In the
merge pass each tile is stopped at its root clock gate, and the frame buffer,
the warp and one accumulator buffer run. With no frames only the ungated top
units, the clock spine and leakage are left. The specification limits idle
power to 15% and the merge pass alone to 40% of full load, and the static drop
of both levels together to 3% per rail at 1.25 times full-load power.

Every figure below comes from the routed layouts of commit b9b8461, the
clean-checkout sign-off run (run record Clean-checkout sign-off). The SRAM
figures follow the specification's rule and the SRAM views are typical only, so
every power and IR figure here is an estimate.

Workloads
---------

All three workloads are windows of one testbench run, ``+test=workload
+seed=1``. It sends a six-block burst (90 frames) at radii 5, 3 and 3 with
motion and ``tvalid`` high on every cycle, then the burst's merge pass, and then
leaves the clock running for 3,000 cycles. The bench prints each window as a
pair of ``FIGURE`` lines, and the activity script takes the windows from them,
so the windows follow the bench.

=============  =========================================  ==================  ======  ==========================================================
Workload       ``FIGURE`` lines                           Window (ns)         Cycles  What runs
=============  =========================================  ==================  ======  ==========================================================
full load      ``full_load_start_ns``, ``_end_ns``        4,337 to 12,018     7,681   blocks 2 to 5 of the align pass, in which the summer fills a block while all eight tiles align the one before
merge only     ``merge_only_start_ns``, ``_end_ns``       13,081 to 23,538    10,457  the merge pass from 300 + ``ALIGN_CYCLES`` cycles after its last align beat, when the last block is aligned and every tile is gated, to the last merge beat
idle           ``idle_start_ns``, ``_end_ns``             25,597 to 28,597    3,000   clock running, no frames, readout finished
=============  =========================================  ==================  ======  ==========================================================

Full load starts at block 2 because block 2 is the first to arrive while the
tiles align the block before it. The merge window holds frames warped in pairs,
two frames to each read-modify-write of the accumulator.

The simulator runs the RTL without cell delays and dumps each window's toggle
counts. The power script annotates every flop, clock-gate output and data input
port of the final netlists from the dump, matching flops by their RTL register
names, and the timer propagates that activity through the logic between them.
All 5,596 annotated pins of each tile copy and 9,102 of the top's 9,118 matched
a signal, and the other 16 take the mean of their unit.

The SRAMs count by the specification's rule, 3.0 mW for each 64x256 SRAM and
1.5 mW for each 128x64 file at one access a cycle, scaled by the enable activity
in the window (``ce_in`` of the 64x256 SRAMs, ``wen_in`` plus ``ren_in`` of the
two-port files). The figure is the same at every corner.

==================================  ======  =========  =============  =====
SRAM group                          Macros  Full load  Merge only     Idle
==================================  ======  =========  =============  =====
current pyramid, buffers A and B    4       0.35       0.006 or less  0
reference pyramid                   2       0.11       0.006 or less  0
accumulator buffer in the warp      3       0          0.50           0
other accumulator buffer            3       0          0              0
frame-buffer files, both ports      4       0          0.62 to 0.63   0
SRAM rule, all 16 (mW)                      4.87       8.33           0
==================================  ======  =========  =============  =====

The activities are per macro and per cycle, from the ``sram`` lines of the power
report.

Power
-----

``make power`` links the final netlists of both levels flat, with each tile
copy under its own instance path, reads sign-off's extracted parasitics of both
levels and the functional constraints with propagated clocks, so the clock trees
and their gates are counted. The SRAMs' own Liberty power is taken out and the
rule's figure is added.

==========  ======  ======  ======  ======  ======  =======  =====  =====  ========
Workload    Corner  Tiles   Top     SRAMs   Total   Leakage  Ratio  Limit  Margin
                    (mW)    (mW)    (mW)    (mW)    (mW)                   (points)
==========  ======  ======  ======  ======  ======  =======  =====  =====  ========
full load   SS      48.30   16.18   4.87    69.35   5.41
merge only  SS      3.94    11.42   8.33    23.69   6.70     34.2%  40%    5.8
idle        SS      4.00    5.74    0       9.74    6.88     14.0%  15%    1.0
full load   TT      54.53   17.02   4.87    76.42   0.66
merge only  TT      0.48    10.82   8.33    19.64   0.84     25.7%
idle        TT      0.55    3.80    0       4.35    0.86     5.7%
==========  ======  ======  ======  ======  ======  =======  =====  =====  ========

The limits are judged at SS 0.63 V 100 C, the corner of the specification's
targets, and TT 0.70 V 25 C is reported beside them. Tiles are the eight copies
with their clock trees, and top is the top's own cells with the clock spine.

- Idle keeps 1.0 point at SS, and 6.9 of its 9.7 mW are leakage. A tile idles at
  0.50 mW, nearly all of it leakage.
- The merge pass keeps 5.8 points at SS, more than the 3 points below which the
  warp would take four frames per read-modify-write (Edgestack-QAM design
  review, DR-8), so the warp keeps two.
- At full load a tile draws 5.87 to 6.18 mW at SS and 6.62 to 6.99 mW at TT.

Static IR drop
--------------

The drops of the two levels add, so the specification's 3% is shared out
between them (Edgestack-QAM design plan, section Power grid and IR drop). At
full load the tile takes 0.6% and the top 1.8%, 2.4% in all, which becomes 3%
at 1.25 times full load. The shares stand in each level's sign-off limits.

- The tile's grid (``flow/tile_pdn.tcl``) has M1 and M2 rails, M5 and M6 straps
  every 5.4 um, and its supply pins on the M6 straps.
- The top's grid (``flow/top_pdn.tcl``) has M1 and M2 rails and M5 and M6 straps
  in its own rows, and M7 straps (0.544 um every 10.8 um) over the whole die.
  Over each tile the M7 straps land on the tile's M6 supply pins through V6
  arrays. The SRAMs' M4 supply pins join an M5 grid over each macro.
- M8 and M9 form the mesh under the bumps, with a VDD and a VSS strap, 1.6 um
  wide and 6 um apart, every 50 um in each direction, so that both pass under
  every bump pad.
- Bumps stand on a 50 um VDD/VSS checkerboard over the block, 28 of each rail
  (Edgestack-QAM integration notes, section Supply and bumps). ``make bumps``
  (``scripts/bump_plan.py``) writes the bump plan into
  ``signoff/qam_top.bumps.toml`` from the routed DEF, with four feed points
  4 um apart on the M9 strap of the bump's net under each 16 um pad, 112 for
  each rail. Sign-off feeds the top's grid at those points, and the tile at its M6
  pins.

Sign-off's own IR run gives each level's drop at sign-off's power, which is not
full load. The top's sign-off averages the whole workload run (30.9 us at TT
0.70 V) to 52.9 mW. Of that, 33.3 mW are the SRAMs at their Liberty power and
9.2 mW the eight tiles, each at the 1.155 mW that the tile's own sign-off
measures for ``u_tile_0`` over the same bench run. Percentages are of the 0.70 V
supply, as sign-off gives them.

=====  =====  ========  ======  ===============================================  =====
Level  Rail   Drop      (mV)    Worst spot (um from the level's corner)          Limit
=====  =====  ========  ======  ===============================================  =====
tile   VDD    0.037%    0.26    ``clkbuf_leaf_3__05566_`` at (37.2, 27.3)        0.6%
tile   VSS    0.039%    0.27    ``clkbuf_leaf_3__05566_`` at (37.2, 27.5)        0.6%
top    VDD    1.610%    11.27   ``u_frame_buffer.g_file[3]`` at (196.1, 124.9)   1.8%
top    VSS    1.516%    10.62   ``u_frame_buffer.g_file[3]`` at (196.1, 124.6)   1.8%
=====  =====  ========  ======  ===============================================  =====

``make ir_scaled`` adds the two levels and multiplies by 1.25, which gives
2.06% (14.45 mV) on VDD and 1.94% (13.59 mV) on VSS. That is 1.25 times
sign-off's 52.9 mW, not 1.25 times the 76.4 mW of full load at TT, in which a
tile draws six times its sign-off figure.

For full load we scale the tile's drop by the busiest tile's full-load power at
TT over its sign-off power (6.99 / 1.155 mW = 6.05). For the top we ran
sign-off's own grid script of the top again on the same database with the
full-load powers: each tile at its full-load power at TT, each SRAM by the rule
at full load, and the top's own cells scaled by 1.64 to the top's full-load
17.02 mW, 76.4 mW in all. This grid run is an estimate and has no make target.

=====  ======================  ======================  ======================  ======================  =====
Rail   Tile at full load       Top at full load        Sum at full load        At 1.25 times           Limit
=====  ======================  ======================  ======================  ======================  =====
VDD    0.226% (1.58 mV)        1.750% (12.25 mV)       1.976% (13.83 mV)       2.47% (17.3 mV)         3%
VSS    0.235% (1.65 mV)        1.604% (11.23 mV)       1.839% (12.88 mV)       2.30% (16.1 mV)         3%
=====  ======================  ======================  ======================  ======================  =====

At full load the top's worst spot moves from the frame buffer to the tiles'
supply pins, on VDD at ``u_tile_6`` (257.8, 44.2) and on VSS at ``u_tile_3``
(352.4, 305.1). Against the SS supply of 0.63 V the sums at 1.25 times are
2.74% and 2.55%. With every SRAM kept at its Liberty power (98.2 mW in all) the
top reaches 1.85% on VDD, over its 1.8% share, and the VDD sum at 1.25 times is
2.59%, still inside 3%. Scaling sign-off's top figure by total power alone would
give 2.33% for the top, which overstates it, because sign-off's worst spot is
set by the frame buffer's Liberty power and the frame buffer is idle at full
load.

Estimates
---------

- The SRAMs count by the specification's rule, not by their own power, and
  their Liberty views are typical only. In sign-off's IR run they count
  at their Liberty power, which is about seven times the rule's full-load figure.
- The activity comes from a simulation without cell delays, so glitch power is
  not counted. Only flops, clock gates and input ports take simulated activity,
  and the timer estimates the rest.
- The same activity serves SS and TT, and the clock runs at 1.0 GHz in both.
- The tile's full-load drop assumes that its current keeps the distribution of
  its sign-off run.

Reproducing
-----------

``make power`` and ``make ir_scaled`` read sign-off's folders, so they follow
``make signoff`` in the same build folder. ``make power`` runs the workload four
times (once for the windows and once for each dump) and the flat power run of
both levels, about three minutes on two cores. Run again on the sign-off folders
of commit b9b8461, it gave the figures above to the last digit. ``make
ir_scaled`` reads the two levels' sign-off reports. The full-load grid run of
the top is not part of either target.

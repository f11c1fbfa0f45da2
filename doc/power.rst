Edgestack-QAM power and IR drop
===============================

The engine draws most of its power in the align pass, when the eight tiles
search together under the bumps while the summer fills the next block. In the
merge pass each tile is stopped at its root clock gate, and the frame buffer,
the warp and one accumulator buffer run. With no frames only the ungated top
units, the clock spine and leakage are left. The specification limits idle
power to 15% and the merge pass alone to 40% of full load, and the static drop
of both levels together to 3% per rail at 1.25 times full-load power.

Every figure below comes from the routed layouts of commit 4e80363, the
clean-checkout sign-off run of release 1.0 (run record Sign-off after leakage
recovery). The SRAM figures follow the specification's rule and the SRAM views
are typical only, so every power and IR figure here is an estimate.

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
full load   SS      43.23   11.23   4.87    59.33   1.04
merge only  SS      1.24    7.39    8.33    16.97   1.37     28.6%  40%    11.4
idle        SS      1.29    2.73    0       4.03    1.38     6.8%   15%    8.2
full load   TT      51.74   13.78   4.87    70.39   0.10
merge only  TT      0.15    9.02    8.33    17.50   0.14     24.9%
idle        TT      0.21    3.24    0       3.45    0.14     4.9%
==========  ======  ======  ======  ======  ======  =======  =====  =====  ========

The limits are judged at SS 0.63 V 100 C, the corner of the specification's
targets, and TT 0.70 V 25 C is reported beside them. Tiles are the eight copies
with their clock trees, and top is the top's own cells with the clock spine.

- Idle keeps 8.2 points at SS. On the layouts of b9b8461 it kept 1.0 point
  (14.0%, with 6.9 of its 9.7 mW leakage); the crosstalk repairs that are now
  off and the threshold recovery after routing took the logic's leakage in the
  idle window from 6.88 to 1.38 mW at SS (run record Leakage and repair
  buffers).
- The merge pass keeps 11.4 points at SS, more than the 3 points below which
  the warp would take four frames per read-modify-write (Edgestack-QAM design
  review, DR-8), so the warp keeps two.
- At full load a tile draws 5.25 to 5.55 mW at SS and 6.41 to 6.64 mW at TT.
  Sign-off's own power run of the tile gives 3.31 mW at TT for ``u_tile_0`` over
  the same window. The project's script annotates only flops, clock-gate outputs
  and input ports and lets the timer propagate activity through the logic,
  while sign-off annotates every pin from the simulation; which of the two is
  nearer has not been traced. The ratios above use the script's figures
  throughout.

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
- M8 and M9 form the mesh under the bumps, with a pair of VDD and VSS straps,
  2 um wide and 6 um apart centre to centre, every 25 um in each direction: one
  pair under every bump row and column, so that both pass under every bump pad,
  and a second pair halfway between. Until commit 8753d2a the mesh had one pair
  of 1.6 um straps every 50 um, and M8 and M9 carried most of the top's drop.
- Bumps stand on a 50 um VDD/VSS checkerboard over the block, 28 of each rail
  (Edgestack-QAM integration notes, section Supply and bumps). ``make bumps``
  (``scripts/bump_plan.py``) writes the bump plan into
  ``signoff/qam_top.bumps.toml`` from the routed DEF, with four feed points
  4 um apart on the M9 strap of the bump's net under each 16 um pad, 112 for
  each rail. Sign-off feeds the top's grid at those points, and the tile at its M6
  pins.

Sign-off's IR run of each level takes the power of the workload's full-load
window (4,337 to 12,018 ns of ``+test=workload``) at TT 0.70 V. The tile's run
draws 3.31 mW. The top's draws 73.79 mW: each tile at that 3.31 mW, the SRAMs at
their Liberty power (about 35 mW, some seven times the rule's full-load
figure), and the top's own cells. Percentages are of the 0.70 V supply, as
sign-off gives them.

=====  =====  ========  ======  ===============================================  =====
Level  Rail   Drop      (mV)    Worst spot (um from the level's corner)          Limit
=====  =====  ========  ======  ===============================================  =====
tile   VDD    0.121%    0.85    ``clkbuf_leaf_95__05566_`` at (36.1, 36.5)       0.6%
tile   VSS    0.135%    0.95    ``clkbuf_leaf_95__05566_`` at (36.1, 36.2)       0.6%
top    VDD    1.081%    7.57    ``clkbuf_3_1__f__09309_`` at (106.5, 200.6)      1.8%
top    VSS    1.025%    7.18    ``clkbuf_3_2__f__09309_`` at (106.9, 213.8)      1.8%
=====  =====  ========  ======  ===============================================  =====

``make ir_scaled`` adds the two levels and multiplies by 1.25, which gives
1.50% (10.52 mV) on VDD and 1.45% (10.16 mV) on VSS, against 3%.

Sign-off's tile power is about half of the project script's full-load figure for
a tile (section Power). Drop grows with current, so if every tile drew the
busiest copy's 6.64 mW at TT, the tile's drop would be about 0.121% x 6.64 / 3.31
= 0.24%, and the top's, with 26.6 mW more through its grid, at most about 1.081%
x (73.79 + 26.6) / 73.79 = 1.47%. That gives 1.71% on VDD at full load and 2.14%
at 1.25 times, still inside 3%. This bound is arithmetic on the figures above,
not a run.

Estimates
---------

- The SRAMs count by the specification's rule in the ratios, not by their own
  power, and their Liberty views are typical only. In sign-off's IR run they
  count at their Liberty power, which is about seven times the rule's full-load
  figure, so the top's drop is overstated there.
- The activity comes from a simulation without cell delays, so glitch power is
  not counted. In the project's script only flops, clock gates and input ports
  take simulated activity, and the timer estimates the rest.
- The same activity serves SS and TT, and the clock runs at 1.0 GHz in both.

Reproducing
-----------

``make power`` and ``make ir_scaled`` read sign-off's folders, so they follow
``make signoff`` in the same build folder, which runs both. ``make power`` runs
the workload for its windows and dumps, and the flat power run of both levels;
in the run above the script's own steps took 38 s on six cores, after the
workload simulations. ``make ir_scaled`` reads the two levels' sign-off
reports.

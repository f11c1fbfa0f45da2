Edgestack-QAM power and IR drop
===============================

The engine draws most of its power in the align pass, when the eight tiles
search together under the bumps while the summer fills the next block. In the
merge pass each tile is stopped at its root clock gate, and the frame buffer,
the warp and one accumulator buffer run. With no frames only the ungated top
units, the clock spine and leakage are left. The specification limits idle
power to 15% and the merge pass alone to 40% of full load, and the static drop
of both levels together to 3% per rail at 1.25 times full-load power.

Every figure below comes from the routed layouts of commit bc24459, the
clean-checkout sign-off run of release 1.4 (run record Release 1.4), but the
SRAM table and the IR grid description, which come from release 1.1 (commit
4ffefdf) and whose SRAM activities do not depend on the layout. The SRAM figures follow the specification's rule and the SRAM views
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
tiles align the block before it. The merge window holds frames warped in groups
of four, four frames to each read-modify-write of the accumulator.

The simulator runs the workload on the final netlists of both levels, the top's
with eight copies of the tile's, with zero-delay models of the cells written
from the typical Liberty (``scripts/power_cells.py``) and the project's SRAM
models. The netlists pass the bench with the same windows as the RTL. Each
window is dumped as SAIF and cut to the window (``scripts/saif_window.py``),
and the timer reads it with ``read_saif``, so every pin of both levels takes
its own simulated activity and nothing is propagated. Each window is read in a
timer session of its own. A pin that the file does not name is counted, listed
in ``WINDOW.unannotated`` and fails the run. In the run below all 1,075,982 pins
took their activity in each window.

The SRAMs count by the specification's rule, 3.0 mW for each 64x256 SRAM and
1.5 mW for each 128x64 file at one access a cycle, scaled by the enable activity
in the window (``ce_in`` of the 64x256 SRAMs, ``wen_in`` plus ``ren_in`` of the
two-port files), read from the same files. The figure is the same at every
corner.

==================================  ======  =========  =============  =====
SRAM group                          Macros  Full load  Merge only     Idle
==================================  ======  =========  =============  =====
current pyramid, buffers A and B    4       0.35       0.004 or less  0
reference pyramid                   2       0.11       0.004 or less  0
accumulator buffer in the warp      3       0          0.26           0
other accumulator buffer            3       0          0              0
frame-buffer files, both ports      4       0          0.63 to 0.64   0
SRAM rule, all 16 (mW)                      4.87       6.16           0
==================================  ======  =========  =============  =====

The activities are per macro and per cycle, from the ``sram`` lines of the power
report.

Power
-----

``make power`` links the final netlists of both levels flat, with each tile
copy under its own instance path, reads sign-off's extracted parasitics of both
levels and the functional constraints with propagated clocks, so the clock trees
and their gates are counted. Each region is the sum of its cells, so the SRAMs'
own Liberty power is left out and the rule's figure is added.

==========  ======  ======  ======  ======  ======  =======  =====  =====  ========
Workload    Corner  Tiles   Top     SRAMs   Total   Leakage  Ratio  Limit  Margin
                    (mW)    (mW)    (mW)    (mW)    (mW)                   (points)
==========  ======  ======  ======  ======  ======  =======  =====  =====  ========
full load   SS      21.27   8.75    4.87    34.89   1.07
merge only  SS      1.25    5.16    6.16    12.57   1.40     36.0%  40%    4.0
idle        SS      1.27    1.69    0       2.96    1.42     8.5%   15%    6.5
full load   TT      25.49   10.80   4.87    41.16   0.11
merge only  TT      0.15    6.28    6.16    12.59   0.15     30.6%
idle        TT      0.17    1.91    0       2.08    0.15     5.0%
==========  ======  ======  ======  ======  ======  =======  =====  =====  ========

The limits are judged at SS 0.63 V 100 C, the corner of the specification's
targets, and TT 0.70 V 25 C is reported beside them. Tiles are the eight copies
with their clock trees, and top is the top's own cells with the clock spine.

- A tile at full load draws 3.259 mW at TT for ``u_tile_0``, and sign-off's
  own power run of the tile gives 3.257 mW for the same netlist and window.
- The merge pass keeps 4.0 points at SS and idle 6.5. Idle is 0.10 mW above
  release 1.2's 2.86 mW at SS, in the tiles' leakage and the top's own cells
  (run records Release 1.3 and Release 1.4). The
  merge pass is the top's warp, frame buffer and vector requests with the tiles
  stopped at their root gates, so the tiles add only their leakage.
- Release 1.0 stated 28.6% and 6.8% at SS from a script that annotated only
  flops, clock-gate outputs and input ports and let the timer propagate
  activity through the logic. That gave a tile about twice its simulated power
  at full load (run record Power trace against sign-off). With every pin
  annotated, the layouts of 4e80363 came to 44.4% and 10.9%, over the merge
  limit (Edgestack-QAM design review, DR-15).
- The warp now takes four frames per read-modify-write, which halves the
  accumulator's accesses, and the vector unit and the warp's sum register have
  clock gates of their own (run record Power from every pin).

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
draws 3.26 mW. The top's draws 71.71 mW: each tile at that 3.26 mW, the SRAMs at
their Liberty power (about 35 mW, some seven times the rule's full-load
figure), and the top's own cells. Percentages are of the 0.70 V supply, as
sign-off gives them.

=====  =====  ========  ======  =====
Level  Rail   Drop      (mV)    Limit
=====  =====  ========  ======  =====
tile   VDD    0.128%    0.90    0.6%
tile   VSS    0.146%    1.02    0.6%
top    VDD    1.060%    7.42    1.8%
top    VSS    1.044%    7.31    1.8%
=====  =====  ========  ======  =====

``make ir_scaled`` adds the two levels and multiplies by 1.25, which gives
1.48% (10.39 mV) on VDD and 1.49% (10.41 mV) on VSS, against 3%. Sign-off's tile
power and the project's gate-level figure for ``u_tile_0`` agree (section
Power), so the drop needs no allowance for a busier tile.

Estimates
---------

- The SRAMs count by the specification's rule in the ratios, not by their own
  power, and their Liberty views are typical only. In sign-off's IR run they
  count at their Liberty power, which is about seven times the rule's full-load
  figure, so the top's drop is overstated there.
- The activity comes from a simulation without cell delays, so glitch power is
  not counted. The SAD adder trees would glitch most, so the tiles' full-load
  figure is a floor, and a higher full load would lower both ratios.
- The same activity serves SS and TT, and the clock runs at 1.0 GHz in both.

Reproducing
-----------

``make power`` and ``make ir_scaled`` read sign-off's folders, so they follow
``make signoff`` in the same build folder, which runs both. ``make power``
builds the gate-level simulation of both levels' final netlists (about 10 s),
runs the workload for its windows and dumps (about 30 s each, side by side),
and then the three timer sessions. On the layouts of 4e80363 it took 2 min 40 s
on three cores (run record Power from every pin). ``make ir_scaled`` reads the two levels' sign-off
reports.

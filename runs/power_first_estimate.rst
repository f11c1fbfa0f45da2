First power estimate from the placed netlists
=============================================

This is the first estimate of full-load, merge-only and idle power from the
placed netlists of both levels, with activity simulated on the RTL. It replaces
the hand estimate in Edgestack-QAM design plan, section Power. Every figure here
is an estimate (see below for what it rests on).

At SS 0.63 V 100 C the merge pass alone draws 31.3% of full load, against the
specification's 40%, and idle draws 11.0%, against 15%. That leaves 8.7 points
of margin on the merge pass, more than the 3 points of Edgestack-QAM design
review, DR-8, so the warp keeps two frames per read-modify-write. The decision
depends on how the full-load window is drawn (see Full-load window).

Results
-------

============  ==========  ==========  ==========  ==========  ==========  ==========
Workload      Tiles (SS)  Top (SS)    SRAMs       Total (SS)  Total (TT)  Ratio SS
                                                                          (TT)
============  ==========  ==========  ==========  ==========  ==========  ==========
full load     46.86 mW    11.82 mW    4.87 mW     63.54 mW    71.06 mW
merge only    3.56 mW     7.97 mW     8.33 mW     19.86 mW    17.05 mW    31.3%
                                                                          (24.0%)
idle          3.61 mW     3.39 mW     0.00 mW     7.00 mW     3.11 mW     11.0%
                                                                          (4.4%)
============  ==========  ==========  ==========  ==========  ==========  ==========

Tiles are the sum of the eight tile instances, each with its own activity. Top
is the top's own logic. Both include their clock nets. Logic leakage at SS is
3.86, 4.80 and 4.93 mW in the three workloads, so leakage is 70% of idle power.
The SRAM figures follow the specification's rule and are the same at both
corners.

Against the hand estimate:

============================  ==============  ==============
Figure at SS (estimate)       Hand estimate   Placed netlists
============================  ==============  ==============
full load                     35.0 mW         63.5 mW
merge only, frames in pairs   14.3 mW         19.9 mW
idle                          4.4 mW          7.0 mW
merge-only ratio              40.8%           31.3%
idle ratio                    12.5%           11.0%
============================  ==============  ==============

The ratios improve because the tiles draw far more than the 3.0 mW a tile that
the plan assumed (5.9 mW on average at SS, about 14 mW while a tile aligns),
while the merge pass's SRAM figure (8.33 mW) is as the plan predicted (8.25 mW).
The simulated enable activities confirm the plan's table, 0.50 for each
accumulator bank and 0.62 to 0.63 for each frame-buffer file in the merge pass.
The current-pyramid banks run at 0.35 and the reference banks at 0.11 during
full load.

Run
---

- Netlists: the tile and the top after detailed placement (DEF, SHA-1
  ``8d3c9ef86f33`` and ``a05791bcd162``), the top with the placed tile's
  abstract (LEF ``8d9cdc3f2b47``, typical Liberty ``4f99e303b581``). SLVT is
  5.2% of the tile's cells and 7.4% of the top's.
- Activity: the testbench's sustained workload (``+test=workload``, seed 1, a
  six-block burst at radii 5, 3 and 3), simulated on the RTL with SAIF dumps
  (``--trace-saif --trace-underscore``) in three windows, one run each. A
  wrapper module outside the repository instantiates the testbench and opens
  the dump at the window's start.
- Power: ``scripts/power_estimate.py``, which writes the activity files and runs
  ``scripts/power_estimate.tcl`` on each level in the place-and-route tool.
  Parasitics are estimated from placement, clocks are ideal, and the cell
  Liberty is the kit's NLDM for LVT and SLVT at SS (0.63 V, 100 C) and TT
  (0.70 V, 25 C).

==============  ====================  ==========  ====================================
Window          Time (ns)             Cycles      Testbench figures
==============  ====================  ==========  ====================================
full load       4,337 to 12,018       7,681       ``full_load_start_ns`` + 1,920 to
                                                  ``full_load_end_ns``
merge only      13,081 to 23,538      10,457      ``merge_only_start_ns`` to
                                                  ``merge_only_end_ns``
idle            25,597 to 28,597      2,999       ``idle_start_ns`` to ``idle_end_ns``
==============  ====================  ==========  ====================================

The run itself passed with ``FIGURE input_stall_cycles 0`` and
``FIGURE align_cycles_max 763``.

Mapping activity onto the netlists
----------------------------------

The netlists are flat, so dump names do not match their nets, and the script
annotates pins with ``set_power_activity`` instead of reading the dump.

- Each flop keeps its RTL register bit as instance name, with the synthesis
  suffix after ``$``. Its output takes that bit's toggle rate and duty, the duty
  inverted on ``QN``.
- Each clock gate's output takes the toggles of its ``GCLK``, so the tile's root
  gate and the top's group gates close as simulated.
- The SRAM and tile outputs at the top take the activity of their pins, and every
  data input port that of its port.
- Every other net gets its activity from the tool's propagation.

All 5,596 flops and clock gates of each tile matched. At the top 8,655 of 8,680
pins matched. The 16 scan lockup latches have no RTL signal, and 9 flops of
``warp_accumulate`` were renamed in the RTL after this netlist was synthesized.
These 25 take the mean activity of their group. The script fails when fewer than
90% of the pins of any run match.

The fake macros' Liberty power is taken out (in the merge pass it would have
added 38 mW of internal power at SS). Each 64x256 SRAM counts 3.0 mW times the
duty of ``ce_in`` and each 128x64 file 1.5 mW times the sum of the duties of
``wen_in`` and ``ren_in``, both from the dump.

A placed netlist has no clock tree. We keep clocks ideal, because a tree-less
net with 1,400 sinks gives the flops slews that raise the top's flop power more
than tenfold. The wire of every clock net comes from a Steiner estimate with the
clocks propagated and is charged at its simulated toggle rate. The net driven
by a clock port is charged in full, since the report charges a net to its driving
cell. This comes to 1.22, 0.69 and 0.53 mW at SS in the three workloads.

Full-load window
----------------

The testbench's ``full_load_start_ns`` is the first beat of block 1. Block 1 is
aligned only once it has arrived, so the tiles are idle for the first 1,920
cycles of that window, and the window holds four alignments in five block times.
We start one block later, where each block is aligned while the next arrives,
as the plan's full-load SRAM table assumes. On the testbench's own window the
figures are:

================  ===========  ===========  ====================
At SS (estimate)  Full load    Ratio        Margin to the limit
================  ===========  ===========  ====================
merge only        53.40 mW     37.2%        2.8 points
idle                           13.1%        1.9 points
================  ===========  ===========  ====================

That margin is under 3 points and would take the warp to four frames per
read-modify-write. The window should therefore be fixed in the testbench before
this decision is recorded. An earlier activity run of our own, which sent two
sensor tiles back to back through their align and merge passes, gave 31.3% and
11.1% on the steady-state window.

What the figures rest on
------------------------

- The SRAM figures are the specification's rule and the macros' pin loads come
  from their typical-only Liberty, at both corners.
- The top sees each tile through its abstract's typical Liberty. The tiles' own
  power comes from the tile netlist, and the wire inside a tile from its pins to
  the first cells is counted at neither level.
- The clock tree is missing. It can add up to 5.8 mW at SS to the merge pass
  before the merge margin falls under 3 points, and up to 3.0 mW to idle before
  the idle limit is reached. The clock nets now count 0.69 and 0.53 mW.
- The scene and the burst length of one workload set the tiles' activity.

Not run
-------

- No figure after the clock tree or routing, and none with extracted
  parasitics. FF was not run.
- The top netlist predates the RTL simulated here by a few edits.
- No run where the readout of the previous sensor tile overlaps the align pass.
- The script also runs in the open OpenROAD, but its annotation was too slow
  there (the tile level had not finished after 30 minutes) and the run was
  stopped.

The script fails on a bad input. With no ``idle.saif`` in the activity folder it
stopped with::

    power estimate: missing activity file build/power/bad/idle.saif
    POWER FAIL

and exit status 2. It exits 1 when a ratio misses its limit.

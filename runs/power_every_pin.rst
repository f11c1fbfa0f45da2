Power from every pin
====================

Release 1.0 stated its power ratios from a script that annotated only flops,
clock-gate outputs and input ports from the RTL simulation of the workload, and
let the timer propagate activity through the logic between them. Sign-off's own
power run of the tile annotates every pin from a gate-level simulation, and
gave 3.313 mW at TT for ``u_tile_0`` at full load where the script gave 6.41 to
6.64 mW for a tile. Full load is the denominator of both ratios, so the higher
figure flattered them. We redid every figure from the activity of every pin,
found the merge pass over its limit, and cut its power at its causes.

Method
------

``make power`` now simulates the workload run (``+test=workload +seed=1``) on
the final netlists of both levels, the top's with eight copies of the tile's,
with zero-delay cell models written from the typical Liberty
(``scripts/power_cells.py``) and the project's SRAM models. The netlists pass
the bench (``BENCH PASS``) with the same windows as the RTL. Each window is
dumped as SAIF, cut to its window (``scripts/saif_window.py``, since the
simulator counts the time before the dump as low time), and read into the
timer with ``read_saif``, each window in a session of its own. A pin that the
file does not name fails the run: the first version read the three windows in
one session, and a copy of the idle window without one cell still passed,
because the cell's pins kept the merge window's activity. With a session per
window that copy fails with its two pins listed
(``tests/cases/power/drop_instance.py``)::

  activity idle: 1107500 pins from the simulation, 2 without
  2 pins without activity, listed in .../bad/out/*.unannotated
  POWER FAIL

On the layouts of 4e80363 all 1,107,502 pins of both levels took their activity
from the simulation, and ``u_tile_0`` drew 3.315 mW at TT at full load, against
sign-off's 3.313 mW for the same netlist and window. The trace of the
difference from the old script is in run record Power trace against sign-off.

The merge pass over its limit
-----------------------------

With every pin annotated, full load at SS fell from 59.33 to 36.50 mW, because a
tile draws about 2.7 mW and not 5.4, while the merge pass fell only from 16.97 to
16.19 mW. The merge pass came to 44.4% of full load against the 40% limit. Its
parts at SS on the layouts of 4e80363 were:

- the accumulator's three active SRAMs, 4.50 mW by the SRAM rule, and the frame
  buffer's four files, 3.75 mW;
- the top's logic, 6.63 mW, of which 2.88 mW in flops, 2.01 mW in the clock
  tree and 1.26 mW in buffers and inverters;
- among the flops, the warp's 1,270 at 1.30 mW and the vector unit's 749 at
  0.72 mW, the same as in idle (0.72 mW), so the vector unit only clocked.

Fixes
-----

Each step was judged with ``make power``'s scripts on the top rebuilt to GDS on
the tile of 4e80363, whose RTL and flow did not change. Figures at SS.

========================================================  ==========  ======  ======  =========================
Layouts                                                   Full load   Merge   Idle    Top's own cells, merge
========================================================  ==========  ======  ======  =========================
4e80363, old script                                       59.33 mW    28.6%   6.8%    7.39 mW
4e80363, every pin                                        36.50 mW    44.4%   10.9%   6.63 mW
warp with four frames (trial on 2d2c418, not committed)   36.60 mW    38.3%   10.8%   6.63 mW
and the vector unit's clock gate (1c2b4ee)                35.48 mW    38.1%   8.0%    6.14 mW
and the warp's sum register gated (4fc2141)               35.39 mW    35.5%   8.1%    5.16 mW
and the top's recovery margin at 30 ps (ad084ee)          35.40 mW    35.5%   8.1%    5.17 mW
========================================================  ==========  ======  ======  =========================

- The warp takes four frames per read-modify-write, the fallback that DR-8 of
  the design review planned (``FRAMES_PER_GROUP``, which the warp already
  took). The accumulator's SRAMs fell from 4.50 to 2.30 mW. The merge window is
  unchanged (13,081 to 23,538 ns), since frame arrival paces the pass.
- The vector unit gets a clock gate, open while any of its registers can
  change: its own ``busy`` (state machine, store port, pipeline, the cycle after
  a new merge context) and the input events. It saved 0.72 mW in idle and
  0.35 mW in the merge pass, where it serves the warp's vector requests.
  Full load fell as much as the merge pass, so the ratio moved by 0.2 points.
- The warp's 768-bit sum register loads one row in four cycles, and its flops
  clocked in every cycle. A clock gate of its own, opened by the register's
  load condition, cut the top's merge power by 0.98 mW.
- With the four-frame warp the top's detailed route left 30 violations at the
  frame buffer's M4 pins after the two rounds of ``flow/route_again.tcl``. A
  third round, tried on the routed database, cleared them, so the script now
  runs up to four rounds. The later layouts closed without them.

The benches are locked and unchanged, and pass on the new RTL, bit-exact with
the model (``signoff run --only bench,coverage``: 16 of 16 items, coverage 9 of
9). The benches also passed with either of two terms taken out of the vector
unit's enable, so ``make clock_gate_check`` compares the gated unit with a copy
on the free-running clock in every test of both benches, outputs and control
registers, and fails on both::

  qam_tb +test=workload: VECTOR GATE CHECK FAIL: 30754 cycles compared, 1 differ       (mask_load removed)
  qam_tb +test=workload: VECTOR GATE CHECK FAIL: 30754 cycles compared, 4621 differ    (vectors_done removed)

The sum register's gate is enabled by exactly the condition that loads the
register, so it has no check of its own beyond the benches and sign-off's
gate-level simulation and equivalence.

The top's mutant draw on the RTL of 4fc2141 (``signoff run --only mutants``, 3
threads) caught 26 of 30 and 17 of 20 control mutants, as before.

Recovery margin
---------------

The threshold recovery after routing spent setup slack down to 20 ps at both
levels. On the layouts of 4fc2141 sign-off read +16.3 ps of setup at SS at the
top, on the window bus from ``u_window_fetch`` into ``u_tile_3``, which the flow
read about 18 ps better. A top at 30 ps (steps at 35 and 45 ps) drew the same
power (table above) and read +16.5 ps in sign-off on the same path, with the
flat timing of both levels at +20.0 ps on a scan output in functional mode. The
tile's leakage is most of idle power at SS (1.24 of 2.86 mW), and its routed
setup slack before recovery is 29.8 ps, so a trial at 30 ps stopped in the
recovery with 28.3 ps left. The tile keeps 20 ps and the top 30 ps.

Not checked
-----------

- The trials' power runs took the tile's netlist and parasitics from sign-off's
  run of 4e80363 and the top's from the flow's own extraction, not sign-off's.
- Glitch power is not counted, since the simulation has no cell delays.
- Only the top's slack, electrical, clock, structure and crossing checks ran on
  the layouts of 4fc2141, and only slack on those of ad084ee. The whole
  sign-off is run record Release 1.1.

Release 1.3
===========

Second run
----------

Release 1.3 is now the second run of ``make signoff SIGNOFF_ARGS=--record``,
from a fresh checkout of commit 63a8f25 with an empty build folder at 6 layout
threads, started at 09:23 and ended at 12:00 with exit 0. ``runs/signoff.csv``
holds its figures. The first run, of bfcefe5, is kept below as it was recorded.
What changed between the two (commit 63a8f25):

- Each scan chain is ordered by nearest neighbour inside its clock branch on
  the first global placement, in place of the snake over bands of rows, and
  the top's lockup latches are placed at their chain's first flop. ``make
  scan_wire`` on the final databases: tile scan hop wire 43.7 mm (first run) to
  34.9 mm, with 100 hold buffers on hops; top 53.6 mm to 44.0 mm, with 87.
- An SRAM is fed one tree level early only from a net that a tree buffer
  drives, so the frame buffer's files stay on their leaf level, and an early
  accumulator SRAM goes back to its leaf level when placement parasitics put
  it less than 10 ps after the earliest register of its clock. In this run the
  check kept 2 of the 6 early feeds.

Figures of the second run, against release 1.2:

===================================  ===============  ===============  ========
Figure                               Release 1.2      Release 1.3      Target
===================================  ===============  ===============  ========
tile cells, without taps and fill    --               22,424           fall
top cells, without taps and fill     --               52,133           fall
tile hold buffers                    2,081            442
top hold buffers                     5,542            3,398
setup at SS, tile (sign-off)         +30.0 ps         +31.8 ps         >= 1.2
setup at SS, top (sign-off)          +16.4 ps         +35.1 ps         >= 1.2
setup at SS, flat                    +20.0 ps         +27.1 ps         >= 1.2
hold, tile (sign-off)                +7.2 ps          +8.5 ps          > 0
hold, top (sign-off)                 +5.6 ps          +7.8 ps          > 0
hold, flat (FF)                      +5.5 ps          +7.8 ps          > 0
full load at SS, power script        35.25 mW         35.13 mW         fall
full load at TT, power script        41.62 mW         41.60 mW         fall
idle at SS, power script             2.86 mW (8.1%)   2.75 mW (7.8%)   fall
idle at TT, power script             1.97 mW (4.7%)   1.95 mW (4.7%)   fall
merge pass at SS                     35.4%            35.1%            < 40%
top power, sign-off, TT              72.19 mW         72.196 mW        fall
tile power, sign-off, TT             3.313 mW         3.3232 mW
insertion delay, flat, SS            509.8 ps         472.0 ps         <= 590
skew, flat, SS                       80.8 ps          78.9 ps          <= 100
skew, flat, FF                       --               63.7 ps
===================================  ===============  ===============  ========

The cell rows count the stage counter's total less physical cells at detailed routing (``make
stage_cells``: tile 23,473 less 1,049, top 66,285 less 14,152) and are not the
same count as the first run's placed-cell rows below, so no before figure is
given for them. IR at 1.25 times full load, the SLVT share, the scan shift
(tile 2 chains, top 16, every bit through), the four-state reset run, the clock
gate and fetch reset checks, the floorplan figures, the layout checks and the
views check all passed in the run (exit 0).

Sign-off: ``qam_tile`` SIGNOFF OPEN, 25 passed, ``mutants`` open at 80% on its
pending row; ``qam_top`` SIGNOFF OPEN, 27 passed, ``levels`` open because the
tile is. From the log::

  figures: ... power_mw=3.3232 period_ns=1 setup_slack_ns=0.031833 hold_slack_ns=0.008544 ...
  SIGNOFF OPEN qam_tile (not signed off): 25 passed; open: mutants; ...
  figures: ... power_mw=72.196 period_ns=1 setup_slack_ns=0.035088 hold_slack_ns=0.007848 ...
  SIGNOFF OPEN qam_top (not signed off): 27 passed; open: levels; ...
  all          50398      393.1      472.0      78.9
  FLAT TIMING PASS

The skew target is met: the flops span 393.1 to 428.1 ps at SS and the SRAM
clock pins 397.1 to 472.0 ps, the latest being the frame buffer's
``g_file[1]`` read clock, beside a leaf 143 um away. Sign-off's power misses by
0.008 mW (0.01%) and stays on ``signoff/pending``: the two accumulator SRAMs
kept early arrive at 397.1 and 405.9 ps, while the clock tree step read them at
452.8 and 479.2 ps on placement parasitics, so the 10 ps guard, judged on that
estimate, moved four SRAMs back that the skew did not need moved, and the top
carries 3,398 hold buffers against 2,355 in the first run (functional hold
repair 2,730 buffers against 1,883). A trial of the same commit with the guard
at -20 ps kept all six early feeds, and its functional hold repair inserted
2,289 buffers; it was stopped after routing for lack of time and was not
signed off, so its power and skew are not known.

First run
---------

This section is the record of the first release 1.3 run, which commit 3f6820f
recorded in ``runs/signoff.csv``. Its figures come from one run of
``make signoff SIGNOFF_ARGS=--record`` from a fresh checkout of commit bfcefe5
with an empty build folder, at 6 layout threads, started at 05:46 and ended
after 1 h 45 min with exit 2, because the flat timing failed on clock skew. It laid out both levels from ``rtl/``, ran a whole sign-off on the tile
and on the top, and then the views and every own check. The commits between
bfcefe5 and the release change documents, records, pictures and
``runs/signoff.csv``, which ``make signoff`` does not read.

What changed since release 1.2
------------------------------

- The window fetch's refusal of a tile in reset is part of ``rtl/``, and the top
  is laid out from it. The release 1.1 fetch is rebuilt by a reverse patch in
  ``tests/cases/fetch_reset``, on which the unit bench must still fail. The top
  bench of the fetch is an extra bench of ``signoff/qam_top.toml``.
- Hold is repaired once under each mode's constraints at global routing, with
  the kit's hold cells, 5 ps in hand at both levels, the scan chains stitched
  inside each clock branch, the setup repairs' own hold padding taken out
  first, the top's port buffers held, slew repaired after each hold repair with
  the hold cells held, and setup repaired once more at the end. The
  timing-driven placement's repair passes stay out of the netlist, and the
  accumulator and frame buffer SRAMs are clocked one tree level early (run
  record Hold and repair buffers).
- Every step after detailed routing times on sign-off's extraction of the
  detailed route, and the tile's Liberty views and the hand-off SPEF views are
  written on sign-off's extraction (run record Flow and sign-off slack by mode
  and corner).
- Every pin of both levels is placed at its release 1.2 position.

Sign-off
--------

==============  ============  ======================================================
Level           Verdict       What it says
==============  ============  ======================================================
qam_tile        SIGNOFF OPEN  25 checks passed, ``mutants`` open at 80%, 24 of 30
                              against 85%, on its pending row.
qam_top         SIGNOFF OPEN  27 checks passed, ``levels`` open, because the tile is.
                              ``equiv``, ``rtl``, ``mutants`` (86.7% and 85%),
                              ``drc`` 0, ``lvs``, ``slack``, ``clocks`` and the
                              rest passed.
==============  ============  ======================================================

From the top's report::

  PASS  mutants      2 of 2 items passed, 3662 s
  PASS  drc          3 of 3 items passed, 4302 s
  OPEN  levels       0 of 1 items passed, 0 s
  SIGNOFF OPEN qam_top (not signed off): 27 passed; open: levels; not applicable: lock, frozen, antenna, rebuilt, faults, record

Before and after
----------------

Release 1.2's figures are those of its run (run record Release 1.2), with the
ECO's top. Slack is sign-off's worst over both modes and every corner, power
the project's power script on every pin's simulated activity and sign-off's
power of the top's full-load window at TT, with the tiles in it.

===================================  ===============  ===============  ========
Figure                               Release 1.2      Release 1.3      Target
===================================  ===============  ===============  ========
tile placed cells                    24,257           22,173           fall
top placed cells                     58,718           50,799           fall
whole design placed cells            252,774          228,183          fall
tile hold buffers                    2,081            293
top hold buffers                     5,542            2,355
top timing and design repair         14,885           10,061
setup at SS, tile                    +30.0 ps         +32.2 ps         >= 1.2
setup at SS, top                     +16.4 ps         +35.1 ps         >= 1.2
setup at SS, flat                    +20.0 ps         +26.5 ps         >= 1.2
hold, tile (FF)                      +7.2 ps          +4.2 ps          > 0
hold, top (FF, shift)                +5.6 ps          +5.9 ps          > 0
hold, flat (FF)                      +5.5 ps          +8.3 ps          > 0
full load at SS, power script        35.25 mW         35.15 mW         fall
full load at TT, power script        41.62 mW         41.61 mW         fall
idle at SS, power script             2.86 mW (8.1%)   2.72 mW (7.7%)   fall
idle at TT, power script             1.97 mW (4.7%)   1.91 mW (4.6%)   fall
merge pass at SS                     35.4%            34.9%            < 40%
top power, sign-off, TT              72.19 mW         72.22 mW         fall
tile power, sign-off, TT             3.313 mW         3.345 mW
insertion delay, flat, SS            509.8 ps         506.0 ps         <= 590
skew, flat, SS                       80.8 ps          115.5 ps         <= 100
IR at 1.25 x full load, worst rail   1.52% (VSS)      1.54% (VDD)      <= 3%
SLVT share, whole design             0.86%            1.02%            <= 28%
===================================  ===============  ===============  ========

Two targets are missed:

- Skew. The flops of both levels span 407.6 to 494.2 ps at SS, but the SRAM
  clock pins span 390.6 to 506.0 ps. The accumulator SRAM
  ``u_accumulator_banks.g_buffer[1].g_bank[0]``, fed one tree level early,
  arrives 17 ps before the earliest flop, and ``u_frame_buffer.g_file[1]``,
  also fed one level early but from beside a leaf 141 um away, on a long wire,
  arrives 12 ps after the latest. The design review had left this unsettled
  (DR-21). The fix is to feed an SRAM early only where it lands inside the
  flops' span, and it was not tried before the release, so the miss stands in
  ``signoff/pending`` with its figure.
- Sign-off's power of the top rose by 0.03 mW (0.05%), because each tile draws
  3.345 mW at TT against 3.313 mW. The tile's wire grew from 161 to 179 mm: the
  scan chains now run inside each clock branch, and the root gate's branch
  spans the tile, so the scan hops' net length grew from 26 to 46 mm (half
  perimeter). Those nets switch with the flops' outputs in the functional mode.
  The project's power script, on every pin's simulated activity, reads full
  load, merge and idle lower at SS and TT. The chains' order inside a branch
  was not shortened for this release.

Every pin of both levels is where release 1.2 has it (444 tile pins, 183 top
pins), and the outlines and the places of the tiles and SRAMs are unchanged, by
a comparison of the routed DEFs. The port budgets are unchanged.

Flow against sign-off
---------------------

Sign-off's extraction of the final layouts equals the flow's extraction of the
detailed routes on every net, and the flow's last timing is within 1.6 ps of
sign-off's in each mode at SS and FF at both levels, against 6.4 ps in release
1.2 (run record Flow and sign-off slack by mode and corner).

Own checks
----------

==========================  ===========================================================
Check                       Result
==========================  ===========================================================
scan shift                  tile 2 chains, top 16 chains, every bit through
four-state reset run        3,092 ``clk`` cycles on the top and 8 tiles
clock gate check            every test of both benches
fetch reset check           unit bench fails on release 1.1's fetch by its refusal
                            check, passes on the RTL; top bench passes on both
flat timing                 FAIL at SS on skew (115.5 ps); setup +26.5 ps (SS),
                            hold +8.3 ps (FF); FF passes with 71.1 ps of skew
power                       merge pass 34.9%, idle 7.7% of full load at SS
IR at 1.25 times full load  1.54% on VDD, 1.42% on VSS
SLVT share                  1.02% of the whole design
layout check                both routed levels
floorplan figures           both levels
views check                 every view, 18 checks and the GDS check
==========================  ===========================================================

CI
--

``.ci/run`` passed from a fresh checkout of bfcefe5 with an empty HOME, beside
the release run, with the top's mutant draw on 6 cores: all 14 jobs in 13 min
57 s.

Not checked
-----------

- No crosstalk or noise analysis, as in earlier releases.
- ``signoff run --release`` was not run, since the tile's mutants row is open.
- The ECO stage was not run on the release 1.3 top.

Release 1.3
===========

Release run
-----------

Release 1.3 is the run of ``make signoff SIGNOFF_ARGS=--record`` from a fresh
checkout of commit 6c1d77b with an empty build folder, at 6 layout threads,
started at 17:27 and ended at 19:40 with exit 0. ``runs/signoff.csv``
holds its figures. It laid out both levels from ``rtl/``, ran a whole sign-off
on the tile and on the top, and then built the views and ran every own check
on the same layouts. Three earlier release runs are recorded below (sections
Third run, Second run and First run); two more were stopped early, because a
trial had shown a fault in the commit they ran (section Third run).

What changed since the second run (commits 67d76c5, 48d8086, 02bf482 and
6c1d77b), each against a cause found in a report:

- The tile's clock leaves drive their sink clusters with BUFx8. Sized by load,
  the tree builder had put BUFx12 on 80 of the 81 leaves of the free-running
  branch, and their internal power put the tile's tree 17 uW over release
  1.2's, which had 78 of its 101 such leaves in BUFx8 (section Tile power by
  cell class).
- The tile repairs hold under its shift constraints at global routing, as the
  top does. Its ``scan_en`` input into the SE pins had been left to the tree's
  spread: +3.5 ps at FF in the third run, and -15.4 ps at SS in sign-off on a
  trial tile with BUFx8 leaves (t20).
- An SRAM's clock buffer is fed only beside a leaf buffer that clocks
  registers. A buffer that drives only a clock gate sits higher in the tree,
  and an accumulator SRAM fed beside one was clocked 98 ps before the earliest
  register in a trial (t21a, flat skew 175.5 ps) and 115 ps before it in the
  third run (193.9 ps).
- Each of the top's scan lockup latches is put at its tile's scan output after
  the global placement. The global placement starts every cell at the core's
  centre and had left one latch far from its tile: the half-cycle path from
  the tile's last flop to the latch took three repeaters and left +17.5 ps of
  flat setup at SS in a trial (t23).
- The scan order inside each clock branch is shortened by 2-opt and Or-opt
  moves after the nearest-neighbour order (``flow/scan_order.py``): on the
  second run's first global placements, from 18.9 to 16.1 mm between flop
  origins a tile and from 12.8 to 10.8 mm at the top.
- An early accumulator SRAM goes back to its leaf's level only when placement
  parasitics put it more than 20 ps before the earliest register (the guard was
  +10 ps). Those parasitics had read the two kept SRAMs of the second run 56 and
  73 ps later than sign-off.

Figures of the release run against release 1.2 (run record Release 1.2; the
top of release 1.2 is the ECO's). Slack is sign-off's worst over both modes and
every corner; power is the project's power script on every pin's simulated
activity, and sign-off's power of the top's full-load window at TT with the
tiles in it:

===================================  ===============  ===============  ========
Figure                               Release 1.2      Release 1.3      Target
===================================  ===============  ===============  ========
tile placed cells (sign-off)         24,257           22,312           fall
top placed cells (sign-off)          58,718           53,578           fall
whole design placed cells            252,774          232,074          fall
tile hold buffers                    2,081            459
top hold buffers                     5,542            3,580
setup at SS, tile (sign-off)         +30.0 ps         +31.8 ps         >= 1.2
setup at SS, top (sign-off)          +16.4 ps         +35.1 ps         >= 1.2
setup at SS, flat                    +20.0 ps         +26.6 ps         >= 1.2
hold, tile (sign-off)                +7.2 ps          +9.3 ps          > 0
hold, top (sign-off)                 +5.6 ps          +5.6 ps          > 0
hold, flat (FF)                      +5.5 ps          +7.0 ps          > 0
full load at SS, power script        35.25 mW         34.83 mW         fall
full load at TT, power script        41.62 mW         41.08 mW         fall
idle at SS, power script             2.86 mW (8.1%)   2.92 mW (8.4%)   fall
idle at TT, power script             1.97 mW (4.7%)   2.02 mW (4.9%)   fall
merge pass at SS                     35.4%            35.9%            < 40%
top power, sign-off, TT              72.19 mW         71.632 mW        fall
tile power, sign-off, TT             3.313 mW         3.2567 mW
insertion delay, flat, SS            509.8 ps         477.8 ps         <= 590
skew, flat, SS                       80.8 ps          93.4 ps          <= 100
IR at 1.25 x full load, worst rail   1.52% (VSS)      1.67% (VSS)      <= 3%
SLVT share, whole design             0.86%            1.65%            <= 28%
===================================  ===============  ===============  ========

One target is missed: idle power from the power script rose by 0.06 mW at SS
and 0.05 mW at TT, and stays on ``signoff/pending``. In idle the tiles are
stopped at their root gates, so their share is leakage (1.27 mW of the 2.92 mW
at SS), and sign-off's tile leakage at TT is 11.80 uW against release 1.2's
11.35 uW, most of the rise in the logic (5.62 against 4.95 uW), which the
threshold recovery leaves in LVT or RVT by slack. Why it left more leakage on
this layout was not traced. The first and second runs met this target and
missed sign-off's power.

Sign-off: ``qam_tile`` SIGNOFF OPEN, 25 passed, ``mutants`` open at 80% on its
pending row; ``qam_top`` SIGNOFF OPEN, 27 passed, ``levels`` open because the
tile is. From the log::

  figures: ... power_mw=3.2567 period_ns=1 setup_slack_ns=0.031772 hold_slack_ns=0.009341 ...
  SIGNOFF OPEN qam_tile (not signed off): 25 passed; open: mutants; ...
  figures: ... power_mw=71.632 period_ns=1 setup_slack_ns=0.035122 hold_slack_ns=0.00563 ...
  SIGNOFF OPEN qam_top (not signed off): 27 passed; open: levels; ...
  all          50398      384.3      477.8      93.4
  FLAT TIMING PASS
  merge only at SS 35.9% of full load, limit 40%, margin 4.1 points
  idle at SS 8.4% of full load, limit 15%, margin 6.6 points
  VDD       0.1279    1.1187    1.2466    1.5582     10.91        3
  VSS       0.1456    1.1880    1.3336    1.6670     11.68        3

The own checks all passed: scan shift (tile 2 chains, top 16, every bit
through), the four-state reset run, the clock gate and fetch reset checks, flat
timing at SS and FF in both modes, the power ratios, IR at 1.25 times full
load, the SLVT share (tile 1.98%, top's own cells 0.57%), the floorplan
figures, the layout checks and the views check. ``.ci/run`` passed from a
fresh checkout of 6c1d77b with an empty HOME, all 14 jobs in 23 min 19 s, with
the top's mutant draw on six cores beside this run. The skew is within its
limit by 6.6 ps: an accumulator SRAM fed one level early arrives at 384.3 ps
and the frame buffer's ``g_file[1]`` read clock, fed beside a leaf 145 um away,
at 477.8 ps, while the flops span 399.2 to 433.0 ps.

Tile power by cell class
------------------------

The first and second runs drew more power at the tile than release 1.2 (3.345
and 3.323 against 3.313 mW) with fewer cells. To find where, the tile of
release 1.2 was laid out again from its commit (6dd32de, ``make
final-qam_tile``) and sign-off's power check run on it (``signoff run
signoff/qam_tile.toml --only power``): 3.3129 mW, the figure of its record.
``scripts/power_classes.py`` sums sign-off's power of each instance
(``power/instances.tsv``) by the class that the adding step's name or the cell
gives it. At TT, in uW:

::

  $ python3 scripts/power_classes.py 1.2=T12 second=T2 third=T3 release=TR
  (each T the power/instances.tsv of that run's tile sign-off)
  Cells, internal, switching and total power at sign-off's power corner, in uW; the last column is the
  last run less the first.
  class                    1.2 cells      int       sw    total  second cells      int       sw    total   third cells      int       sw    total  release cells      int       sw    total    change
  flop                         5,565   1407.3    147.2   1557.7         5,565   1407.7    155.2   1566.1         5,565   1408.3    160.6   1572.1         5,565   1407.3    160.0   1570.5     +12.8
  clock gate                      31      5.9      1.2      7.2            31      5.6      0.5      6.3            31      6.4      0.8      7.3            31      6.2      0.7      7.1      -0.1
  clock tree                     354    195.8    335.5    533.2           308    210.0    335.2    547.0           315    217.2    331.3    550.4           334    142.5    323.0    466.9     -66.3
  logic                       14,761    417.5    591.3   1013.7        14,819    413.6    586.3   1004.7        14,815    420.1    599.2   1025.0        14,819    420.3    597.1   1023.0      +9.3
  hold                         2,081     12.6      6.2     18.9           442      7.5      4.4     11.9           485      8.3      4.9     13.2           459      7.6      4.4     12.0      -6.9
  slew and load repair             0      0.0      0.0      0.0           686     22.1    134.6    157.5           543     20.0    120.9    141.7           552     21.3    126.5    148.8    +148.8
  timing repair                1,056     14.3    155.3    170.7           164      1.5     15.8     17.4           153      2.2     21.2     23.6           143      1.1     15.3     16.8    -153.9
  port buffer                    409      5.1      6.4     11.5           409      7.5      4.9     12.4           409      6.1      4.8     11.0           409      6.9      4.7     11.6      +0.1
  total                                                  3312.9                                   3323.2                                   3344.4                                   3256.7     -56.2

- The clock tree: the same leaf nets switch in every run (323 to 336 uW), but
  the leaves of the free-running branch draw more internal power as BUFx12
  than as BUFx8. Release 1.2 had 78 BUFx8 and 23 BUFx12 leaves there, the
  third run 80 BUFx12 and 1 BUFx8. With BUFx8 leaves the tree's internal power
  fell from 217 to 142 uW.
- The flops' switching power rose by 8 to 13 uW, because the scan hops that
  load their outputs now stay inside their clock branch: the 30 gated branches
  of 88 to 128 flops each are spread over the tile, and chained inside each
  branch the hops come to 16.1 mm between flop origins, against 4.8 mm for the
  same flops chained without regard to branch (``flow/scan_order.py`` on the
  third run's first placement). That is the price of the hold buffers that the
  crossing hops needed (1,539 a tile in release 1.2), and it stays.
- Repair and hold buffers together draw about 15 uW less than in release 1.2,
  and the logic 9 to 11 uW more, which varies with the placement from run to
  run (the second run's logic drew 9 uW less than release 1.2's).

At the top the same comparison between the second and third runs and trial
t21b (BUFx8 leaves at the top too) moved the top's own power by 7 uW at most,
and the top's hold buffers, 3,398 against 1,844, drew 176 against 157 uW, so
the top's leaves were left to the tree builder.

Third run
---------

The third run, of commit 67d76c5 (the 2-opt scan order and the -20 ps guard),
started at 15:22 from a fresh checkout with an empty build folder and ended at
17:40 with exit 2, because the flat timing failed on clock skew. Its figures
were not committed to ``runs/signoff.csv``:

==============================  ==================================================
Figure                          Third run
==============================  ==================================================
sign-off                        tile SIGNOFF OPEN (``mutants``), top SIGNOFF OPEN
                                (``levels``)
tile power, sign-off, TT        3.3444 mW (release 1.2: 3.313 mW)
top power, sign-off, TT         72.358 mW (release 1.2: 72.188 mW)
setup, sign-off                 tile +31.3 ps, top +36.0 ps
hold, sign-off                  tile +3.5 ps (``scan_en`` into an SE pin, shift,
                                FF), top +6.0 ps
flat timing                     FAIL at SS on skew, 193.9 ps: SRAM clock pins from
                                313.6 ps (``u_accumulator_banks.g_buffer[1].``
                                ``g_bank[1]``) to 507.5 ps; setup +24.5 ps (SS),
                                hold +2.2 ps (FF, shift)
hold buffers                    tile 485, top 1,844
power script                    full load 35.40 mW at SS and 41.75 mW at TT, idle
                                8.4% and merge pass 35.0% of full load at SS
==============================  ==================================================

The accumulator SRAM at 313.6 ps had been fed beside a leaf buffer that drives
only a clock gate, which sits two levels higher than the register leaves; the
clock tree step read it at 287.0 ps one level higher still and moved it back,
but not far enough. The tile drew more than in the second run, and the trace
by cell class above gave the cause. Two release runs of later commits were
stopped within half an hour, each when a trial on the same inputs showed a
fault: that of 48d8086 when t21a showed the SRAM feed beside a clock gate's
buffer, and that of 02bf482 when t23 showed the lockup latch path at +17.5 ps
of flat setup.

Trials
------

Each trial ran the flow in a folder of its own from the first stage that its
change touched, at 6 threads (t21a at 3), and sign-off's checks named in the
table with ``--only`` into a folder of their own. Flat timing is ``make
flat_timing`` on those sign-off folders, with the tile of the trial named.

=====  =============================================  =============================================================
Trial  Change, from the third run                     Result
=====  =============================================  =============================================================
r12    release 1.2's tile, rebuilt at 6dd32de          tile power 3.3129 mW, its record's figure
t20    tile: BUFx8 sink clusters                      tile power 3.2549 mW; setup +32.1 ps; hold -15.4 ps (shift,
                                                      SS, ``scan_en`` to an SE pin): fails ``slack``
t21a   top of the third run's flow on t20's tile      flat skew 175.5 ps at SS (an SRAM at 289.8 ps, fed beside a
                                                      clock gate's buffer); flat setup +28.4 ps, hold +9.0 ps
t21b   t21a with BUFx8 sink clusters at the top too   top's own power 45.615 mW (third run 45.603 mW); setup +35.6
                                                      ps, hold +2.9 ps
t22    t20 with the tile's shift-mode hold repair     tile power 3.2567 mW; setup +31.8 ps, hold +9.3 ps
t23    t22's tile; SRAM fed only beside a register    top setup +19.3 ps (the tile's scan output into a lockup
       leaf                                           latch); flat setup +17.5 ps, hold +8.6 ps, skew 97.5 ps  
t24    t23 with the lockup latches at the tiles'      top setup +35.1 ps, hold +5.6 ps; flat setup +26.6 ps, hold
       scan outputs                                   +7.0 ps, skew 93.4 ps at SS, 69.7 ps at FF
=====  =============================================  =============================================================

Second run
----------

The second run of ``make signoff SIGNOFF_ARGS=--record`` was made
from a fresh checkout of commit 63a8f25 with an empty build folder at 6 layout
threads, started at 09:23 and ended at 12:00 with exit 0, and commit 78bf656
recorded its figures in ``runs/signoff.csv``. The first run, of bfcefe5, is kept below as it was recorded.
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

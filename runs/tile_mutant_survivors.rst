Tile mutant survivors
=====================

The tile's sign-off draw of 30 mutants over all modules leaves six survivors
(5, 12, 19, 20, 23 and 28), so the benches catch 24 against the 26 needed. The
control draw passes at 17 of 20. We looked for a test from the interface
specification that catches any of them.

Each survivor was located in sign-off's mutated netlist and copied by hand into
the RTL, outside the repository. The copies were run in the tile testbench in 15
runs (random, ties, contention, reset and widest, seeds 1 to 3), and their
request traces were compared with the unmutated RTL's. The same bench on
sign-off's own mutated netlist gave the same traces as the hand copies. The
length of those runs was not recorded, and an earlier version of this record
gave it both as 2,000 alignments a run and as 15,000 alignments in all.

We therefore ran the comparison again on sign-off's mutated netlist of the
release 1.2 draw, which selects one mutant by a plusarg, with
``+trials=1000`` in each of the same 15 runs. The tile testbench prints no
request of its own, so a probe bound into it outside the repository printed
every request (cycle, kind, patch, vector and hand-off) and a running checksum
of every output port. Each design completed 15,000 alignments, and the three
reset runs started 3,000 more that a reset cut short. The traces and checksums
of all six survivors equalled those of the unmutated RTL and of the netlist
with no mutant selected, cycle for cycle, and all 120 runs ended ``BENCH
PASS``. Caught mutants 0, 1 and 9 failed the same bench, which shows that the
selection takes effect.

Two facts hold in every state reached from reset with static radius inputs.
This record first stated that assertions for both held in the first runs and
in the top bench's twelve runs. Those assertions are not in the repository, and
the re-run did not check them.

- a group's start column is always below the span (2 x radius + 1)
- a group's first row starts at column 0 and row 0

==========  =====================================================  ============================================
Mutant      Change                                                  Why no port changes (reasoning)
==========  =====================================================  ============================================
5           beat 7's clock gate on the falling edge                 the register takes the same data half a
                                                                    cycle early and is read on rising edges
12          lane 2's first-group term stuck at 0                    the span is odd, so lane 2 exists either way
20          lane 0's row bit 2 stuck at 1                           lane 0 sits at the start column, below the span
19          one lower-row shift step of row 1 at L2                 only lane 0 reads that pixel, and only from
                                                                    column span onwards
28          one upper-row shift step of row 2 at L2                 that shift needs radius 5 at column 10, where
                                                                    the lanes read the lower row
23          band rotation at a patch start with L2 radius 0         the only candidate is the centre, and the
                                                                    next fire reloads the rotation
==========  =====================================================  ============================================

The traces of every hand copy equalled the unmutated RTL's. Runs outside the
specification, which change the radius inputs while the tile searches, stop
``tile_en`` in mid-search or toggle ``scan_en``, made 20 and 23 diverge. Mutants
5 and 12 never diverged, and 19 and 28 did not diverge in those runs either.
Given to sign-off as an extra bench, the tile testbench misses the same six.
The reasons in the table are arguments from the RTL, which these traces
support. No proof confirms any of them (next section), so that 5 and 12
change no port under any input is known by reasoning only.

Proofs and patience
-------------------

Sign-off tries to prove each survivor equivalent before counting it. Its
proof logs in the mutants folder of the clean-checkout run show why none was
replaced:

- 5: the proof found a difference (``SATISFIABLE``) in its model, in which the
  clock gate's latch is cut, so the mutant counts as a survivor by simulation
- 12, 19, 20, 23 and 28: undecided, stopped by the proof's bound of 8 time
  frames after 0.00 s (``No output failed in 7 frames``, ``Reached limit on
  the number of timeframes (8)``), not by its time limit

We ran the mutants check once more with ``patience = 10`` in a copy of the
configuration. The proof commands were the same (20 s of CPU, 8 frames) and so
were the six verdicts, so patience does not reach these proofs and is not set.
The mutants check at commit a6acd84 (``signoff run signoff/qam_tile.toml -j 2
--only mutants``, 490 s) gave the same draw, the same nine survivors of both
draws and the same proof verdicts.

What the top drives at the tile ports
-------------------------------------

Mutants 19, 20 and 28 need a group start column at or past the span, and 23 a
patch start at L2 radius 0 followed by a search at another radius. Both need
the radius inputs to change while the tile searches. We read the align sequencer, the
window fetch and the reset path of the top, and traced the ports of all eight
tiles in every bench run with a probe kept outside the repository. The top
changes the radius inputs in two places only:

- at a block start, one cycle before ``tile_en`` rises and two cycles before
  ``cmd_start``. The tile has been idle since its last final vector, with its
  clock stopped.
- at a reset of the ``clk`` domain, which returns them to 5, 3 and 3 at the edge
  at which the tile's ``rst_n`` falls. The tile's input registers take both at
  the same edge, so no cycle runs with new radii out of reset.

An abort holds the tile's ``rst_n`` low for 3 cycles and leaves the radii as
they are. Every tile is reset by every abort and every reset, so none is left
searching when new settings arrive. The sequences below are all that the top
produces at the tile ports. Runs of the second testbench ``qam_sequences_tb``
are marked (2).

=================================================  ====================================================================
Sequence at the tile ports                         Bench runs
=================================================  ====================================================================
``rst_n`` in the L2, L1 and L0 search              ``reset_l0`` (L2 and L0 of tile 0, L1 of the second patch elsewhere),
                                                   ``reset_search`` (2) in every level of both patches at radii 5 3 3
                                                   and 0 0 0
radius inputs to 5 3 3 together with ``rst_n``     ``reset_search`` (2), round at 0 0 0 only
abort in the L2, L1 and L0 search                  ``abort_search`` (2) in every level of both patches, by align-pass
                                                   errors at 5 3 3 and merge-pass errors at 0 0 0, and by a cut align
                                                   pass. ``malformed`` aborts only idle tiles.
abort or reset of an idle tile                     ``malformed``, ``reset_random``, ``ring_reset``, both (2) runs
radius 0 at each level                             ``random`` (0 2 0, 0 3 0, 2 0 0, 1 1 0, 5 0 3),
                                                   ``radius_extremes`` (2)
smallest and largest radii in one burst            ``random`` (5 0 3, 0 3 0), ``radius_extremes`` (2) with 0 3 3,
                                                   5 0 3, 5 3 0, 0 3 0, 5 0 0 and 0 0 3
extreme radii from one burst to the next           ``radius_extremes`` (2), no gap at the input, and ``bursts``
                                                   (5 3 3 to 4 2 1)
``tile_en`` at a block start and end               every run with a burst: it rises one cycle before ``cmd_start`` and
                                                   falls 3 cycles after the second patch's final vector
``tile_en`` through an abort or a reset            held high from the abort or reset to 2 cycles after the tile's reset
                                                   register releases, in the runs above
first window rows late behind other tiles          every run with a burst, up to 73 cycles after the request
=================================================  ====================================================================

Commands back to back cannot be produced. A block starts only once the last
vector of the one before is stored and the next block's pyramid is complete.
In every run the next ``cmd_start`` came at least 1,162 cycles after a tile's
last final vector, and ``tile_en`` stayed low for at least 1,158 cycles between
blocks (``workload``, ``bursts``, ``edge``, ``reset_l0``, ``ring_reset`` and two
(2) runs at radii 5 3 3). The rows of a requested window never had a gap,
because the summer never holds the banks that the fetch reads while a block is
aligned.

One sequence is not stated in the interface specification. A tile request in
the two cycles between the abort and the tile's own reset register is still
taken by the window fetch, and the window is then sent to the idle tile.
``abort_search`` shows 3 such windows (one L1, two L0) and 4 final vectors. The
rows of such a window can have gaps, because the next burst's summer writes the
reference pyramid meanwhile. The tile ignores the rows, because its next
request clears the window store, and the vector unit drops the vectors, because
it is not armed. The outputs stay correct.

Second testbench
----------------

``qam_sequences_tb`` drives the top through its own ports only, checks every
output tile against the reference model and ends in ``BENCH PASS`` only when
every check passed. It is given to sign-off as an extra bench of the tile,
with four runs:

- ``abort_search``: a framing error at 8 points of block 1's search (block
  start, each level of both patches, last final vector), then a clean burst,
  with ``ABORTED`` read back each time
- ``reset_search``: ``rst_n`` at the same 8 points at radii 5 3 3 and 0 0 0,
  with the reload and a clean burst after it
- ``radius_extremes``: 8 bursts with no gap at the input, each committing the
  next burst's radii in its merge pass
- ``handoff_table``: ``HANDOFF_CYCLES`` at radii 5 r 3 and 5 3 r for r = 0 to
  3, each against the figure of the hand-off table (interface specification,
  Tile ports)

The points were placed from the traces. The tiles start 138 cycles after a
block's last beat, and an error beat or a reset edge reaches them about 5
cycles later. The fetch's round robin carries over from burst to burst, so the
tile that sits in a given level varies, but the traces show some tile in every
level of both patches in each round.

The four runs take about 8 s, against 7.4 s for the top bench's twelve, about
16 s together. Coverage stays at 100% of lines and branches for
the tile (400 and 119 points). The top bench still passes and covers 100% of
lines and 99.86% of branches.

Mutant run
----------

``signoff run signoff/qam_tile.toml -j 4 --only mutants`` with the extra bench
took 246 s::

    fail all: 80 % (at least 85), 24 of 30 caught (0 others proved equivalent)
    control: 85 % (at least 70), 17 of 20 caught

==========================  ===================  ===================
Figure                      Before               With the 2nd bench
==========================  ===================  ===================
all, caught of 30           24 (80%)             24 (80%)
control, caught of 20       17 (85%)             17 (85%)
survivors, all              5 12 19 20 23 28     5 12 19 20 23 28
survivors, control          101 105 108          101 105 108
==========================  ===================  ===================

All six survived again, and the reasons in the first table stand. The last run
of each (``abort_search``) passes. Against the same mutated netlist outside
sign-off, the second bench alone catches the same 24 and 17. Mutants 26 and 106
fail there only in ``handoff_table``, and the top bench catches them too. The
same four runs against the top's mutated netlist catch none of the top's seven
survivors (4, 16, 24, 27, 98, 102 and 107), so the bench was not given to the
top's configuration, and the top's mutant check was not run again. The tile
stays open on ``mutants``. The draw, the RTL and the seed are unchanged.

Level hand-off
--------------

We traced clean hand-offs of tile 1 cycle by cycle. The request leaves 3 cycles
after the level's last SAD in stage C. Window rows 0 and 1, 2 and 3, and 4 and 5
are on the buses 6, 7 and 8 cycles after it, and reach the tile's input
register one cycle later. The first candidate-cycle fires in the cycle in which
its last row (row 4 - r at L1 and 3 - r at L0 at radius r) is in that register,
and its SAD is in stage C two cycles later. This gives the figures of the hand-off table, 11, 10, 10
and 9 into L1 and 10, 10, 9 and 9 into L0 at radii 0 to 3. In the tile
testbench, 576 hand-offs served at once matched the table at every radius of
the level before. ``handoff_table`` reads each figure from ``HANDOFF_CYCLES``.
The top bench's narrow-radii check now expects exactly one value per setting:
the longer figure where some window is served at once (10 at 0 3 0, 11 at
5 0 3), and 0 in the other four, where every window waits.

Checks seen to fail
-------------------

- the output comparison and the progress check fail on 25 and 14 of the caught
  mutants, and the hand-off check on mutants 26 and 106
- every other check of ``qam_sequences_tb`` (status, tile counts, reset window,
  ring responses, commit timing, load after reset, end of test) failed in a
  build outside the repository that inverts one check at a time, and the
  watchdog fired with ``+limit_ns=20000``
- the top bench's hand-off check failed with the expected figure raised by 1
  (10 and 11 read, 11 and 12 expected), and with a figure expected where every
  window waits (0 read, 10 and 11 expected)

Not run: the extra bench under sign-off's netlist simulation, which runs the
design's own bench alone.

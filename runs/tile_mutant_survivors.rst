Tile mutant survivors
=====================

The tile's sign-off draw of 30 mutants over all modules leaves six survivors
(5, 12, 19, 20, 23 and 28), so the benches catch 24 against the 26 needed. The
20 control mutants pass. We looked for a test from the interface specification
that catches any of them.

Each survivor was located in sign-off's mutated netlist and copied by hand into
the RTL, outside the repository. The copies were run in the tile testbench,
which prints every request, for 15 runs of 2,000 alignments each (random, ties,
contention, reset and widest, seeds 1 to 3), and their request traces were
compared with the unmutated RTL's. The same bench on sign-off's own mutated
netlist gave the same traces as the hand copies.

Two facts hold in every state reached from reset with static radius inputs, and
assertions for both held in those 15,000 alignments and in the top bench's
twelve runs:

- a group's start column is always below the span (2 x radius + 1)
- a group's first row starts at column 0 and row 0

==========  =====================================================  ============================================
Mutant      Change                                                  Why no port changes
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
``tile_en`` in mid-search or toggle ``scan_en``, made 20 and 23 diverge. The
interface gives the radius inputs as static while the tile is enabled, and the
top changes them only at a block start, so no test can ask for a result there.
Mutants 5 and 12 never diverged, and 19 and 28 did not diverge in those runs
either; for those two only the reading above shows when they could.

Given to sign-off as an extra bench, the tile testbench misses the same six, so
it was not added. The score stays at 24 of 30 and the tile stays open on
``mutants``; the draw and the RTL are unchanged. Neither a sign-off mutant run
nor a bench run was made for this record, since no test changed.

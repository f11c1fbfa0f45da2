Mutant check, unmutated netlist
===============================

The first mutant check of ``qam_top`` (commit 51f4d97's RTL) stopped before any
mutant: with no mutant on, 10 of the 12 runs failed on the RTL as the mutant tool
reads it, while all 12 passed from the source::

  error run: with no mutant on, run test=workload of qam_tb does not pass on the RTL as Yosys reads it:
  ERROR at 23805.5 ns: tile 0 (burst 0, aborted 0) beat 0: tdata 03d041044030, expected 043040046034

In ``merge_only`` (one-block bursts, all vectors zero) beats 0 to 3 of each row
were right and beat 4 on, the pixels of patch columns 1 to 3, were zero. Comparing
the two builds cycle by cycle, the first and only diverging signal was the
accumulator write data. Three registers (``increment`` in ``warp_accumulate``,
``vs_wdata`` and ``interp_vectors`` in ``vector_unit``) were written through a
part-select with a variable base. The netlist writes such a select as a read that
starts below bit 0, which the simulator reads unshifted, so the upper segments
took zeros. A small module with just this construct gave the same result in that
simulator and the right one in the two others, and synthesis splits such writes
into constant ranges, so the synthesized netlists were not affected.

We rewrote the three writes as loops of constant selects (commit d320d8f). They
now read alike in every simulator and in synthesis.

==========================================  ==========  ==========
Run                                         Before      After
==========================================  ==========  ==========
12 runs from source                         12 pass     12 pass
12 runs on the unmutated netlist            2 pass      12 pass
mutants over all modules (at least 85%)     not drawn   24 of 30 (80%)
mutants in control logic (at least 70%)     not drawn   17 of 20 (85%)
==========================================  ==========  ==========

The "after" column comes from a run on the RTL of bee87e9 with this fix. The mutant
check took 26 minutes at four threads. Its six survivors over all modules
and three in control logic are answered by better tests in the next round.

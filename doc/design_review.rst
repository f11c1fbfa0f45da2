Edgestack-QAM design review
===========================

The plan was reviewed before any design work by reviewers who had no part in it
and were given only the specification and the plan. They worked concrete cases
through it and reported faults that they could show. Each row below is one such
fault with its failing case, the fix taken into the plan, and the run that
covers it. Runs are named by their testbench plusargs (``+test=NAME``) or by the
script that makes them. A result given as passing holds at commit 51f4d97, on
the RTL before the timing fixes, and at commit 57d8fb8 unless the row says
otherwise. A run that has not been made is marked as not run.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 7 35 30 22

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - DR-1
     - high
     - At power-up ``tile_en`` resets to 0, so the tile's root gate stays shut
       and its synchronously reset flops never see a reset edge. A ``rst_n``
       alone in mid-L0 leaves ``tile_ctrl`` in L0 with a stale request on
       ``req_*``, the freshly reset fetch serves it and the next block hangs.
       Every gated top group and any scan data left in a gated group behave
       the same way.
     - Every clock gate's enable includes a reset-pending term, held until two
       cycles after the tile's ``rst_n`` register releases. ``rst_n`` has a
       minimum width of four cycles.
     - Four-state reset run (``scripts/reset_x.sh``) from all-X with the
       shortest ``rst_n``, no X on a top output or tile port. Passes at
       57d8fb8 and failed before it on the tile bus registers (run record Top
       RTL, first timing round). ``+test=reset_l0`` with ``rst_n`` alone during
       L0 search, next burst bit-exact, passes. The tile bench's ``reset`` run
       passes at 57d8fb8. The functional reset after a random scan load has not
       run, because the scan shift simulation does not exist yet.
   * - DR-2
     - high
     - Counted by the plan's own stages, the level hand-off took 10 to 11
       cycles. The window store was written in cycle 8, L1's first
       candidate-cycle needs two rows, and a pipelined shifter adds a stage.
     - Best-select's vector register is the ``req_*`` output flop, the
       shifter is fed from the tile input register while the store is
       written, and two window buses bring L1's two rows together. The
       hand-off takes 8 stages and keeps one spare.
     - ``+test=workload`` passes with ``handoff_cycles_max`` 9. The tile
       bench checks the 9-cycle bound where the next level searches its whole
       window, and its five runs pass at 57d8fb8. The hand-off is 9 cycles at
       C = 2, 4, 6 and 8 (run record Tile size and CANDIDATES).
   * - DR-3
     - high
     - The stream did not mark its pass. A ``rst_n`` alone at beat 5,000 of an
       align pass left ``frame_rx`` unable to tell the rest of the align pass
       from the merge pass, and every later tile stayed swapped. A
       ``ring_rst_n`` alone (default burst length) or a short frame did the
       same.
     - ``tuser`` marks the first beat of a pass and the merge pass. After a
       reset or an unexpected ``tlast`` or ``tuser``, ``frame_rx`` drops beats
       with ``tready`` high up to the first beat of an align pass, drops a merge
       pass whose align pass it missed, and flags both. A ``ring_rst_n`` alone
       leaves the ``clk`` domain's settings until the next commit.
     - ``+test=reset_random`` at random beats of both passes,
       ``+test=ring_reset`` in mid-burst and ``+test=malformed`` with a short
       frame, every later tile compared with the model. All three pass.
   * - DR-4
     - high
     - A one-block burst has 15 frames. With frames warped in pairs, frame 14
       had no partner, the accumulator never completed, the readout never
       started and a later merge pass stalled the input for good.
     - The last frame of an odd count is warped alone with a zero partner, in
       the normal slot.
     - ``+test=bursts`` with bursts of 1, 2, 3 and 48 blocks back to back,
       every tile bit-exact, passes.
   * - DR-5
     - high
     - With about 540 ps of balanced insertion, a 500 ps output delay counted
       from the ``clk`` pin left about -180 ps on ``m_axis_merge_*``, -80 ps on
       ``s_axis_frame_tready`` and a hold miss on the frame input.
     - Port delays count from the mean clock arrival at the port registers,
       because the DMA and the denoiser hang on the same balanced root. The
       integration notes state the assumption, and port registers sit at their
       pins.
     - Sign-off timing at SS, TT and FF after the clock tree, with the port
       budgets and the skew at port registers: slack (36 of 36 items) and
       clocks passed at both levels in the clean-checkout sign-off of 4e80363.
       The flat timing script lists each port group's worst setup path at SS
       and hold path at SS and FF, in both modes, with its budget and slack,
       and fails on a group that matches no port or has no timed path. On the
       layouts of 4e80363 every group is met, the closest at +14.0 ps setup
       (``m_axis_merge_tready``) and +41.8 ps hold at FF
       (``m_axis_merge_tvalid``) (Edgestack-QAM design plan, section Port
       paths).
   * - DR-6
     - medium
     - A registered ``m_axis_merge_tready`` alone cannot drive an AXI4-Stream
       source. When ready drops for one cycle, the output register loads the
       next beat and a beat is lost or reordered.
     - A handshake input drives the load enables of its interface's port and
       skid registers. This is the only logic allowed between a port and its
       flops.
     - ``+test=backpressure`` with random single-cycle ``tready`` drops,
       every beat compared in order, passes. The stream assertions (beat held
       while stalled) run in every run and hold in all twelve.
   * - DR-7
     - medium
     - Through a two-stage synchronizer the handshake flops stayed high up to
       the edge at which the datapath reset, so a transfer completed into logic
       that was being reset.
     - A three-stage reset synchronizer. The handshake flops are cleared from
       the second stage, one edge before the datapath's reset acts, with the
       edges given in the interface. Asynchronously cleared handshake flops were
       not taken, because they would leave flops off the scan chains.
     - ``+test=reset_random`` at random phases, once with ``tvalid`` and
       ``tready`` high on both streams, passes. Every run checks that
       ``s_axis_frame_tready`` and ``m_axis_merge_tvalid`` are low inside the
       reset window.
   * - DR-8
     - medium
     - The power ratios were estimated at TT, but the targets' corner is SS
       0.63 V 100 C, where leakage rises about sevenfold and logic dynamic power
       falls to about 0.81 of its TT value. That put the merge pass over its 40% limit with
       SLVT at its cap.
     - Ratios are judged at SS and reported at TT, and SLVT is kept well under
       its cap. If the first estimate leaves under 3 points at SS, the warp
       takes four frames per read-modify-write.
     - Power script on the ``workload`` activity at SS and TT with the
       specification's SRAM rule, on the placed netlists (run record First
       power estimate from the placed netlists). Merge pass 31.3% and idle
       11.0% at SS there, so the warp keeps two frames per read-modify-write.
       On the routed layouts of b9b8461 with extracted parasitics, merge was
       34.2% and idle 14.0% at SS (run record Clean-checkout sign-off), and on
       those of 4e80363, after the leakage recovery, 28.6% and 6.8% (run
       record Sign-off after leakage recovery).
   * - DR-9
     - medium
     - With one window bus, alignment was bus-bound. A cycle model gave about
       900 cycles at C = 4 and about 1,430 at C = 2, over the 1,400-cycle
       gate. The plan also counted 800 rows a block where the L2 broadcast
       makes it 592.
     - Two window buses, one per current-pyramid bank, at the cost of about 130
       more tile pins. Row count corrected.
     - ``+test=workload`` passes with ``align_cycles_max`` 763 at C = 4. The
       parameter runs (``scripts/param_runs.sh``) at C = 2, 4 and 8 with all
       tiles starting together pass with 1,263, 763 and 579 cycles.
   * - DR-10
     - medium
     - The last block is aligned during the merge pass. In a two-block burst at
       C = 2 the warp of frames 8 and 9 needed v(1) before it was written and
       read a stale word. The plan also had the tiles gated through the whole
       merge pass, which is not true then.
     - A valid bit on each vector-store word, which the warp waits for, while
       the frame buffer absorbs the lag. Tiles are gated once the last block is
       aligned, and the merge-only power window starts there.
     - ``+test=edge`` with two-block bursts and the widest vectors at C = 4,
       bit-exact, passes, and so do the parameter runs of ``edge`` at C = 2 and
       8. No run reports the worst warp lag.

Two smaller corrections were taken without a finding. The bus reach was
measured to the far end of an outer tile's port edge, and the kit was found to
ship LEF and typical Liberty for ``fakeram7_64x256`` but no simulation model.

Second review
-------------

A second review of the plan found the four faults below.

.. list-table::
   :header-rows: 1
   :widths: 6 7 35 30 22

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - DR-11
     - high
     - New settings committed between two back-to-back bursts. The plan
       applied settings "between bursts", but in a sustained stream the next
       align pass overlaps the previous readout and the last block's alignment
       overlaps the merge pass, so no such cycle exists. Applied at the
       boundary of the passes, a new burst length changed the frame count of
       the merge pass in progress and corrupted that tile. Held for an idle
       gap, it never took effect.
     - Burst length and radii are sampled at the first beat of each align pass
       and travel with the burst through alignment, warp and readout. A commit
       during a burst applies from the next align pass.
     - ``+test=bursts``: two three-block bursts and a five-block burst back
       to back, with five blocks and radii 4, 2, 1 committed during the second
       burst's merge pass. Every tile is bit-exact on its own settings, with no
       stall. Passes at 4aa4c58.
   * - DR-12
     - high
     - ``rst_n`` alone after software had committed non-default settings. The
       ``clk`` domain's copy returned to its defaults and the plan gave no way
       to reload it, so the DMA's next burst ran at the default length and
       radii, and its frames ended in framing errors.
     - The ring domain keeps a committed copy that ``rst_n`` does not touch.
       After ``rst_n`` the ``clk`` domain asks for it, and ``tready`` stays low
       until it has been applied.
     - ``+test=ring_reset``: settings committed, others staged, ``rst_n``
       alone in mid-traffic, and the next align pass offered in the first cycle
       that ``tready`` is high. That burst is bit-exact on the committed set and
       the staged values read back unchanged. Passes at 4aa4c58.
   * - DR-13
     - high
     - A short frame in an align pass. ``frame_rx`` dropped beats up to the
       next align pass, but the sequencer, the tiles and ``vector_unit`` kept
       the burst's partial state, the merge side waited for a merge pass that
       ``frame_rx`` had dropped, and no tile went out for the burst. Every later
       tile then reached the denoiser one place early.
     - One abort cancels the burst's alignment, vectors, warp and
       accumulation, sets ``ABORTED`` and sends a tile of zero counts in the
       burst's place, so the denoiser's count stays correct.
     - ``+test=malformed``: a short frame and a misplaced ``tuser`` in each
       pass, ``tlast`` one beat early in frame 20 of a two-block merge pass, and
       an align-pass error next to a finishing burst. Aborted tiles are zero
       tiles in order and flagged, and every other tile is bit-exact. Passes at
       4aa4c58.
   * - DR-14
     - medium
     - ``ring_rst_n`` alone while the ring master sends an access through the
       node. The ring had no flow control, so the node in reset lost or
       corrupted the access, and the master could not tell an executed access
       from one that had passed unexecuted.
     - Valid and ready on each ring hop, with ``ring_in_ready`` a register held
       low from the second synchronizer stage while the node is in reset. The
       ``done`` bit marks an executed access.
     - ``+test=ring_reset``: a write and a read presented in the first
       ``ring_clk`` cycles after release are held while ``ring_in_ready`` is low
       and executed exactly once, and every run checks that no response comes
       without an access outstanding. Passes at 4aa4c58.

Power of release 1.0
--------------------

Release 1.0 gave its power ratios from a script that annotated only flops,
clock-gate outputs and input ports and let the timer propagate activity through
the logic between them. For a tile at full load that gave about twice sign-off's
figure, and full load is the denominator of both ratios. The fault below was
found when every figure was redone from the activity of every pin.

.. list-table::
   :header-rows: 1
   :widths: 6 7 35 30 22

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - DR-15
     - high
     - The merge pass alone on the layouts of 4e80363, with every pin's
       activity from a gate-level simulation of the final netlists. Full load
       fell from 59.33 to 36.50 mW at SS, because a tile draws 2.70 mW there
       and not 5.40, and the merge pass came to 44.4% of it against the 40%
       limit. The accumulator's SRAMs drew 4.50 mW by the specification's rule,
       the vector unit's 749 flops 0.72 mW with no data moving, and the
       warp's 768-bit sum register most of the warp's 1.51 mW, loading one
       cycle in four.
     - The warp takes four frames per read-modify-write, the fallback of
       DR-8, which halves the accumulator's accesses. The vector unit gets a
       clock gate that is open while any of its registers can change, and the
       warp's sum register a clock gate of its own, open in the cycles that
       load it. The detailed route's repair of violating nets runs up to four
       rounds, since the new top left 30 violations at the frame buffer's pins
       after two.
     - ``make power`` on the layouts of 4fc2141: the merge pass 35.5% and
       idle 8.1% of full load at SS (run record Power from every pin). The
       locked benches pass unchanged and bit-exact with the model, and
       ``make clock_gate_check`` compares the gated vector unit with a
       free-running copy in every test of both benches.
   * - DR-16
     - low
     - An abort in the L1 or L0 search of block 1 (``abort_search`` of the
       second top bench). A tile request raised in the cycle after the abort
       pulse is still taken by the window fetch, because the tile's reset
       register falls only at the end of that cycle. The fetch then sends the
       window, or the final vector, to a tile that is being reset, and reads
       the pyramid banks for it while the next burst's summer writes the
       reference pyramid. The run shows 3 such windows and 4 final vectors.
       The outputs stay correct, but the interface said nothing of these
       transfers.
     - The fetch takes each tile's reset register as an input and refuses a
       tile's request while that register is low. The interface states the
       outcome in every cycle from the cancel to the first cycle after the
       release (Tile ports, Cancel and tile reset). The change is made as an
       ECO on the routed top of release 1.1, with the RTL change as a patch.
     - ``make fetch_reset_check``: the unit bench of the sequencer and the
       fetch fails on the frozen RTL with 16 refused requests served and
       passes on the changed RTL, and the top bench ``fetch_reset_top_tb``
       passes on both, with every output tile against the model.

Release 1.3
-----------

Release 1.3 changed the clocking of eight SRAMs, the order of the scan chains
and the place of hold repair in the flow (plan, sections Clocking, reset and
test and Timing budgets). A review of those changes, on the requirements and
the plan alone, found the faults below. It found none in the scan order.

.. list-table::
   :header-rows: 1
   :widths: 6 7 35 30 22

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - DR-17
     - medium
     - The repair of slew and load that follows each hold repair, with the
       hold cells free, can resize or rebuffer the hold cells just placed, or
       use a hold cell as an ordinary buffer on a setup path such as the
       window bus (+16.5 ps in release 1.2) or ``m_axis_merge_tready``, and
       neither hold nor setup is repaired after it. The plan also called the
       hold repair "once", where the top repairs hold again in the shift mode.
     - The slew repair after each hold repair holds the hold cells, so that
       it puts a buffer behind a weak one and uses none as an ordinary buffer,
       and setup is repaired once more after both hold repairs, which mends
       the hold of the ends that its own moves touch. The plan states both
       hold repairs.
     - Release 1.3 run: sign-off's ``slack`` and ``electrical`` pass at both
       levels (setup +32.2 and +35.1 ps, hold +4.2 and +5.9 ps), and flat
       timing meets setup and hold (+26.5 and +8.3 ps).
   * - DR-18
     - medium
     - The ECO stage repairs the nets that it creates or taps on placement
       estimates (``flow/eco_top.tcl``), although the plan said that every
       step after detailed routing times on sign-off's extraction. The
       release 1.2 ECO failed sign-off's ``electrical`` on a tapped net this
       way before its last repair.
     - The plan names the ECO stage as the exception and says how its result
       is judged (``make eco_slack`` on sign-off's extraction of the changed
       layout).
     - Not run for release 1.3, which has no ECO.
   * - DR-19
     - low
     - The plan gave the tile's threshold recovery margin as 31 ps in one
       section and 20 ps in two others, with power ratios from the 20 ps
       recovery.
     - One margin, 31 ps, with its reason. The older ratios are named with
       their release.
     - Release 1.3 run: ``make power`` (merge pass 34.9%, idle 7.7% at SS).
   * - DR-20
     - low
     - The setup slack quoted for the SRAM inputs that decides the early
       clocks ("over 90 ps", pyramid "76 to 120 ps") was not sign-off's. In
       sign-off's timing of the release 1.1 base an accumulator ``ce_in`` had
       +88.6 ps and the pyramid SRAMs' worst inputs +43.3 to +63.9 ps.
     - The plan quotes the figures of the trial layout that decided it, with
       the derate, and keeps the pyramid SRAMs on the leaf level. The
       accumulators keep about 49 ps after one level by the review's own
       figure, above the top's 30 ps recovery margin.
     - Release 1.3 run: sign-off's ``slack`` passes at +35.1 ps. The skew over
       every SRAM in flat timing fails (DR-21).
   * - DR-21
     - high
     - Clock skew over every flop and SRAM with the early SRAM clocks. An SRAM
       fed one tree level early (about 40 ps at SS) can arrive before the
       earliest flop, and one fed early from beside a far leaf keeps its long
       wire. The plan gave no arrival for each SRAM, so the 100 ps skew limit
       was left unsettled by the review.
     - None yet. The next layout feeds an SRAM early only where it lands
       inside the flops' span.
     - Release 1.3 run: ``make flat_timing`` fails at SS with 115.5 ps, the
       SRAM pins spanning 390.6 to 506.0 ps against the flops' 407.6 to 494.2
       ps. Listed in ``signoff/pending``.

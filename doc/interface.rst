Edgestack-QAM interface
=======================

The engine is a single clocked block with two clock domains. ``clk`` (1.0 GHz in
functional mode) runs the datapath, the eight ``qam_tile`` partitions and all
SRAMs. ``ring_clk`` (50 MHz, asynchronous to ``clk``) runs the register ring
node. Every port is registered at the boundary. The only logic between a port
and its flops is a handshake input (``tvalid`` in, ``tready`` in, ``ready`` in)
driving the load enables of its interface's port and skid registers.

Top-level ports
---------------

=========================  ====  =====  ==========  =============================================
Port                       Dir   Width  Clock       Function
=========================  ====  =====  ==========  =============================================
``clk``                    in    1                  datapath clock
``rst_n``                  in    1      async       ``clk`` domain reset, active low
``ring_clk``               in    1                  register ring clock
``ring_rst_n``             in    1      async       ring domain reset, active low
``s_axis_frame_tdata``     in    32     ``clk``     32 binary pixels of one row half
``s_axis_frame_tvalid``    in    1      ``clk``     beat valid
``s_axis_frame_tready``    out   1      ``clk``     beat accepted when high with ``tvalid``
``s_axis_frame_tlast``     in    1      ``clk``     last beat of a frame
``s_axis_frame_tuser``     in    2      ``clk``     bit 0 first beat of a pass, bit 1 merge pass
``m_axis_merge_tdata``     out   48     ``clk``     four 12-bit counts
``m_axis_merge_tvalid``    out   1      ``clk``     beat valid
``m_axis_merge_tready``    in    1      ``clk``     beat accepted when high with ``tvalid``
``m_axis_merge_tlast``     out   1      ``clk``     last beat of a tile (beat 1,023)
``m_axis_merge_tuser``     out   1      ``clk``     first beat of a tile (beat 0)
``ring_in_valid``          in    1      ring        access present
``ring_in_ready``          out   1      ring        access taken when high with ``valid``
``ring_in_write``          in    1      ring        1 write, 0 read
``ring_in_done``           in    1      ring        access already executed upstream
``ring_in_hops``           in    4      ring        nodes still to pass before the target
``ring_in_addr``           in    4      ring        register address in the target node
``ring_in_data``           in    16     ring        write data, or read data once done
``ring_out_valid``         out   1      ring        access present
``ring_out_ready``         in    1      ring        downstream node takes the access
``ring_out_write``         out   1      ring        as ``ring_in_write``
``ring_out_done``          out   1      ring        as ``ring_in_done``
``ring_out_hops``          out   4      ring        as ``ring_in_hops``
``ring_out_addr``          out   4      ring        as ``ring_in_addr``
``ring_out_data``          out   16     ring        as ``ring_in_data``
``test_mode``              in    1      static      scan test mode (ring flops on ``clk``)
``scan_en``                in    1      ``clk``     scan shift enable
``scan_in``                in    16     ``clk``     scan chain inputs
``scan_out``               out   16     ``clk``     scan chain outputs
=========================  ====  =====  ==========  =============================================

In functional mode ``test_mode`` and ``scan_en`` are 0. ``scan_out`` is 0 in the
RTL, and the chains are stitched after synthesis.

Frame input
-----------

The DMA sends a sensor tile as a burst of ``B`` temporal blocks (15 ``B``
binary frames) twice: an align pass (``tuser[1]`` = 0) and then a merge pass
(``tuser[1]`` = 1). A frame is 64 rows of 64 pixels, two beats a row, 128 beats.
Beat ``2y`` carries pixels x = 0 to 31 of row y, with pixel x in bit x, and beat
``2y+1`` carries x = 32 to 63, with pixel x in bit x - 32. A beat is taken on a
rising ``clk`` edge with ``tvalid`` and ``tready`` both high.

=====================  ==========================================================
Field                  Expected value
=====================  ==========================================================
``tuser[0]``           1 on beat 0 of frame 0 of a pass, 0 on every other beat
``tuser[1]``           constant through a pass
``tlast``              1 on beat 127 of every frame, 0 elsewhere
=====================  ==========================================================

Burst length and search radii are sampled on the first beat of each align pass
and stay with that burst through alignment, warp and readout. A commit that
arrives during a burst therefore applies from the next align pass on.

``tready`` is low in these cases, and high otherwise:

- from the reset edges given below until the configuration has been reloaded
  from the ring domain after ``rst_n``,
- after the first beat of an align pass while the previous burst's alignment is
  still running (it cannot overwrite the reference pyramid in use),
- after the first beat of a block whose current-pyramid buffer is still being
  aligned,
- after the first beat of a merge pass while the accumulator buffer that it will
  use is still being read out,
- after the first beat of a merge-pass frame whose frame-buffer slot still holds
  a frame that the warp has not finished,
- after the first beat that follows an error beat, until the abort completes.

A first beat that must wait is taken into the input register and waits there.
``tready`` falls at the next edge, so one more beat can be taken, and it waits
behind the first beat. After an error beat that aborts a burst, ``tready`` falls
at the edge after the next beat is taken, so at most two beats are taken behind
the error beat, and they wait until the abort completes. An abort takes about 6
cycles. After an abort in a merge pass it also waits until the merge side is
idle, so it can take longer than 8 cycles. In the sustained workload none of
these occurs after the configuration load, and ``tready`` stays high.

Framing errors and abort
~~~~~~~~~~~~~~~~~~~~~~~~

A beat whose ``tlast`` or ``tuser`` differs from the expected value is a framing
error. The first beat of an align pass (``tuser`` = 2'b01) is always taken as the
start of a new burst, and ends any burst in progress as an error. After an error
``frame_rx`` keeps ``tready`` high and drops every beat up to the next first beat
of an align pass. A merge pass whose align pass was not completed is dropped
whole.

Every burst whose align pass starts produces exactly one output tile, so the
denoiser's tile count stays correct. A burst that meets a framing error in
either pass is aborted. Its alignment, vectors, warp and accumulation are
cancelled, status bit ``ABORTED`` is set, and its output tile is 1,024 beats of
zero counts, sent in its normal place in the output order.

The first beat of an align pass with ``tlast`` = 1 waits as the head of the
input like any first beat, until the align side is idle and the merge side owes
fewer than three zero tiles. It then starts a burst that is aborted at once.
``FRAME_ERROR`` and ``ABORTED`` are set, the burst's tile is 1,024 beats of zero
counts in its normal place, the beat and the rest of its align pass are dropped,
and its merge pass is dropped whole (``MERGE_DROPPED``). Such a beat that arrives
during a burst first ends that burst, which is aborted as by any first beat of
an align pass, and then starts and aborts its own burst, so two zero tiles
result.

Merged output
-------------

A tile leaves as 64 rows of 16 beats in raster order. Beat ``16y + k`` carries
the counts of pixels x = 4k to 4k+3 of row y, pixel 4k+i in bits
``[12i+11:12i]``. ``tuser`` marks beat 0 and ``tlast`` beat 1,023. ``tdata``,
``tlast`` and ``tuser`` hold while ``tvalid`` is high and ``tready`` is low.

Function
--------

Pyramid
~~~~~~~

For block n of a burst (frames 15n to 15n+14), L0(x, y) is the number of frames
with pixel (x, y) set (0 to 15, 4 bits, 64 x 64). L1 is the sum of 2 x 2 L0
pixels (0 to 60, 6 bits, 32 x 32) and L2 the sum of 2 x 2 L1 pixels (0 to 240,
8 bits, 16 x 16). Block 0 is the reference block.

Alignment
~~~~~~~~~

The tile is divided into sixteen 16 x 16 patches, patch p in patch row p div 4
and patch column p mod 4. At level L the patch has size P (4, 8, 16 at L2, L1,
L0) and origin (P (p mod 4), P (p div 4)). For each block n >= 1 and patch p the
vector is found coarse to fine:

=====  ============  ==================  ====================
Level  Image         Search centre       Radius (default)
=====  ============  ==================  ====================
L2     16 x 16       (0, 0)              ``RADIUS_L2`` (5)
L1     32 x 32       2 v2                ``RADIUS_L1`` (3)
L0     64 x 64       2 v1                ``RADIUS_L0`` (3)
=====  ============  ==================  ====================

A candidate u = c + (i, j), with \|i\| and \|j\| at most the radius, scores
SAD(u) = sum over the patch pixels q of \| cur(q + u) - ref(q) \|, with cur the
block's level image and ref the reference block's. A candidate whose displaced
patch leaves the level's image is not evaluated. The chosen vector has the
smallest SAD, then the smallest \|ux\| + \|uy\|, then comes first in raster order
(j outer, i inner, both from -radius upwards). The search centre is always a
valid candidate. The L0 vector is the block's vector for patch p, within
+/-29 pixels. Block 0's vectors are zero.

Interpolation
~~~~~~~~~~~~~

Block n's centre is frame 15n + 7. Frame f at or before frame 7 takes v(0) = 0,
and frame f at or after 15(B-1) + 7 takes v(B-1). Any other frame takes
v(a) + round((v(b) - v(a)) w / 15) per component, with a = (f - 7) div 15,
b = a + 1 and w = (f - 7) mod 15. The quotient is never exactly half an
integer, so the rounding is to the nearest integer.

Warp and counts
~~~~~~~~~~~~~~~

The count of output pixel (x, y) is the sum over the burst's frames f of
frame_f(x + dx, y + dy), with (dx, dy) the interpolated vector of frame f for
the patch that contains (x, y). Every such source pixel lies inside the tile.
Counts saturate at 4,095.

Register ring
-------------

The ring is a chain of nodes that passes accesses from ``ring_in_*`` to
``ring_out_*`` with a valid/ready handshake on each hop, and returns them to the
ring master. An access with ``done`` = 0 and ``hops`` = 0 is executed by the
node that receives it, and leaves with ``done`` = 1. A read leaves with the
read data, and a write with its data unchanged. Any other access leaves
unchanged except that ``hops`` is decremented while ``done`` = 0 and
``hops`` > 0. An access takes at least two ``ring_clk`` cycles through the
node, and at most one access is taken per cycle. The node passes accesses on in
the order in which it takes them. ``ring_in_ready`` and every ``ring_out_*``
output are registers.

=======  ====================  ======  =========  ===============================================
Address  Register              Access  Reset      Fields
=======  ====================  ======  =========  ===============================================
0x0      ``CONTROL``           W       0          bit 0 ``COMMIT`` copies the staged settings to the committed set and sends them to the ``clk`` domain, reads 0
0x1      ``BURST_BLOCKS``      RW      4          bits 5:0 blocks per burst, 1 to 48
0x2      ``SEARCH_RADIUS``     RW      0x0335     bits 2:0 ``RADIUS_L2`` (0 to 5), bits 5:4 ``RADIUS_L1`` (0 to 3), bits 9:8 ``RADIUS_L0`` (0 to 3)
0x3      ``STATUS``            R/W1C   0          bit 0 ``FRAME_ERROR``, bit 1 ``MERGE_DROPPED``, bit 2 ``ABORTED``, bit 3 ``REFUSED``, bit 4 ``COMMIT_PENDING`` (read only), bit 5 ``LOADED`` (read only).
                                                  ``FRAME_ERROR`` is set by every framing error, but not by the beats dropped after one up to the next first beat of an align pass.
                                                  ``MERGE_DROPPED`` is set when a merge pass is dropped whole.
                                                  ``LOADED`` is 1 while the ``clk`` domain holds a configuration, which after ``ring_rst_n`` alone can be older than the committed set.
0x4      ``ALIGN_CYCLES``      R/W1C   0          bits 15:0 longest block alignment since the last clear, in ``clk`` cycles
0x5      ``HANDOFF_CYCLES``    R/W1C   0          bits 3:0 longest level hand-off without contention since the last clear, in ``clk`` cycles
=======  ====================  ======  =========  ===============================================

Writes to ``BURST_BLOCKS`` and ``SEARCH_RADIUS`` change the staged settings. A
value outside its range is refused. The register keeps its value and ``REFUSED``
is set. ``COMMIT`` copies the staged settings into the committed set in the ring
domain and sends the committed set to the ``clk`` domain by handshake.
``COMMIT_PENDING`` is high until the ``clk`` domain has taken it. Reads of
``BURST_BLOCKS`` and ``SEARCH_RADIUS`` return the staged settings. Only the
fields are range-checked, and bits outside them are ignored. Bits outside the
fields read 0. Addresses 0x6 to 0xF read 0, and writes to them have no effect. A
``COMMIT`` while ``COMMIT_PENDING`` is high updates the committed set at once,
and that set is sent when the transfer in flight has ended. A write of 1 to a
W1C bit clears it (any non-zero write clears ``ALIGN_CYCLES`` and
``HANDOFF_CYCLES``). The clear reaches the ``clk`` domain at most 0.25 us later,
so an event recorded in that time can be cleared too. ``STATUS`` bits 0 to 2 and the two cycle registers are kept in the ``clk``
domain and copied to the ring domain continuously by handshake, so a read can
show a value up to 0.25 us old. The copy stops while ``rst_n`` holds the ``clk``
domain in reset, so these fields and ``LOADED`` show their values from before
the reset until at most 0.25 us after R3 (section Reset).

``ALIGN_CYCLES`` counts from the cycle in which the tiles are started on a
block to the cycle in which its last vector is written. Every block aligns
within 1,400 cycles. ``HANDOFF_CYCLES`` counts, for one tile, from its last SAD
cycle of a level to its first SAD cycle of the next, for every hand-off whose
window request was served without waiting for another tile. When every window
request since the last clear has waited behind another tile, no hand-off is
recorded and ``HANDOFF_CYCLES`` reads 0.

Reset
-----

``rst_n`` and ``ring_rst_n`` each pass a three-stage synchronizer in their own
domain and then reset every flop synchronously, apart from the synchronizer
stages themselves and the data registers that a crossing holds stable (their
values are used only once their handshake has completed). ``rst_n`` must stay low
for at least four ``clk`` cycles, and ``ring_rst_n`` must stay low for at least
four ``ring_clk`` cycles with ``ring_clk`` running.

Let E1 be the first rising ``clk`` edge after ``rst_n`` falls, and E2, E3, E4 the
edges after it. The synchronizer stages go low at E1, E2 and E3. The handshake
registers ``s_axis_frame_tready`` and ``m_axis_merge_tvalid`` are cleared from the
second stage and are low from E3. A beat taken at E3 enters the input register
and is lost at E4, when every other flop takes its reset from the third stage. On
release, let R1 be the first rising edge after ``rst_n`` rises. The stages go high
at R1, R2 and R3, and the datapath runs from R3 on. ``tready`` then stays low
until the configuration has been reloaded from the ring domain, and the first
beat is taken at least one edge after it rises. The reload takes at most 10
``ring_clk`` cycles. When the ring domain's request is already waiting at the
release, it can complete in the first cycle after the release.

``rst_n`` alone leaves the ring registers, staged and committed, as they are. The
``clk`` domain requests the committed set after the reset and applies it before
it raises ``tready``. Every clock gate is held open while the reset is pending and
until two cycles after each tile's reset register releases, so that gated flops
see the reset.

``ring_rst_n`` alone returns the staged and committed settings to their reset
values, holds ``ring_in_ready`` and ``ring_out_valid`` low from the second
synchronizer stage on, and drops the node's accesses in flight. The ``clk``
domain keeps its configuration until the ring commits a new one, and ``LOADED``
reads 1 again from the first status copy after the release. A handshake in
flight when either domain is reset ends cleanly. A transfer whose data the
``clk`` domain has not taken is lost, and the ring domain raises
``COMMIT_PENDING`` again only for a new commit.

The ``clk`` domain also synchronizes ``ring_rst_n`` by a three-stage
synchronizer of its own. It takes no configuration or status transfer while it
is in reset or while that copy of ``ring_rst_n`` reads low. Let F1, F2 and F3
be the first three rising ``clk`` edges after ``ring_rst_n`` falls. A transfer
can still be taken at F3, and none is taken after it until the fourth rising
``clk`` edge after ``ring_rst_n`` rises. ``tready`` rises at the ``clk`` edge
after the one at which the settings are taken. At power-up,
whatever state the flops power up in, ``s_axis_frame_tready`` therefore stays
low until ``ring_clk`` runs, ``ring_rst_n`` has been released and the ring
domain's reset values (4 blocks, radii 5, 3 and 3) have been loaded into the
``clk`` domain. The first burst runs on them unless software commits new
settings first.

Ordering where requests meet
----------------------------

======================================  =============================================================================
Resource                                Outcome
======================================  =============================================================================
pyramid bank                            the summer first, then the window fetch, then the vector store, and a loser waits and repeats its request
fetch arbiter, tiles                    round robin over the tiles with a pending request, one window at a time on each window bus
frame-buffer file, read and write       frames take consecutive positions across bursts, position p in file p mod 4, and a read and a write in one cycle use different frames of the file, so the order is free
accumulator row                         the warp reads, adds and writes one row at a time, and the readout reads only a finished buffer
accumulator buffer switch               a merge pass starts in the buffer whose readout has finished, and until then ``tready`` stays low
warp and vector store word              the warp waits until the word of every block that it needs is marked valid
ring write and ``clk`` commit           a write changes only the staged set, and the committed set changes on ``COMMIT`` alone
transfer against a reset                no handshake completes into logic in reset, and the ``clk`` domain takes none while ``ring_rst_n`` is low (see Reset)
tile request against a cancel           refused from the cancel cycle until the tile's ``rst_n`` rises (see Cancel and tile reset)
======================================  =============================================================================

Tile ports
----------

Each ``qam_tile`` faces the top's band with its port edge. All signals are on
``clk`` and registered inside the tile on both sides.

===================  ====  =====  ================================================================
Port                 Dir   Width  Function
===================  ====  =====  ================================================================
``clk``              in    1      clock, into the root clock gate
``rst_n``            in    1      synchronous reset from a top register
``tile_en``          in    1      root clock gate enable
``test_mode``        in    1      scan test mode
``scan_en``          in    1      scan shift enable, also on the clock gate's test pin
``scan_in``          in    2      chain inputs
``scan_out``         out   2      chain outputs, 0 in the RTL
``cfg_patch_row``    in    2      patch row of this tile's two patches
``cfg_patch_half``   in    1      0 for patch columns 0 and 1, 1 for columns 2 and 3
``cfg_radius_l2``    in    3      L2 radius
``cfg_radius_l1``    in    2      L1 radius
``cfg_radius_l0``    in    2      L0 radius
``cmd_start``        in    1      one-cycle pulse: align both patches of the current block
``win0_valid``       in    1      window row on bus 0
``win0_row``         in    5      window row index
``win0_data``        in    128    window row
``win1_valid``       in    1      window row on bus 1
``win1_row``         in    5      window row index
``win1_data``        in    128    window row
``pat_valid``        in    1      patch beat
``pat_beat``         in    3      patch beat index
``pat_data``         in    128    patch rows
``req_valid``        out   1      one-cycle pulse: request or vector
``req_kind``         out   2      0 L2 window, 1 L1 window, 2 L0 window, 3 final vector
``req_patch``        out   1      0 for the first patch, 1 for the second
``req_dx``           out   8      vector x of the finished level (two's complement)
``req_dy``           out   8      vector y of the finished level
``req_handoff``      out   4      cycles of the L2-to-L1 hand-off with the L0 window request, of the L1-to-L0 hand-off with the final vector, 0 with the other requests
===================  ====  =====  ================================================================

The cfg inputs are static while the tile is enabled. A tile aligns patch
4 ``cfg_patch_row`` + 2 ``cfg_patch_half`` (``req_patch`` = 0) and then the
patch to its right (``req_patch`` = 1), each at L2, L1 and L0.
It sends one request for each window, and after L0 a final vector. A window
request carries the vector of the level just finished (zero for L2). The tile
has at most one window outstanding, and every window row and patch beat of it
arrives before the tile requests the next.

For a window at level L with search centre c, window row i and column j hold
the level's pixel at (P (p mod 4) + cx - Rmax + j, P (p div 4) + cy - Rmax + i),
zero outside the image, with Rmax 5, 3, 3 and window size 14, 14, 22 at L2, L1,
L0. Pixel j occupies bits ``[j B + B-1 : j B]``, with B 8, 6, 4 bits. A row whose
image row is even comes on ``win0``, odd on ``win1``, each row once, rows in
increasing order on each bus. The patch comes on ``pat``. At L2 it is one beat with
patch row r in bits ``[32r+31:32r]``. At L1 it is four and at L0 eight beats, beat k
with patch row 2k in bits ``[63:0]`` and row 2k+1 in bits ``[127:64]``, pixels
packed from bit 0 as for the window. A tile takes every beat offered, with no
backpressure. Under contention the rows and beats can come later and with gaps,
the two window buses and the patch bus each at its own time, and the tile takes
them as they come. Bits outside the window's or the patch's pixels are ignored.

Without contention the top serves a request as follows. ``req_valid`` high in
the cycle after edge t gives the first window rows and the first patch beat on
the buses in the cycle after edge t+3. The rows then follow in consecutive
cycles, one on each bus, and the patch beats one a cycle. A tile must reach its
first SAD of the next level within 9 cycles of its last SAD of the level before,
without contention, at the default radii. At a smaller radius the first
candidate row starts lower in the window and waits for later rows, so the
hand-off takes exactly the cycles below, whatever the radius of the level before
and the vector. ``HANDOFF_CYCLES`` shows the longest of those recorded.

========================  ==========  ==========
Radius of the next level  L2 to L1    L1 to L0
========================  ==========  ==========
3                         9           9
2                         10          9
1                         10          10
0                         11          10
========================  ==========  ==========

When the first window rows and the first patch beat come d cycles later than
the cycle after edge t+3, the hand-off takes d cycles more.

Cancel and tile reset
~~~~~~~~~~~~~~~~~~~~~

An abort or a reset of the ``clk`` domain cancels the alignment. Call the cycle
in which the top's abort pulse is high, or the cycle that ends at E4 of a reset
(see Reset), the cancel cycle. Each tile's ``rst_n`` comes from a top register,
which is low from the cycle after the cancel cycle. After an abort it stays low
for 3 cycles. After a reset it rises at R4. The tile registers ``rst_n`` like its
other inputs, so its reset acts one cycle after ``rst_n`` falls and ends one
cycle after it rises. The tile takes ``cmd_start`` from the second cycle of
``rst_n`` high, and a start in the first cycle is lost. The window fetch takes a
tile's request only while that tile's ``rst_n`` is high.

================================================  ============================================
``req_valid`` high in                             Outcome
================================================  ============================================
the cancel cycle                                  refused
any cycle in which the tile's ``rst_n`` is low    refused
the first cycle after the tile's ``rst_n`` rises  taken and served as any other request
================================================  ============================================

A refused request gets no window row, patch beat or final vector, and it sets
no tile's done flag and records no hand-off. Because the tile's reset acts one
cycle late, a request can still appear in the first two cycles of ``rst_n`` low,
and none appears after that until ``rst_n`` rises again. The window rows and
patch beat on the buses in the cancel cycle are the last of the window in
service. From the next cycle on, no row, beat or vector reaches
any tile until a new request is taken, and a final vector that was requested
before the cancel and has not left the fetch is dropped.

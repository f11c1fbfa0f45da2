Edgestack-QAM design plan
=========================

The engine aligns and merges bursts of binary frames from a 1,024 x 512
single-photon sensor, one 64 x 64-pixel sensor tile at a time. The chip carries
two engines, and each takes half of the sensor tiles. The frame DMA streams a
tile's burst twice. On the align pass we sum every 15 frames into a temporal
block, build a three-level pyramid of it and find one motion vector for each
16 x 16 patch and block. On the merge pass we shift every binary frame by an
interpolated vector per patch and add it into 12-bit counts, which leave as
beats of four pixels. What is seen at the ports and registers is specified in
Edgestack-QAM interface, and what chip integration needs is in Edgestack-QAM
integration notes.

The clock follows from the sensor. At 61,035 frames/s of 524,288 pixels the
sensor gives 32.0 Gpixel/s. Every frame is streamed twice and the tiles are
split over two engines, so each engine takes 32.0 Gpixel/s, which is one
32-pixel beat per cycle at 1.0 GHz. The input must accept a beat on every cycle
of the sustained workload, and a block of 15 frames (1,920 beats) arrives in
1,920 cycles. The sizes below are derived from that rate.

The plan was written before synthesis. Where a run has since measured a
figure, the plan gives it with the run record or commit that made it, and every
other figure stays an estimate. Figures marked routed come from the routed
layouts of commit 4e80363 (the clean-checkout sign-off run of release 1.0) with
sign-off's extracted parasitics. Both levels route clean there, and the design is
open only on the tile's mutant score.

Levels and units
----------------

=====  ============  ==================================  ========================  =============
Level  Module        Copies                              Cells after synthesis     Signal layers
=====  ============  ==================================  ========================  =============
top    ``qam_top``   1                                   about 35,000 own,         M1 to M7
                                                         16 SRAMs
tile   ``qam_tile``  8, ``u_tile_0`` to ``u_tile_7``     20,422 each               M1 to M6
=====  ============  ==================================  ========================  =============

M8 and M9 carry power only. The tile is hardened once and placed eight times.
Its parameter ``CANDIDATES`` (the candidate positions evaluated per cycle, 2 to
8) was set by the first synthesis of the tile (run record Tile size and
CANDIDATES). At 2, 4, 6 and 8 the tile came to 17,345, 21,195, 24,833 and 28,649
instances, so it stays at 4, the value nearest the planned 21,000. The project's
synthesis script, which keeps registers and applies its don't-use list, gives
20,422 instances at 4.

The top's own logic came to about 35,000 cells in synthesis with the tiles as
black boxes (commit 57d8fb8, run record Top RTL, first timing round), against
the 16,000 planned. Most of it is the band's 256-bit multiplexing around the 16
SRAMs and the two shifters that cut rows to a window. With the hierarchy kept,
``window_fetch`` has about 10,700 cells and ``block_summer`` about 8,300. We
take the measured figure as the top's size. The sizing parameter is set, and
no logic is added or removed to move either level towards its planned count.
With these figures the design has about 198,000 instances after synthesis,
against the specification's 184,000 placed, before the clock tree and repair
buffers are added.

Cells added by the layout
~~~~~~~~~~~~~~~~~~~~~~~~~

The layout adds buffers to the synthesized netlist. ``make cell_kinds``
(``scripts/cell_kinds.py``) counts the cells of each routed DEF by the names
that the layout's steps give them, with taps, fillers and decaps left out and
the 24 macros counted. The a6acd84 column is the run of ``make cell_kinds`` on the
layouts of release 1.1, rebuilt from commit a6acd84, the ECO column that of the
ECO's top on them, and the last two columns those of the release 1.3 run (commit
6c1d77b) and the release 1.4 run (commit bc24459). The top came
to 87,901 cells on the layouts of commit b9b8461 (87,877 placed cells in
sign-off) and to 53,649 on those of commit 4e80363, the layouts of release 1.0
(run record Sign-off after leakage recovery; the reasons are in run record
Leakage and repair buffers).

===============================  ========  =============  =============  =============  =============  =============
Kind                             b9b8461   4e80363        a6acd84        ECO            release 1.3    release 1.4
                                           (release 1.0)  (release 1.1)  (release 1.2)
===============================  ========  =============  =============  =============  =============  =============
synthesis, scan flops swapped    36,831    36,036         37,187         37,146         38,304         37,255
SRAMs and tiles                  24        24             24             24             24             24
design repair                    29,324    977            713            717            3,246          3,225
timing repair                    12,422    10,739         14,172         14,168         6,854          6,206
hold buffers                     8,343     5,260          5,542          5,542          3,580          3,244
clock tree                       404       353            345            345            352            394
port buffers and rebuilt cells   553       260            691            689            1,242          838
ECO copies                       --        --             --             111            --             --
total                            87,901    53,649         58,674         58,742         53,602         51,186
===============================  ========  =============  =============  =============  =============  =============

The kinds come from these steps:

- Synthesis and the scan swap give the first row.
- Design repair is the repair of slew, load and wire length after placement and
  at global routing, with a shift-mode pass on the scan enable's tree from
  4e80363 on, and after each hold repair from release 1.3 on.
- Timing repair comes from setup repair after the clock tree and at global
  routing, and up to release 1.2 also from the repair passes of timing-driven
  placement, which put 11,225 of release 1.2's 14,168 into the top.
- Hold buffers are added by hold repair, after the clock tree and at global
  routing up to release 1.2, and at global routing alone from release 1.3 on.
- The clock tree holds the top's H-tree, register tree and SRAM clock buffers.
- The ECO copies are the new cones of the 40 registers that the window fetch's
  change feeds (run record ECO of the window fetch).

Every hold buffer and the top's repair buffers of release 1.2 were traced to the
paths and nets that they serve (run record Hold and repair buffers). The hold
buffers went mostly to scan hops between clock branches and to a 10 ps hold
margin that sign-off does not ask for (tile), and to SRAM inputs and other ends
repaired on placement parasitics before routing set the skew (top). Most of the
top's timing repair came from the placement's repair passes, on cells far from
their final places. Release 1.3 stitches the chains inside each clock branch,
repairs hold once at global routing with smaller margins, clocks the
accumulator and frame buffer SRAMs one tree level early, and keeps the
placement's repair passes out of the netlist.

At b9b8461 almost all of the design repair came from one step. At global
routing the layout tool's repair also cured nets into and over the tiles and
SRAMs against crosstalk, 31,703 buffers on 23,736 nets, which no limit asks for
and which sign-off does not time. With those cures off, global routing's repair
adds a few hundred buffers. The timing repair left is on the band buses
between the SRAMs and the tiles, which cross up to 236 um in one cycle, with
about twice the repeaters that a planned spacing needs.

Release 1.1 has 5,025 more top cells than release 1.0. Synthesis gives 1,151
more, timing repair 3,433, hold repair 282 and the port buffers and rebuilt
cells 431, while design repair adds 264 fewer and the clock tree 8 fewer.
Between the two the top's RTL changed for the power rework (design review,
DR-15), and its flow keeps 30 ps of setup slack in the threshold recovery and
repairs violating nets for up to four rounds after routing (run record Release
1.1). The ECO of release 1.2 kept every cell of release 1.1 in place but 47,
which it removed, and added 111 copies and 4 buffers of its own repair.

The tile has 20,391 cells from synthesis and the scan swap in the release 1.3
run (20,299 in releases 1.0 to 1.2, whose repairs took more of them out) and
1,921 added (hold 459, design repair 552, timing repair 143, port buffers and
rebuilt cells 433, clock tree 334), 22,312 in all, against 3,958 added and
24,257 in all in releases 1.0 to 1.2 (hold 2,081, timing repair 1,056, port
buffers and rebuilt cells 467, clock tree 354) and
6,096 added on b9b8461. The b9b8461 column comes from a count by instance name
on that run's databases (run record Leakage and repair buffers) made before the
script was written.

=====  =====================  ========================================================================
Level  Unit                   Job
=====  =====================  ========================================================================
top    ``frame_rx``           input register, row assembly, frame, block and pass counters, ``tready``, burst settings, abort
top    ``block_summer``       L0 read-modify-write, L1 and L2 build, reference block
top    ``pyramid_banks``      six pyramid SRAMs and their arbitration
top    ``window_fetch``       tile requests, row addresses, cut to window or patch, bus registers
top    ``align_sequencer``    block start, ``cmd_start`` and ``tile_en``, completion, align time
top    ``vector_unit``        vector store, per-frame interpolation
top    ``frame_buffer``       four two-port register files
top    ``warp_accumulate``    shift and add, accumulator read-modify-write
top    ``accumulator_banks``  six accumulator SRAMs as buffers X and Y
top    ``merge_readout``      output beats, skid register, output port
top    ``ring_node``          ring protocol and registers on ``ring_clk``
top    ``config_cdc``         configuration and status crossings between ``ring_clk`` and ``clk``
tile   ``tile_ctrl``          patch and level sequencing, requests, hand-off count
tile   ``window_store``       the level's window, 22 x 22 pixels at most
tile   ``patch_store``        the level's patch, 16 x 16 pixels at most
tile   ``window_shifter``     for each candidate, the 16 window pixels facing this cycle's patch pixels
tile   ``sad_array``          ``CANDIDATES`` lanes of 16 absolute differences, adder trees, accumulators
tile   ``best_select``        running minimum with the tie rule, level vector
=====  =====================  ========================================================================

SRAMs, clock gates, the test clock mux, synchronizers and reset synchronizers
sit behind wrappers (``sram_64x256``, ``regfile_128x64``, ``clock_gate``,
``clock_mux``, ``sync_cell``, ``reset_sync``).

Align pass
----------

``frame_rx`` registers each beat, builds 64-pixel rows from two beats and counts
frames, blocks and passes. At the first beat of every align pass it samples the
committed burst length and search radii and hands them on with the burst, so
alignment, warp and readout of a burst all use that burst's own settings.

``block_summer`` adds each row into the L0 sums of the current pyramid buffer by
read-modify-write. The first frame of a block writes without reading. After the
15th frame it builds L1 and L2 from L0 in about 100 cycles. Block 0 of a burst
goes to the reference pyramid. Block n >= 1 goes to buffer A for odd n and B for
even n. The tiles align block n while the summer fills block n+1.

Each of the six pyramid banks holds one row parity of every level. Row y of a
level lies in bank y mod 2, at the level's base word plus y div 2.

=========  ==========================================================
Words      Contents
=========  ==========================================================
0 to 31    L0 rows, 256 bits
32 to 47   L1 rows, 192 of 256 bits
48 to 55   L2 row y in bits 127:0 and L2 row y + 2 in bits 255:128
56 to 63   vector store
=========  ==========================================================

Each L2 word also holds the L2 row two below its own, so that a patch's four L2
rows come from one read of each bank. The last L2 word of each bank has zeros
in bits 255:128.

The vector store thus has 48 words over the six banks, one per block, which is
why a burst holds at most 48 blocks (720 frames). Block n >= 1 keeps its 16
vectors in bank n mod 6, word 56 + n div 6. Block 0 has zero vectors and is not
stored. Each bank serves the summer first, then the window fetch, then the
vector store. The fetch's grant is refused whenever the summer holds any bank
that the fetch may read, which keeps the grant off the arbitration path (run
record Top RTL, first timing round). In normal traffic the summer and the fetch
never share a buffer, so the grant is not refused.

``align_sequencer`` starts all eight tiles on a block once its pyramid is
complete and the tiles are idle, and holds each tile's ``tile_en`` high from the
start until that tile's last final vector is out. ``window_fetch`` serves the
tiles' requests round robin, computes row addresses from the vector and patch
origin, cuts each row down to the tile's window or patch and drives the buses.
Final vectors go to ``vector_unit``, which collects a block's 16 vectors into
one 256-bit word and marks the word valid.

Tile t aligns patches 2t and 2t+1, the left or right half of patch row t div 2.
In the tile, ``tile_ctrl`` runs both patches through L2, L1 and L0 and sends a
request for each window. ``window_store`` and ``patch_store`` hold the level's
window and patch, ``window_shifter`` presents each candidate's pixels,
``sad_array`` sums the absolute differences and ``best_select`` keeps the best
candidate by the rules of Edgestack-QAM interface, section Alignment.

Align schedule
~~~~~~~~~~~~~~

A candidate-cycle is 16 absolute differences for one candidate. That is one
16-pixel row at L0, two 8-pixel rows at L1 and the whole 4 x 4 patch at L2, so a
candidate takes 16, 4 and 1 candidate-cycles at L0, L1 and L2. L2 has 11 x 11
candidates and L1 and L0 have 7 x 7 each. With C candidates a cycle, one patch
takes this many SAD cycles::

    ceil(121 / C) + 4 ceil(49 / C) + 16 ceil(49 / C)

==  ============  ============  ==============  ============  ============
C   SAD cycles    SAD cycles    Cycle model     Tile bench    Top bench
    a patch       a tile        (estimate)      alone         (cycles)
                                                (cycles)
==  ============  ============  ==============  ============  ============
2   561           1,122         about 1,240     1,174         1,263
4   291           582           about 730       634           763
6   201           402           not modelled    454           not run
8   156           312           not modelled    364           579
==  ============  ============  ==============  ============  ============

The measured block alignments are those of the run record Tile size and
CANDIDATES. The tile bench serves the tile at the top's minimum latency without
contention. The top bench runs all eight tiles together, at C = 2 and 8 through
the parameter runs.

Because L2 windows do not depend on a vector, the L2 rows of both pyramids are
broadcast to all tiles in 16 cycles. L1 and L0 windows are served on request,
one window at a time on each of the two window buses (one for each bank of the
current pyramid), one row a cycle on each bus. A block takes 592 rows on the
window buses (16 L2 rows, 16 L1 windows of 14 rows and 16 L0 windows of 22 rows)
and 400 reference rows on the patch bus (16, 128 and 256 at L2, L1 and L0). The
cycle model above adds this bus contention to the SAD cycles, with all tiles
starting together.

The specification expects a block to align in about 650 cycles at four
candidates. The bench reports the worst block alignment as
``FIGURE align_cycles_max``, and our own bound holds it at or under 1,400
cycles. Two limits set that bound:

- Block n+2 cannot start filling block n's buffer until block n is aligned.
  Block n's pyramid is ready about 100 cycles after its last beat, and block n+2
  starts 1,920 cycles after that beat. Alignment therefore has about 1,820
  cycles.
- The last block of a burst is aligned during the merge pass. In a two-block
  burst the warp needs v(1) about 1,214 cycles into the pass (for frames 8 and
  9), and the frame buffer absorbs about 640 cycles of lag (section Merge pass).
  After the pyramid's 100 cycles, alignment has about 1,750 cycles.

The bound leaves about 350 cycles against the nearer limit. The sustained
workload measures 763 cycles at C = 4 (``align_cycles_max`` at commits 51f4d97
and 57d8fb8), about 990 cycles inside that limit but 17% above the
specification's figure, and it is listed as a miss. The tile alone
takes 634 cycles at the top's minimum latency, and the contention of eight tiles
on the window and patch buses adds the rest.

Level hand-off
~~~~~~~~~~~~~~

From a level's last SAD cycle to the first SAD cycle with the next window's
first row, the hand-off must take at most 9 cycles without contention. It runs
out through the tile port, into the top's pyramid SRAMs and back, and none of it
can be pipelined away.

=====  =====================================================================
Cycle  Stage
=====  =====================================================================
1      last candidate group summed into its accumulator
2      best-select, whose vector register is the ``req_*`` output flop
3      top request register and arbitration
4      row address from vector and patch origin, presented to the SRAM
5      SRAM read, cut to the window, bus register
6      tile input register (``win0_*`` and ``win1_*`` together)
7      first window-shifter stage, fed from the input register while the store is written
8      second window-shifter stage
9      first SAD with that row
=====  =====================================================================

L1's first candidate-cycle needs two rows, which come together on the two window
buses. A tile may prefetch its next level's patch rows while it computes. The
tile's RTL uses the spare cycle for a second shifter stage (commit 8ce32b7), so
the hand-off takes exactly 9 cycles without contention and none is left. The
sustained workload measures ``handoff_cycles_max`` 9, and the hand-off was 9
cycles at every value of ``CANDIDATES`` (run record Tile size and CANDIDATES).
The bus from the band centre to the tiles (cycle 6) must make its reach in one
cycle (section Bus reach and timing).

Merge pass
----------

``frame_buffer`` writes each 64-pixel row of the merge pass into one of four
two-port files. Frames take consecutive positions in the frame buffer across
bursts, and the frame at position p goes to file p mod 4 at word 64 ((p div 4)
mod 2) + y, so a file holds two frames. Frame f of a burst whose first frame
took position p0 is therefore in file (p0 + f) mod 4. None of this is seen at
the ports. ``vector_unit`` interpolates a vector for every frame and patch from
the vector-store words (Edgestack-QAM interface, section Interpolation).

``warp_accumulate`` takes frames in groups of four. A group starts once its four
frames are in the frame buffer. For output row y the warp reads, in four cycles,
source row y + dy of each patch column from the four frames' files, shifts each
by dx, adds the four frames' bits into the 64 counts of row y and writes the row
back. With one read-modify-write every four cycles a group takes 256 cycles, half
the 512 in which four frames arrive, so the accumulator is read and written half
as often as with pairs. The first group of a burst writes without reading. A
frame count that is not a multiple of four ends with a group whose missing
frames count as zero.

The eight frame slots hold the group in the warp, the frame being written and
three more. The warp waits until every vector-store word that it needs is
valid. In the workload run the input never stalls, merge pass included
(``input_stall_cycles`` 0). Groups of four were DR-8's fallback, taken when every pin's simulated
activity put the merge pass over its power limit (design review, DR-15). The
vector unit runs on a clock gate that is open while any of its registers can
change, and the warp's 768-bit sum register on a gate opened in the cycles
that load it.

``accumulator_banks`` holds buffers X and Y of three SRAMs each. Row y of a
buffer is word y of its three banks, 768 bits with pixel x in bits [12x+11:12x].
Bursts take X and Y in turn in output order, aborted bursts included.
``merge_readout`` reads a finished buffer and sends 16 beats a row, 1,024 beats
a tile, while the next tile's align pass runs. The input stalls only when a
merge pass would start in a buffer whose readout has not finished, or when the
warp lags by more than the frame buffer holds.

A framing error in either pass aborts the burst. ``frame_rx`` cancels the
alignment (``align_abort`` to the sequencer and ``vector_unit``, and a reset
pulse on each tile's ``rst_n`` register) or the warp (``merge_abort``), and the
merge side sends a zero tile in the burst's place, so the denoiser's tile count
stays correct. The rules are in Edgestack-QAM interface, section Framing errors
and abort.

Memories
--------

======================  ========================  =====  ===============  =====================================
Group                   Macro                     Count  Size (um)        Use
======================  ========================  =====  ===============  =====================================
current pyramid A, B    ``fakeram7_64x256``       4      33.25 x 46.8     banks 0 and 1 of each buffer
reference pyramid       ``fakeram7_64x256``       2      33.25 x 46.8     banks 0 and 1
accumulator X, Y        ``fakeram7_64x256``       6      33.25 x 46.8     bits 0 to 255, 256 to 511, 512 to 767 of a row
frame buffer            ``fakeregfile_128x64``    4      8.36 x 33.6      position p in file p mod 4, 1R1W
======================  ========================  =====  ===============  =====================================

The kit ships LEF and typical Liberty for both macros, no simulation model for
``fakeram7_64x256`` and a model with the wrong ports for ``fakeregfile_128x64``.
We write both models. Because their Liberty is typical only, every timing and
power figure that rests on it is an estimate, and timing derates these views by
a further 10%. The activity of each group is derived in section Power.

Clocking, reset and test
------------------------

================  ========================  ======  ===========================================
Clock             Period                    Modes   Domain
================  ========================  ======  ===========================================
``clk``           1.0 ns, 10.0 ns in shift  func,   datapath, tiles, SRAMs, and in test mode the ring flops
                                            shift
``ring_clk``      20.0 ns, asynchronous     func    ring node and configuration registers
================  ========================  ======  ===========================================

``clk`` enters at the middle of the south edge. A top-level H-tree runs north up
the centre channel to the band centre, then east and west to four taps, and each
tap drives the clock pins of a north and a south tile at the middle of their
port edges. Every branch has the same length and the same buffers (BUFx16f), so
the eight tile pins arrive within 1 ps of each other (``flow/top_clock_tree.tcl``).
The top's own registers hang on a separate root at the band centre, two buffers
later than the centre tap, so that they arrive with the tiles' flops. Below that
root and below each group clock gate the tree builder builds the top's tree with
a 40 ps skew bound. The SRAM clock pins are taken off before the tree, since the
tree builder would put them on a tree of their own, and each gets a buffer of its
own fed from the input net of the nearest leaf buffer of its register tree
that clocks registers (``flow/top_clock_attach.tcl``). A buffer that drives
only a clock gate is not such a leaf: it sits higher in the tree, and an SRAM
fed beside one in the third release 1.3 run was clocked 115 ps before the
earliest register. The buffer stands at the pin, or, for a pin more
than 40 um from that leaf, is a BUFx12 beside the leaf that drives the long wire,
so that the leaf's own feed does not carry it. That wire and the macro's clock
pin put an SRAM about 40 ps after the registers of its leaf, and the SRAM's 50
ps hold then adds to every input. On the first trial layout of release 1.3, timed on
sign-off's extraction with the 5% derate, every input of the accumulator SRAMs
kept at least 153 ps of setup slack at SS and every input of the frame buffer's
at least 94 ps, so their buffers may be fed one level higher, from the input of
the leaf's parent in the tree builder's tree, where a buffer of the tree builder
drives that net too (never past a clock gate or the register root's delay line,
and never from a clock gate's own output). One level is about 40 ps at SS. The
frame buffer's files therefore stay on the leaf level: the level above their
leaves is the output of their group clock gate, and on the layouts of the first
release 1.3 run their eight buffers there slowed that gate by 37 ps, and every
register behind it with it. An accumulator SRAM fed early goes back to the leaf
level when placement parasitics put its clock more than 20 ps
(``SRAM_EARLY_GUARD`` = -20) before the earliest of the top's own ``clk``
registers at SS, since skew counts over every flop and SRAM. The guard is
negative because those parasitics read the early SRAMs late: 56 and 73 ps
later than sign-off in the second release 1.3 run, whose +10 ps guard sent four
SRAMs back that the skew did not need moved. The pyramid SRAMs,
with 76 ps on their worst inputs there and 28 ps on release 1.2's path from
``win_pending_q`` to an address pin, stay on the leaf level (run record Hold and
repair buffers). Inside a tile the tree hangs below the root
gate at the clock pin, and its leaves drive their sink clusters with BUFx8:
sized by load, the tree builder had put BUFx12 on nearly every leaf of the
free-running branch, whose internal power made the tile's tree the largest
rise in its power against release 1.2 (run record Release 1.3, section Tile
power by cell class).

Flat timing over both levels (``make flat_timing``, on sign-off's parasitics of
both levels, layouts of commit 4e80363) measures from the ``clk`` pin to every flop and
SRAM clock pin:

=============================  ============  ===========  ===========
Group (functional mode)        SS (ps)       FF (ps)      Budget (ps)
=============================  ============  ===========  ===========
tile flops, all copies         424 to 458    262 to 293   --
top's own flops                414 to 454    252 to 275   --
SRAM clock pins                430 to 494    264 to 310   --
insertion, all sinks           494           310          590
skew, all sinks                80.3          57.7         100
=============================  ============  ===========  ===========

The shift mode adds the ring flops, which take ``clk`` through the test clock mux,
and gives the same insertion and skew at SS (494 and 80.3 ps). The SRAM pins are
the latest sinks; their buffers drive the 25 fF clock pin of the macro. Each
tile copy spans 19.0 ps at SS and 19.1 ps at FF.

On the layouts of the first release 1.3 run the SRAM clock pins spanned 390.6
to 506.0 ps at SS against flops from 407.6 to 494.2 ps, 115.5 ps of skew over
every sink (design review, DR-21). On those of the release 1.3 run (commit
6c1d77b) the skew was 93.4 ps at SS. On those of the release 1.4 run (commit
bc24459) the flops of both levels span 403.1 to 458.4 ps and the SRAM clock
pins 395.6 to 479.4 ps: 83.8 ps of skew at SS and 67.8 ps at FF, inside the
100 ps budget by 16.2 ps. The latest sink is the frame buffer's ``g_file[1]``
read clock and the earliest the accumulator SRAM ``g_buffer[1].g_bank[0]``
(run record Release 1.4).

Each tile's root clock gate (``clock_gate``) is the first cell after the tile's
clock pin, and ``tile_en`` opens it from a tile's start until its last vector is
out. A tile is therefore gated between blocks, when idle, and in the merge pass
once the burst's last block is aligned. Below the root gate the tile has a
second level of clock gates, one for each of the 22 window-store rows and one
for each of the 8 patch-store beats. The tile's clock tree must balance the
flops behind these 30 gates with the flops on the root gate's own output.

At the top four group gates exist: one for ``block_summer`` and
``pyramid_banks`` with the six pyramid SRAMs, one for ``window_fetch``, one for
``frame_buffer`` with its four files, and one for ``warp_accumulate``.
``frame_rx``, ``align_sequencer``, ``vector_unit``, ``accumulator_banks`` with
the six accumulator SRAMs, ``merge_readout`` and the ``clk`` side of
``config_cdc`` run ungated, and together with the spine they set the idle power.

Because ASAP7 scan flops have no asynchronous reset, ``rst_n`` and
``ring_rst_n`` are synchronized in their own domains and reset every flop
synchronously. The handshake flops take their reset one stage early, so that no
transfer completes into logic that is being reset. Every clock gate's enable
includes a reset-pending term, held until two cycles after the tile's ``rst_n``
register releases, so that every gated flop sees the reset. Each tile's
``rst_n`` comes from a top register, which also pulses on an abort. The edges
and the behaviour of each reset alone are in Edgestack-QAM interface, section
Reset.

Configuration crosses from ``ring_clk`` to ``clk`` by a synchronized handshake
on an explicit commit, and status crosses back the same way. The ``clk`` domain
takes new settings at the first beat of an align pass. Until ``ring_clk`` has run
with ``ring_rst_n`` low, the ring flops hold their power-up state, requests
included, so the ``clk`` side takes neither transfer while its own three-stage
synchronizer of ``ring_rst_n`` reads low.

Both levels have full scan with muxed-D flops, swapped in and stitched by our
own script, since the router has no scan commands. A tile has two chains and the
top has 16, each running through one tile chain and a share of the top's flops
(Edgestack-QAM integration notes, section Scan). The flops are grouped by the
clock gate or port that drives their clock pin and chained by nearest neighbour
inside each group on the first global placement, then shortened by 2-opt and
Or-opt moves (``flow/scan_order.py``), so that a hop between two flops sees the
skew of one branch and a short wire. Only the hops from one group to the
next cross branches (30 of 5,565 in a tile). The first release 1.3 run chained
each group in a snake over bands of rows, which drew a sparse group's wire across
the tile once per band: its scan hops' nets grew from 29.5 to 43.7 mm of
half-perimeter wire a tile against release 1.2 (``make scan_wire``), and
sign-off's power of each tile rose with them. Kept inside their branch, the
hops still cost a tile about 10 uW of switching power against chains laid
without regard to branch, which is the price of the hold buffers that the
crossing hops needed (run record Release 1.3). Each of the top's lockup latches
is put at its tile's scan output after the global placement
(``flow/scan_lockup_place.tcl``), since the path from the tile's last flop to
the latch has half a cycle, less the tiles' later clock, while the path on
from the latch has half a cycle plus that difference. In test mode the clock mux
gives the ring flops ``clk``, and every chain shifts on ``clk``. Clock gates
take ``scan_en`` on their test-enable pin.

Floorplan
---------

Tile
~~~~

Before synthesis we estimated the tile at about 3,000 um2 of cells (about 4,500
scan flops and 16,500 other cells) and planned a 75 um square. The floorplan now
sizes the tile from its synthesized netlist, with every flop counted at the area
of its scan twin, since the scan swap comes after the floorplan. At the first
floorplan (commit c1d1707) that area is 3,779 um2.

- At 58% utilization a square core has the side sqrt(3,779 / 0.58) = 80.72 um.
- Rounded up to whole rows, the core is 299 rows of 0.27 um, 80.73 um square.
- A 1.08 um margin on each side makes the tile outline 82.89 um square.

The outline is thus 82.89 um, not the 75 um planned. It sits at 58% at the
floorplan, and the clock tree and repair buffers come on top of that.

The tile has 444 signal pins, all on M5 along its port edge.

=============================================  =====
Pin group                                      Pins
=============================================  =====
``clk``, ``rst_n``, ``tile_en``                3
test and scan                                  6
``cfg_*``                                      10
``cmd_start``                                  1
``win0_*``, ``win1_*``                         268
``pat_*``                                      132
``req_*``                                      24
total                                          444
=============================================  =====

An 82.89 um edge has about 1,726 M5 tracks at the 48 nm pitch, and the pins
take about one track in four. ``clk`` sits at the middle of the edge beside the
root gate. The north-row tiles face the band with their south edge and the mirrored
south-row tiles with their north edge. The pin placer set each pin's slot along
the edge from the placement up to release 1.2. From release 1.3 on every pin of
both levels is placed at its position in the release 1.2 layout
(``flow/qam_tile/pins.tcl`` and ``flow/qam_top/pins.tcl``, written by
``scripts/pin_positions.py`` from the routed DEFs of release 1.2), so that the
top and the chip keep the pins that they were built on.

Top
~~~

Four tiles stand in a north row and four in a south row, with 12 um channels
between them (the specification's maximum), a 26 um logic column at each end of
a row, and a band between the rows for the SRAMs and the top's logic. The
south-row tiles are mirrored (MX) to turn every port edge towards the band. The
floorplan scripts derive the outline from the tile's and the SRAM's views:

- The width is 2 x 26 um + 4 x 82.89 um + 3 x 12 um = 419.56 um, rounded up to
  whole sites (419.58 um).
- The height is 2 x 82.89 um + 181.6 um = 347.38 um, rounded up to whole rows
  (347.49 um).
- The band's 181.6 um are two rows of upright 64x256 macros (2 x 46.8 um), a
  24 um port channel along each row of tiles and a 40 um middle channel.

With a 1.08 um margin on each side the outline is 421.74 x 349.65 um
(0.147 mm2), against the 360 x 310 um planned. Each macro row starts 50 um from
the west edge of the core and holds four facing pairs, three of 64x256 macros
and one of 128x64 files, 354.2 um with their pin channels and 6 um gaps. The
pin channels follow the pin load: 44 um for the pairs of buffers A and B, which
the summer and the fetch unit both reach, 16 um for the frame buffer files (210
pins each) and 30 um for the others. The band is therefore set by its height and
not by its width.

The first band (16 um port channels, a 20 um middle channel and 14 um pin
channels, 421.74 x 313.74 um) placed well but could not be routed. Global
routing found 3,391 nets to cross the west end of the band on 2,999 tracks, and
149% of the routable demand at the junction of the west pyramid pairs' pin
channel with the middle channel, where the summer writes and the fetch unit
reads four 256-bit SRAMs. The wider channels brought that spot to about 131%,
and pin channels sized by load routed clean (run record Top routing, band
channels).

The band follows the data flow from west to east:

- the frame input pins, ``frame_rx`` and ``block_summer`` at the west end,
- current-pyramid buffers A (north) and B (south) beside the summer, which
  reads them for the L1 and L2 build, and the reference pair further east, next
  to ``window_fetch`` in the middle, with the bus registers at the band centre,
- the frame-buffer files, ``vector_unit`` and ``warp_accumulate`` next,
- the six accumulator SRAMs, ``merge_readout`` and the output pins at the east
  end.

The first placement had the reference pair at the west end beside the summer,
and the summer's reads of buffers A and B crossed it (WNS -193.9 ps at SS with
ideal clocks). With A and B beside the summer the next placement gave -45.1 ps
(run record Top floorplan, pyramid SRAM order).

SRAMs stand upright (R0 or MY) in facing pairs, so that their M4 pin edges face
a logic channel with room for hold buffers on every input. The SRAMs' typical-
only view asks for 50 ps of hold on every input at every corner.

=======  ======================================  ====
Edge     Ports                                   Pins
=======  ======================================  ====
west     ``s_axis_frame_*``                      37
east     ``m_axis_merge_*``                      52
south    clocks, resets, ring, test              94
=======  ======================================  ====

On every other M5 track the south pins take 9 um and fit the 12 um centre
channel at the middle of the south edge. The west and east pins stand at the
band's height beside their port registers.

Bus reach and timing
~~~~~~~~~~~~~~~~~~~~

The bus registers sit at the band centre. At the planned outline they were
68 um from the port edges of both rows and 168 um along the band from the far
end of an outer tile's port edge, so the bus reached about 236 um. At the
placed outline these become 72.8 um and about 184 um, a reach of about 257 um.
The budgets below and the tile's port budgets were set from 236 um, and the bus
has not yet been timed with a clock tree. With no spare register, each cycle of
the SRAM-to-tile path must close on its own.

==============================================  ==============
Cycle 5, SRAM to bus register, at SS            Budget (ps)
==============================================  ==============
clock period                                    1,000
SRAM clock to output, derated                   251
wire from the SRAM pins to the cut logic        40
flop setup                                      20
setup uncertainty                               30
skew between SRAM clock pin and bus register    60
left for the cut to the window or patch         about 600
==============================================  ==============

==============================================  ==============
Cycle 6, bus register to tile input, at SS      Budget (ps)
==============================================  ==============
clock to output of the bus register             60
236 um of buffered wire on M5 and M6            130
tile pin to its input register                  20
flop setup                                      20
setup uncertainty                               30
skew (planned flat figure)                      70
total, against 1,000                            330
==============================================  ==============

The SRAM's typical 218 ps takes the 5% derate and the further 10% for a
typical-only view. The wire and cell figures are estimates from the kit's layer
resistance and buffer tables.

The tile's constraints give every band port 600 ps of input and output delay
in functional mode, counted from the mean clock arrival at the port registers.
From cycle 6, the top's share (clock to output, 236 um of wire and 70 ps of
skew) is about 260 ps and the tile's share (pin to its register and setup)
about 40 ps, so 600 ps for the top leaves both sides a similar margin. The
first and last flops of each scan chain are functional flops, so ``scan_in``
and ``scan_out`` take the same 600 ps.

Power grid and IR drop
----------------------

The specification allows 3% static drop per rail at 1.25 times full-load power.
Static drop is proportional to current, so at the full-load workload the limit
is 3% / 1.25 = 2.4%. The drops of the two levels add. We give the tile 0.6% and
the top 1.8% (3.8 mV and 11.3 mV at 0.63 V), because the top carries the whole
block's current from the bumps through the M9, M8 and M7 straps and their vias,
while a tile carries only its own current over half its width to its M6 pins.

- The tile has M1 and M2 rails, M5 and M6 straps and its supply pins on M6.
- The top has M1 and M2 rails and M5 and M6 straps in its own areas, M7 straps
  over the whole die joining the tiles' M6 pins, and an M8 and M9 mesh aligned
  to the bumps. The mesh straps are 2 um wide, the layers' widest, with a pair
  under every bump row and column and a second pair halfway between, because
  M8 and M9 carried most of the top's drop with 1.6 um straps every 50 um.

At full load the eight tiles draw 46.9 mW at SS (estimate, run record First
power estimate from the placed netlists), 5.9 mW a tile on average and about 14
mW while a tile aligns. The average is 9.3 mA at 0.63 V and about 0.85 W/mm2
over the 82.89 um square, against about 0.48 W/mm2 for the whole block's 63.5 mW
over the first 421.74 x 313.74 um outline. Because all eight tiles switch
together under the bumps in the align pass, the drop must be judged at the
full-load workload's power. Both sign-off configurations therefore take power
and drop over the workload run's full-load window, and the top counts each tile
at its own sign-off's full-load power. Until commit 09280a3 they averaged the
whole run, which put each tile at 1.155 mW in place of 3.3 mW at TT. The
figures, the grid and the bump plan are in
Edgestack-QAM power and IR drop, and the bump grid and the current per bump in
Edgestack-QAM integration notes, section Supply and bumps.

Power
-----

The specification counts each 64x256 SRAM as 3.0 mW and each 128x64 file as
1.5 mW at one access per cycle, scaled by its enable activity. For the two-port
files we count the enables of both ports. The SRAM figures are therefore the
same at every corner.

======================================  ======  =============  =============  =========  =========
SRAM group                              Macros  Accesses a     Accesses a     Full load  Merge
                                                cycle, align   cycle, merge   (mW)       only (mW)
======================================  ======  =============  =============  =========  =========
current buffer being filled             2       0.52 each      0              3.1
current buffer being aligned            2       0.15 each      0              0.9
reference pyramid                       2       0.10 each      0              0.6
accumulator buffer in the warp          3       0              0.50 each                 4.5
frame-buffer files                      4       0              0.625 each                3.75
total                                                                         4.7        8.25
======================================  ======  =============  =============  =========  =========

- The summer makes 14 x 64 read-modify-writes and 64 plain writes a block, plus
  about 144 accesses for the L1 and L2 build, which is 2,000 accesses in 1,920
  cycles over two macros.
- The fetch reads 592 window rows and 400 reference rows a block.
- The warp reads and writes each accumulator bank once every four cycles.
- Every four frames (512 cycles) a file takes 64 writes and 256 reads, since
  each row is read once for each patch column.
- The previous tile's readout and the vector store add under 0.1 mW and are left
  out.

The simulated enable activities of the sustained workload confirm the table.
In the merge pass each accumulator bank runs at 0.50 and each frame-buffer file
at 0.62 to 0.63, which gives 8.33 mW. In full load the current-pyramid banks
run at 0.35 and the reference banks at 0.11.

The logic's power comes from the placed netlists of both levels, with the
activity of the testbench's sustained workload simulated on the RTL, ideal
clocks and parasitics estimated from placement (run record First power estimate
from the placed netlists). Every figure is an estimate.

=============================  ===========  ===========  ===========  ===========  ===========
Workload (estimate)            SS (mW)      SS ratio     TT (mW)      TT ratio     Limit at SS
=============================  ===========  ===========  ===========  ===========  ===========
full load                      63.54                     71.06
merge only, frames in pairs    19.86        31.3%        17.05        24.0%        40%
idle                           7.00         11.0%        3.11         4.4%         15%
=============================  ===========  ===========  ===========  ===========  ===========

The hand estimate before synthesis gave 35.0, 14.3 and 4.4 mW at SS, with
ratios of 40.8% and 12.5%. The ratios improve because the tiles draw far more
than the 3.0 mW a tile that it assumed, while the merge pass's SRAM figure is
as predicted.

- The ratios are judged at SS 0.63 V 100 C, the targets' corner, and reported at
  TT. Leakage is 70% of idle power at SS.
- The merge pass leaves 8.7 points at SS, more than the 3 points at which the
  warp would take four frames per read-modify-write (Edgestack-QAM design
  review, DR-8). The warp therefore keeps two frames per read-modify-write.
- Full load is counted from block 2 of the workload, the first block that
  arrives while the tiles align the one before, as the testbench has done
  since commit 51f4d97. Counted from block 1, the merge pass came to 37.2%.
- The clock tree is missing. It can add up to 5.8 mW at SS to the merge pass
  before the margin falls under 3 points, and up to 3.0 mW to idle before the
  idle limit is reached.
- SLVT is 5.2% of the tile's cells and 7.4% of the top's in these netlists. We
  keep it at or under 10% of instances at each level and use it only on paths
  that need it. LVT is the default Vt for flops and clock buffers.
- No unit is left clocking to raise full load.

The figures of the routed layouts, with the clock trees, sign-off's extracted
parasitics and every pin's activity from a gate-level simulation, and the
workloads behind them are in Edgestack-QAM power and IR drop. The estimates
above propagated activity from the flops and gave a tile about twice its
simulated power at full load, which flattered both ratios. Simulated pin by pin,
the layouts of 4e80363 came to 44.4% for the merge pass and 10.9% for idle at
SS, over the merge limit (design review, DR-15). The warp therefore takes four
frames per read-modify-write, and the vector unit and the warp's sum register
each have a clock gate of their own. The merge pass then comes to 35.4% and
idle to 8.1% of full load at SS (run record Release 1.1).

Threshold recovery after routing trades setup slack for leakage. The tiles hold
most of the leakage, 1.24 of the 2.86 mW of idle at SS in release 1.2. Up to
release 1.2 the tile's recovery spent slack down to 20 ps on the flow's
extraction, which read the tile about 6 ps worse than sign-off. From release
1.3 on it times on sign-off's extraction and keeps 31 ps, so that the tile
keeps release 1.2's +30.0 ps in sign-off. The top's own leakage is 0.15 mW, and
a margin of 30 ps there cost no measurable power (35.40 against 35.39 mW at
full load), so the top keeps 30 ps. The ratios above are those of the release
named with them, and release 1.3's are in its run record.

Timing budgets
--------------

Setup is closed at SS with 30 ps uncertainty and a 5% derate on every path, and
hold at FF and SS with 8 ps.

The flow reads the top's worst setup path, the window bus from
``u_window_fetch.win0_data[20]`` into ``u_tile_3``, at +45.0 ps and sign-off at
+16.5 ps, a difference of 28.5 ps (earlier notes gave about 18 ps, which compared
the flow's worst path, in the warp, with sign-off's). Derates, uncertainty, the
tile's timing view and the clock model are the same on both sides, and the two
timers agree to 0.7 ps on the same parasitics. The whole difference is in the
extraction. Sign-off's keeps each straight piece of wire as one resistor and
puts its coupling capacitance on one end node, where the flow's splits every
wire into resistors of at most 50 ohm and spreads the capacitance along them.
Long single-layer runs such as this bus and the clock trunk are therefore 20 to
35% slower in sign-off, while most other paths read better there (a median of
14 ps over 2,813 endpoints; run record Window bus slack, flow against sign-off).

Every step after detailed routing that spends or repairs slack therefore times
on sign-off's own extraction of the routed layout. Once the detailed route
(``5_2_route``) is written as DEF, make runs sign-off's parasitics check on it
(``signoff run ... --only parasitics -D layout=...``), and the threshold
recovery reads its SPEF for each corner. The recovery swaps cells for their
twins of the same footprint and the fill adds no wire, so the final layout has
the wires of that extraction, and the tile's Liberty views for the top and the
hand-off SPEF views are written on sign-off's extraction too. The flow's last
timing, in each mode at SS and FF, is the recovery step's report on those
parasitics, with each mode's constraints read as sign-off reads them (run
record Flow and sign-off slack by mode and corner). No step of the flow after
detailed routing repairs timing, and the flow's own extraction, which its final
report still writes, is read by no step. The ECO stage is the exception. It
reads sign-off's extraction of its base for the slack before its edits, but
repairs the nets that it creates or taps on placement estimates before it routes
them, as the wires do not exist yet, and its result is judged on sign-off's
extraction of the changed layout (``make eco_slack``).

Hold is repaired only at global routing (``flow/grt_repair.tcl``), with the
kit's hold cells, once under the functional constraints and at the top once
more under the shift constraints. The hold cells that setup repair added for its
own moves after the clock tree come out first, and the top's port buffers keep
their cells. After each hold repair, slew and load are repaired with the hold
cells held, so that a buffer goes behind a weak hold cell. Setup is then
repaired once more under the functional constraints, since hold repair takes
setup slack from paths that share a net with an end that needs hold, and that
repair mends the hold of the ends that its own moves touch. Hold repair keeps
5 ps in hand at both levels for the routed wires, against the 0 ps beyond the
8 ps uncertainty that sign-off asks. In the trial layouts the routed wires
moved the tile's hold by -2 to -3 ps and the top's by -4 to +5 ps (run record
Hold and repair buffers). The threshold recovery keeps 31 ps of
setup slack at the tile and 30 ps at the top, above release 1.2's sign-off
figures of +30.0 and +16.4 ps. Every port is registered at its pin. Port budgets
count from the mean clock arrival at the port registers, which is an assumption
about the DMA and the denoiser that chip integration must keep (Edgestack-QAM
integration notes, section Port timing).

=================================  =====  ===========  ===========  ===============================
Ports                              Mode   Input        Output       Source
=================================  =====  ===========  ===========  ===============================
``s_axis_frame_*``                 func   400 ps       400 ps       specification
``m_axis_merge_*``                 func   500 ps       500 ps       specification
``ring_in_*`` inputs               func   9 ns                      specification
``ring_out_*`` outputs             func                9 ns         specification
``ring_in_ready``                  func                9 ns         top sign-off configuration
``ring_out_ready``                 func   9 ns                      top sign-off configuration
``scan_in``, ``scan_out`` (top)    func   400 ps       400 ps       top constraints
``rst_n``, ``ring_rst_n``          both   1 ns max                  top constraints
every tile band port               func   600 ps       600 ps       tile constraints
every data port, both levels       shift  4 ns         4 ns         constraints of each level
=================================  =====  ===========  ===========  ===============================

Each stream interface takes its budget in both directions, because its
``tready`` runs against the data. The two ready ports of the ring run against
their hop's data in the same way. Their 9 ns is the specification's ring budget
("Ring ports 9 ns" among its targets), applied to both directions of the hop,
while the locked limits carry it only for the inputs on ``ring_in_*`` and the
outputs on ``ring_out_*``. The first and last flops of each scan chain are
functional flops, so the top's scan ports take the frame input's 400 ps in
functional mode. In shift mode the tester drives and reads every data port on
``clk`` at 100 MHz, with 4 ns each way. The resets are asynchronous and enter
only the first stage of their synchronizers, so each is bounded to one ``clk``
period from the pin and has no hold check. The tile's 600 ps is derived in
section Bus reach and timing.

The only logic between a port and its flops is a handshake input driving the
load enables of its interface's port and skid registers. For
``m_axis_merge_tready`` that leaves about 420 ps, after the 500 ps input delay
and the uncertainty, for the buffer tree and the mux.

The crossings between ``ring_clk`` and ``clk`` are synchronized handshakes, each
bounded by a maximum delay with a written reason, and no clock pair is cut as a
whole.

Port paths
~~~~~~~~~~

The flat timing script (``make flat_timing``) lists the worst path of each
port group with its budget and slack, setup at SS and hold at SS and FF, in both
modes. It fails when a group's pattern matches no port, when a port of a group
has no timed path, when a port belongs to no group, or when a slack is negative.
On the layouts of commit 4e80363, with sign-off's netlists and parasitics of
the clean-checkout sign-off run of release 1.0, every group is met. Slacks are
in ps. In shift
mode every budget is 4 ns apart from the resets', and every hold check has a
minimum delay of 0 ps.

===============  =====  ======  ========  =======  =======  ========  =======  =======
Port group       Ports  Budget  Func      Func     Func     Shift     Shift    Shift
                        func    setup SS  hold SS  hold FF  setup SS  hold SS  hold FF
===============  =====  ======  ========  =======  =======  ========  =======  =======
frame input      36     400 ps  42.6      123.0    73.2     5,441.7   122.3    72.8
frame ready      1      400 ps  141.8     260.0    143.5    5,541.0   259.1    143.0
merged output    51     500 ps  128.1     108.4    41.8     5,627.4   107.5    41.3
merged ready     1      500 ps  14.0      142.0    68.8     5,513.1   141.3    68.4
ring input       27     9 ns    10,363.8  138.3    61.2     5,349.5   79.4     22.1
ring output      27     9 ns    10,639.3  150.9    71.2     5,578.5   134.8    62.2
ring in ready    1      9 ns    10,688.3  209.4    94.1     5,627.5   193.4    85.2
ring out ready   1      9 ns    10,281.2  173.3    81.1     5,267.0   114.4    42.0
scan input       16     400 ps  17.4      157.8    62.4     5,416.6   157.1    62.0
scan output      16     400 ps  36.0      135.7    55.6     5,435.3   134.8    55.1
scan enable      1      held                                3,794.7   102.3    35.0
resets           2      1 ns    675.7                       675.7
===============  =====  ======  ========  =======  =======  ========  =======  =======

The closest are the handshake input ``m_axis_merge_tready`` into the load
enable of the output register (+14.0 ps), ``scan_in[1]`` into the first flop of
a tile chain (+17.4 ps) and ``s_axis_frame_tvalid`` into the enable of the
input register (+42.6 ps), and the hold of ``m_axis_merge_tvalid`` at FF
(+41.8 ps). The threshold recovery after routing of release 1.0 spent setup
slack down to its 20 ps margin in the flow, which is why the setup figures fell
from the layouts of b9b8461 (+36.5 ps on ``m_axis_merge_tready`` there). ``test_mode`` in both modes and ``scan_en`` in functional mode
are held by case analysis and have no path. The clock arrivals from which the
budgets count are given in Edgestack-QAM integration notes, section Clocks.

Verification
------------

A reference model and a self-checking top-level testbench are written from
Edgestack-QAM interface by someone other than the RTL's author. The tile is
tested where it stands, by the top's bench, and a second bench of the tile alone
checks every vector against the model outside sign-off. Every output beat is
compared with the model, and protocol assertions run on both stream ports and
on the ring in every run. All twelve runs of the top bench pass at commit
51f4d97, on the RTL before the timing fixes, and at commit 57d8fb8.

=======================  ====================================================================
Run (``+test=``)         What it does
=======================  ====================================================================
``workload``             sustained full load, a six-block burst at radii 5, 3 and 3 with motion, ``tvalid`` every cycle, then its merge pass. Gives the activity for power and prints the figures below
``merge_only``           merge passes with the tiles idle, activity for the merge ratio
``idle``                 clock running with no frames, activity for the idle ratio
``backpressure``         random single-cycle drops of ``m_axis_merge_tready``
``bursts``               bursts of 1, 2, 3 and 48 blocks back to back
``edge``                 two-block bursts with the widest vectors (``vector_max`` at least 24)
``malformed``            short frame and misplaced ``tuser`` in each pass
``reset_l0``             ``rst_n`` alone during L0 search of either patch
``reset_random``         ``rst_n`` alone at random phases, once with both handshakes high
``ring_reset``           ``ring_rst_n`` alone in mid-traffic and during a ring access, and ``rst_n`` alone with committed settings
``ring``                 register access, refused values, commit, W1C
``random``               random traffic and settings (``+seed=5``)
=======================  ====================================================================

==========================  ===========  =====================================
Workload figure             Measured     Limit
==========================  ===========  =====================================
``input_stall_cycles``      0            0
``align_cycles_max``        763          at most 1,400
``handoff_cycles_max``      9            at most 9
==========================  ===========  =====================================

These runs also stand outside sign-off:

- The five runs of the tile bench (``random``, ``widest``, ``ties``,
  ``contention`` and ``reset``) pass at commit 57d8fb8, as commit 4d2d08e
  records.
- The parameter runs build a copy of the RTL at C = 2, 4 and 8 outside the
  source tree and run the ``workload`` and ``edge`` runs of the top bench on
  each. All pass, with 1,263, 763 and 579 align cycles.
- The four-state reset run of the top and its eight tiles passes at commit
  57d8fb8 and failed before it on the tile bus registers of the window fetch
  (run record Top RTL, first timing round).

The layout check holds each placed level and the flow's settings to the
floorplan and scan targets in CI, and each routed level in ``make signoff``. It
traces the scan enable and the chains through the buffers and inverters that
the layout adds, and at the top through the tiles' scan ports, and seven edits
of the placed top show that it fails (run record Layout check of buffered scan
nets). Our own scripts for the scan
shift through every chain, flat timing across both levels with the port paths,
insertion delay and skew, the power ratios, IR drop at 1.25 times full load and
the views check all passed on the layouts of commit 4e80363 in the
clean-checkout sign-off run of release 1.0 (run record Sign-off after leakage
recovery).
The findings of the design review and the run that covers each are listed in
Edgestack-QAM design review.

Risks
-----

- The hand-off loop and the bus have no spare cycle. The bus registers must sit
  at the band centre, and the farthest tile sets the wire budget, which grew
  with the placed outline.
- The window shifter feeds every candidate from the whole window and is the
  densest logic in a tile. It is pipelined in the first RTL, before the cell
  count is trusted.
- The merge-pass margin of 8.7 points at SS must survive the clock tree, and the
  idle ratio depends on keeping SLVT low.
- All eight tiles switch together under the bumps in the align pass.
- The 590 ps insertion budget is shared by the top's spine, the root gate and
  the tile's tree, which must also balance the tile's 30 second-level gates.

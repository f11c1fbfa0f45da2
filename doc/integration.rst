Edgestack-QAM integration notes
===============================

The engine is delivered as one hard block, ``qam_top``, with eight hardened
``qam_tile`` copies inside. The chip carries two engines, and each takes half of
the sensor's 64 x 64-pixel tiles. The frame input faces the DMA on the west
edge, the merged output faces the route to the denoiser on the east edge, and
clocks, resets, the register ring and the test ports are on the south edge. The
routed outline is 421.74 x 349.65 um, with each tile 82.89 um square. The
block uses every metal layer up to M9, and M8 and M9 carry its power mesh under
the bumps, so the chip routes no signal across it. The design, its outline and
its budgets are in Edgestack-QAM design plan, the ports and registers in
Edgestack-QAM interface, and the power figures with their workloads in
Edgestack-QAM power and IR drop. The hand-off views and the targets that build
them are listed in section Views.

Views
-----

``make views`` writes the hand-off views of both levels from their routed
databases into ``build/views/qam_tile`` and ``build/views/qam_top``, each with a
``SHA256SUMS`` file. The figures in this section come from the layouts of
release 1.1, rebuilt from commit a6acd84, unless they name another commit.
``make signoff`` builds the views after the sign-off runs and checks them with
its own checks.

===========================  ====================================================  ======================
File                         Contents                                              Corner or mode
===========================  ====================================================  ======================
``LEVEL.gds``                layout, the top's with the routed tile merged in
``LEVEL.lef``                abstract with signal pins, supply pins and
                             obstructions
``LEVEL_ss.lib``             timing model of the functional mode                   SS, 0.63 V, 100 C
``LEVEL_tt.lib``                                                                   TT, 0.70 V, 25 C
``LEVEL_ff.lib``                                                                   FF, 0.77 V, 0 C
``LEVEL_shift_ss.lib``       timing model of the scan shift mode                   SS, 0.63 V, 100 C
``LEVEL_shift_tt.lib``                                                             TT, 0.70 V, 25 C
``LEVEL_shift_ff.lib``                                                             FF, 0.77 V, 0 C
``LEVEL.v``                  final netlist without supply pins, taps, fill and
                             decap cells left out
``LEVEL_pg.v``               final netlist with ``VDD`` and ``VSS`` on every
                             instance, taps, fill and decap cells included
``LEVEL_ss.spef`` and so on  parasitics extracted from the routed layout            SS, TT, FF
``LEVEL_func.sdc``           constraints as the views were timed                   ``func``
``LEVEL_shift.sdc``                                                                ``shift``
===========================  ====================================================  ======================

The SPEF views are the extraction that the level's whole sign-off run timed,
one file for each corner. The kit has one set of RC rules for every corner, so
the three files differ only in their date. The Liberty views of both modes are
written on the same parasitics. The flow's own extractor, which the views used
up to release 1.2, reads each level's worst slack up to 6.1 ps away from
sign-off's in setup and 3.0 ps in hold (run record Flow and sign-off slack by
mode and corner), so a view written on it would not agree with sign-off.

Each Liberty view is written in a session with that corner alone, because a
session with several corners gives every view the slow clock-to-output. The
functional views are written from the final constraints and the shift views from
``LEVEL_shift.sdc``, both with the ``set_driving_cell`` lines taken out, since
the timing model would count the clock port's driving cell into every arc. At
the smallest slew and load, the clock-to-output of the tile's ``req_valid`` reads
358, 250 and 188 ps at SS, TT and FF, and that of the top's
``m_axis_merge_tvalid`` 555, 404 and 318 ps, in the views of both modes.

Each mode must be timed with its own Liberty views:

=========  ===============================  ===================================================
Mode       Liberty views                    Constraints of the views
=========  ===============================  ===================================================
``func``   ``LEVEL_ss.lib`` and so on       ``clk`` at 1.0 GHz and ``ring_clk`` at 50 MHz,
                                            ``scan_en`` and ``test_mode`` held low
``shift``  ``LEVEL_shift_ss.lib`` and so    ``clk`` at 100 MHz, ``test_mode`` held high,
           on                               ``scan_en`` free, every data port at 4 ns
=========  ===============================  ===================================================

The functional views have no arcs on ``scan_en`` and ``test_mode``, so a chip
that times scan shift through the block needs the shift views, which carry the
setup and hold arcs of ``scan_en`` and the shift timing of the scan ports. In
the top's shift views ``ring_clk`` has no arcs, because ``test_mode`` hands the
ring flops ``clk`` through the test clock mux. The top's shift views are written
on the tile's shift views, so they include the paths from the top's ``scan_en``
tree into the tiles.

Note that the top's flow builds and repairs the top on the tile's functional
views, so its shift-mode hold repair does not see the paths into the tiles'
``scan_en``. The flat timing does, and on the layouts of 4e80363 found the worst
``scan_en`` hold on the top's own flops (102.3 ps at SS and 35.0 ps at FF).

The SDC views hold each port budget against a named reference register, the
one whose clock arrival lies nearest the mean, so they need no helper
procedures. They keep the neighbours' repeaters as driving cells and loads.

=============  ==================  ==================  ==========================  =====================
Level          Outline (um)        Signal pins         Supply pins                 Obstructions
=============  ==================  ==================  ==========================  =====================
``qam_tile``   82.89 x 82.89       444, on M5          ``VDD``, ``VSS`` on M6      M1 to M6, whole area
``qam_top``    421.74 x 349.65     183, on M4 and M5   ``VDD``, ``VSS`` on M9      M1 to M9, whole area
=============  ==================  ==================  ==========================  =====================

The tile's views are used inside the block only. Its pins sit on the port
edges as the design plan derives, and M7 stays free for the top's straps. The
top places the tile as R0 in the north row and MX in the south row. The
chip routes no signal across the block, and its supply comes from the bumps
on the M9 straps.

In the top's GDS the tile's standard cells and vias are laid over the top's
own cells of the same names, so each of these cells holds its shapes twice. The
shapes are the same at both levels. ``fakeram7_64x256`` and
``fakeregfile_128x64`` have no layout in the kit, so their cells are empty.

SRAM models
~~~~~~~~~~~

``fakeram7_64x256`` and ``fakeregfile_128x64`` have one typical Liberty, which
is used at every corner with a derate of 10% each way. Every figure that times a
path through an SRAM is therefore an estimate.

- The tile contains no SRAM, so none of its views rests on these models.
- No arc of the top's Liberty views passes an SRAM, because every data port is
  registered at its pin. Only the SRAMs' clock-pin loads enter its clock tree
  delays.
- The top's slack from its views, as in the check below, covers the SRAM paths
  and is an estimate, like the flat timing.

Views check
~~~~~~~~~~~

``make views_check`` reads the views back into the timer as a receiving team
would. It fails on a missing view, a Liberty view that does not read, a port
without arcs, a port that one view lacks, a loaded net without parasitics, a
tile whose inputs no path reaches, or a missing flat timing figure.

- Each Liberty view of both modes is read alone, then compared with the LEF and
  netlist views of its level, which are linked with the LEF views of the cells,
  the SRAMs and the tile, and with the tile's Liberty view of the same mode.
- The tile is timed from its own views at SS and FF.
- The top is timed from its netlist, SPEF and SDC views, with the tile by its
  LEF view and its Liberty view of the same mode, at SS and FF in both modes,
  and compared with the flat timing of both levels' netlists on sign-off's
  parasitics. The worst paths into the tiles' inputs are reported on their own.
- The top's GDS is compared with the tile's.

The top's shift runs read the tile's shift views. Before these existed they read
the tile's functional views, which time nothing at the tiles' ``scan_en``.

The figures below come from ``make signoff`` of release 1.4 (commit bc24459,
run record Release 1.4), whose views are written on sign-off's extraction.
Every view read without error, and all 18 checks and the GDS check passed. The
ports and arc sets are those of every release since 1.2, but for one more arc
set of the top's functional views in release 1.4. A port may go without arcs
only when the mode holds it, when no cell reads it, or when the mode's
constraints time nothing at it.

=============  =====  ============  ======  ========  ===================================================
Level          Mode   Corners       Ports   Arc sets  Ports without arcs
=============  =====  ============  ======  ========  ===================================================
``qam_tile``   func   SS, TT, FF    444     822       ``scan_en`` and ``test_mode`` (held), ``win0_data``
                                                      and ``win1_data`` bits 127 to 112 (unread)
``qam_tile``   shift  SS, TT, FF    444     824       ``test_mode`` (held), ``win0_data`` and
                                                      ``win1_data`` bits 127 to 112 (unread)
``qam_top``    func   SS, TT, FF    183     365       ``scan_en`` and ``test_mode`` (held)
``qam_top``    shift  SS, TT, FF    183     362       ``test_mode`` (held), ``ring_clk`` (not timed)
=============  =====  ============  ======  ========  ===================================================

Every loaded net of each SPEF view was annotated. Worst slack in ps:

=============  ======  =====  ============  ===========  ===========  ==========
Level          Corner  Mode   Setup, views  Setup, flat  Hold, views  Hold, flat
=============  ======  =====  ============  ===========  ===========  ==========
``qam_tile``   SS      func   31.8                       28.8
``qam_tile``   FF      func   213.4                      9.0
``qam_top``    SS      func   35.2          26.6         30.7         28.8
``qam_top``    FF      func   233.8         220.8        9.1          9.1
``qam_top``    SS      shift  838.5         838.5        30.7         28.8
``qam_top``    FF      shift  909.9         909.9        9.1          9.1
=============  ======  =====  ============  ===========  ===========  ==========

On release 1.2's layouts the views read the flow's extraction, and the top's
worst setup from its views at SS, func, was +6.3 ps on a path that sign-off
read at +28.4 ps. On sign-off's extraction the views read the top's setup at
SS within 1 ps of sign-off's own +35.3 ps (35.2 ps in the release 1.4
run), and the flat timing lower, since it
also times the tiles' inside and counts the port budgets from the mean over
both levels' registers.

In shift mode the worst setup path into the tiles runs from ``scan_en`` into
``u_tile_0`` (into ``u_tile_3`` on the first release 1.3 run's layouts). Its slack in ps:

==================================================  ==========  ==========
Timed with                                          SS          FF
==================================================  ==========  ==========
the tile's functional views                         not timed   not timed
the tile's shift views                              4,018.6     4,876.9
==================================================  ==========  ==========

On the layouts of 4e80363 this path ran into ``u_tile_1``, and sign-off's SPEF
and the flat timing gave it within 30 ps of the views. Neither comparison was
repeated on the rebuilt layouts.

The views and the flat timing differ for these reasons. The paths behind each
difference were not traced on the rebuilt layouts.

- The flat timing also sees the paths between two flops inside a tile, which
  the tile's Liberty view does not show. On the first release 1.3 run's layouts
  the views' worst hold paths were on the top's own flops, in ``u_ring_node`` at
  SS and in ``u_config_cdc`` at FF; they were not read again on the release run's.
- Up to release 1.2 the views were timed on the flow's extraction and the flat
  timing on sign-off's. From release 1.3 on both read sign-off's.
- The views' SDC chooses the reference register among the top's own registers,
  and the flat timing among the registers of both levels at each corner, so the
  port budgets count from different clock arrivals.

We saw the check fail on three damaged copies of the views of this run, which
``tests/cases/views_check/damage_views.py`` writes from a views folder
(``python3 tests/cases/views_check/damage_views.py build/views build/views_cases``).
Each was checked with ``make views_check-CHECK VIEWS=build/views_cases/COPY``:

===================  ================================================  ==================================  ================================
Copy                 Damage                                            Check                               Result
===================  ================================================  ==================================  ================================
``scan_en_arcs``     ``qam_tile_shift_ss.lib`` without the 2 timing    ``qam_tile-liberty-ss-shift``       ``scan_en`` has no arc
                     groups of ``scan_en``
``input_arcs``       ``qam_tile_shift_ss.lib`` without the 772 timing  ``qam_top-timing-ss-shift``         no setup or hold path into the
                     groups of its inputs                                                                  inputs of ``qam_tile``
``no_tile_shift``    no shift views of the tile                        ``qam_top-timing-ss-shift``         missing input
===================  ================================================  ==================================  ================================

The top's GDS holds 8 placements of ``qam_tile``, as its netlist has 8
instances, and the merged cell has the tile's 341,700 instances and 285,003
shapes. Its 186 cells shared with the tile have the same geometry at both
levels.

We did not read the views into a chip-level floorplan or run LVS with the
netlists that carry supply pins. The views at TT are read back but not timed.

Clocks
------

====================  ==============  ====================================================
Clock                 Frequency       Notes
====================  ==============  ====================================================
``clk``               1.0 GHz         functional mode, datapath, tiles and SRAMs
``clk`` in shift      100 MHz         scan shift, every chain including the ring flops
``ring_clk``          50 MHz          asynchronous to ``clk``, functional mode only
====================  ==============  ====================================================

``clk`` enters on M5 at the middle of the south edge. Every flop and SRAM of both
levels hangs on one balanced tree below that pin, an H-tree to the eight tile
clock pins and a separate root for the top's own registers (Edgestack-QAM design
plan, section Clocking, reset and test). The chip's sensor receiver and DMA share
the block's clock root and must be balanced against the block's insertion delay.
Flat timing of both levels (``make flat_timing``, layouts of release 1.1,
sign-off's parasitics, 5% derate) measures from the ``clk`` pin. The reference
register rows are from the layouts of commit 4e80363.

===============================  ========  ========  ========  ========  =====
From the ``clk`` pin (ps)        SS func   SS shift  FF func   FF shift  Limit
===============================  ========  ========  ========  ========  =====
earliest flop or SRAM            429.1     429.1     262.3     262.3
latest flop or SRAM              509.8     509.8     321.8     321.8     590
skew                             80.8      80.8      59.5      59.5      100
reference register, early        381.2     380.5     237.8     237.4
reference register, late         438.0     438.9     273.9     274.4
clock sinks                      50,398    50,594    50,398    50,594
===============================  ========  ========  ========  ========  =====

The limits apply at SS, and FF is reported beside them. The latest sinks are
SRAM clock pins. The shift mode adds the 196 ring flops, which take ``clk``
through the test clock mux, and moves neither end. The reference register is the
register nearest the mean clock arrival, from which the port budgets count. The
chip's tree must therefore bring ``clk`` to the sensor receiver, the DMA and the
denoiser's port flops at the block's mean arrival, about 410 ps after the
block's ``clk`` pin at SS and about 256 ps at FF, midway between the early and
late arrivals of the reference register.

``ring_clk`` enters beside ``clk`` and clocks only the ring node and the ring
side of the configuration crossings. Its reference register sees it 138.3 to
160.7 ps after the pin at SS and 81.2 to 93.4 ps at FF, which the 9 ns ring
budgets leave far from critical.

Port timing
-----------

=====================================  =====  ============  ============  ========================================
Ports                                  Mode   Input delay   Output delay  Counted from
=====================================  =====  ============  ============  ========================================
``s_axis_frame_*`` (west)              func   400 ps        400 ps        mean ``clk`` arrival at the registers
``m_axis_merge_*`` (east)              func   500 ps        500 ps        mean ``clk`` arrival at the registers
``ring_in_*``, ``ring_out_*``          func   9 ns          9 ns          mean ``ring_clk`` arrival
``scan_in``, ``scan_out``              func   400 ps        400 ps        mean ``clk`` arrival at the registers
every data port                        shift  4 ns          4 ns          mean ``clk`` arrival at the registers
``rst_n``, ``ring_rst_n``              both   1 ns at most                the pin, no hold check
``test_mode``                          both   static
=====================================  =====  ============  ============  ========================================

Both directions of each stream interface take its budget, because
``s_axis_frame_tready`` goes back to the DMA and ``m_axis_merge_tready`` comes
from the denoiser. In the same way ``ring_in_ready`` goes back upstream and
``ring_out_ready`` comes from downstream, and each takes the specification's
9 ns for the ring ports. The scan ports take the frame input's budget in
functional mode, because the first and last flops of each chain are functional
flops. Every minimum delay is 0 ps. Every port is registered at its pin, and the
only logic between a port and its flops is a handshake input driving the load
enables of its interface's registers.

Inside the block every band port of a tile takes 600 ps of input and output
delay in functional mode and 4 ns in shift mode. Of the 1,000 ps cycle from a
top register to a tile register, the top's share (clock to output, the bus wire
and 70 ps of skew) is about 260 ps and the tile's about 40 ps, so both sides
keep a similar margin (Edgestack-QAM design plan, section Bus reach and timing).

We count the port delays from the mean clock arrival at the registers, not from
the ``clk`` pin. This rests on an assumption that the chip must keep:

- The DMA's flops on ``s_axis_frame_*`` and the denoiser's flops on
  ``m_axis_merge_*`` hang on the same balanced clock root as the block, and
  their clock arrives with the block's mean insertion delay (section Clocks).
- The denoiser sits across the die, so the chip's clock tree must balance its
  capture and ``tready`` flops to the block, not to the chip's clock pin.
- Any skew between those flops and the block's reference register is taken out
  of the 400 ps or 500 ps, on the chip's side.

Counted from the ``clk`` pin, the balanced insertion inside the block would make
the output paths miss by about 180 ps (Edgestack-QAM design review, DR-5). The
flat timing lists the worst path of each port group, and every group is met on
the layouts of commit 4e80363 (Edgestack-QAM design plan, section Port paths).
The closest are ``m_axis_merge_tready`` at +14.0 ps of setup at SS, ``scan_in``
at +17.4 ps, and ``m_axis_merge_tvalid`` at +41.8 ps of hold at FF.

Pins
----

``flow/top_pins.tcl`` placed ``clk`` at the middle of the south edge, the frame
input on the west edge and the merged output on the east edge within the band's
height, and every other signal pin in the centre channel of the south edge.
Positions are the pin centres in the routed DEF of release 1.1 (rebuilt from
commit a6acd84), from the lower left corner of the outline. Releases 1.2 and
1.3 keep every pin of both levels where it is there: from release 1.3 on the pin
scripts place each pin from ``flow/qam_tile/pins.tcl`` and
``flow/qam_top/pins.tcl``, written from the routed DEFs of release 1.2, and the
placer's own rules only serve a pin that those files do not name.

=====  ===============================================  ====  =====  ======================
Edge   Ports                                            Pins  Layer  Position (um)
=====  ===============================================  ====  =====  ======================
west   ``s_axis_frame_*``                               37    M4     y = 158.32 to 198.44
east   ``m_axis_merge_*``                               52    M4     y = 116.27 to 143.24
south  ``clk``                                          1     M5     x = 210.88
south  ``ring_clk``, ``rst_n``, ``ring_rst_n``,         93    M5     x = 205.45 to 216.30
       ``ring_in_*``, ``ring_out_*``, ``test_mode``,
       ``scan_en``, ``scan_in``, ``scan_out``
=====  ===============================================  ====  =====  ======================

The supply pins ``VDD`` and ``VSS`` are the M9 straps, which the bumps feed.

Supply and bumps
----------------

Supply comes from bumps on a 50 um grid over the whole block, alternating VDD and
VSS as a checkerboard, so bumps of one rail are 70.7 um apart. Site (i, j) is at
(25 + 50 i, 25 + 50 j) um from the block's lower-left corner, and carries VDD
where i + j is even. Over the 421.74 x 349.65 um outline, i runs from 0 to 7 and
j from 0 to 6, which gives 56 sites, 28 for each rail. ``make bumps`` writes them
from the routed outline into ``signoff/qam_top.bumps.toml``, as four points on
the M9 strap of the site's rail under each 16 um pad, and sign-off feeds the top's
grid there. The chip's bump map must keep this grid and phase over the block.

The grids are built by ``flow/tile_pdn.tcl`` and ``flow/top_pdn.tcl``:

- The tile has M1 and M2 rails, M5 and M6 straps every 5.4 um, and its supply
  pins on the M6 straps. Its obstructions end at M6.
- The top has M1 and M2 rails and M5 and M6 straps in its own rows, and M7
  straps every 10.8 um over the whole die, tiles included. A macro grid for the
  tile joins the top's M7 straps to the tile's M6 supply pins through V6 arrays,
  which is the only connection between the two grids.
- Under the bumps an M8 and M9 mesh has a pair of VDD and VSS straps, 2 um wide
  and 6 um apart centre to centre, every 25 um in each direction: one pair
  under every bump row and column, so that both pass under every pad, and a
  second pair halfway between.
- The SRAMs' supply pins run on M4 and join an M5 grid over each macro.

At full load the block draws 35.25 mW at SS and 41.62 mW at TT (Edgestack-QAM
power and IR drop, release 1.1). At 1.25 times the SS figure it draws about
70 mA at 0.63 V, about 2.5 mA per bump of each rail. The static drop inside the
block at 1.25 times sign-off's full-load power is 9.8 mV on VDD and 10.7 mV on
VSS (1.40% and 1.52% of the typical 0.70 V), within the specification's 3%, and
the drop in the chip's bumps and package comes on top.

Resets
------

``rst_n`` and ``ring_rst_n`` are asynchronous, active-low inputs, each
synchronized in its own domain by three stages, after which every flop resets
synchronously. The exact edges are in Edgestack-QAM interface, section Reset.

==============  ===================================================================  ==================================================
Reset alone     What it does                                                         What the chip must do
==============  ===================================================================  ==================================================
``rst_n``       resets the datapath and all eight tiles, drops the beat in flight,   hold it low for at least four ``clk`` cycles with
                holds ``s_axis_frame_tready`` and ``m_axis_merge_tvalid`` low from   ``clk`` running, and keep ``ring_clk`` running so
                the third edge, and keeps the ring registers. After release          that the settings can be reloaded
                ``tready`` stays low until the committed settings are reloaded
                from the ring domain, at most 10 ``ring_clk`` cycles
``ring_rst_n``  returns the staged and committed settings to their reset values,     hold it low for at least four ``ring_clk`` cycles
                holds ``ring_in_ready`` and ``ring_out_valid`` low from the second   with ``ring_clk`` running, and write and commit
                stage, and drops the node's accesses in flight. The datapath keeps   the settings again afterwards
                running on the settings that it has, and the ``clk`` domain takes
                no settings or status while ``ring_rst_n`` is low
==============  ===================================================================  ==================================================

At power-up both resets are asserted and may be released in either order, and
``ring_clk`` may start late. ``ring_rst_n`` must stay low for at least four
``ring_clk`` cycles after ``ring_clk`` starts. Whatever state the flops power up
in, the engine takes no frames until ``ring_rst_n`` has been released and the
ring domain's reset values (4 blocks, radii 5, 3 and 3) have been loaded into
the ``clk`` domain. The first burst runs on them unless software commits new
settings before the DMA starts. After ``ring_rst_n`` alone the registers read
their reset values while the datapath runs on older settings, until software
commits again.

Frame input and merged output
-----------------------------

The DMA sends each sensor tile's burst as an align pass followed by a merge pass
of the same frames in the same order, marked with ``tuser`` and ``tlast`` as
Edgestack-QAM interface, section Frame input, specifies. The burst's length must
equal ``BURST_BLOCKS`` as committed when the align pass's first beat is taken. A
beat that breaks the framing aborts its burst, and the engine then drops beats
up to the next first beat of an align pass.

The denoiser receives exactly one tile of 1,024 beats for every burst whose align
pass started, in input order. An aborted burst gives a tile of zero counts in its
place, so the tile count never slips. The denoiser may hold
``m_axis_merge_tready`` low at any time. In the sustained workload the engine
holds ``s_axis_frame_tready`` high after the configuration has loaded, provided
the denoiser takes each tile before the next merge pass needs its buffer.

Register ring
-------------

The block holds one node of the chip's register ring, with the registers listed
in Edgestack-QAM interface, section Register ring. The chip's ring master sends
an access with ``hops`` set to the number of nodes before this one. The access
travels round the ring and comes back with ``done`` set and, for a read, the
data. An access that comes back with ``done`` clear was not executed.

Settings change in this order:

#. Clear ``REFUSED``, write ``BURST_BLOCKS`` and ``SEARCH_RADIUS``, then read
   ``STATUS`` and check that ``REFUSED`` is still clear.
#. Write 1 to ``COMMIT``.
#. Poll ``STATUS`` until ``COMMIT_PENDING`` is clear.
#. Let the DMA start the next burst.

These rules follow from the interface and matter to software:

==================================  =====================================================================
Situation                           Rule
==================================  =====================================================================
write without a commit              only the staged settings change, and reads return the staged settings, not the ones in use
commit during a burst               the burst keeps its own settings and the next align pass takes the new ones
commit near a burst's first beat    which burst takes it is not defined, so commit with the DMA stopped between bursts
commit while ``rst_n`` is low       the ``clk`` domain takes it after the reset, and ``COMMIT_PENDING`` stays set until then
``rst_n`` alone                     the committed settings are reloaded, and ``LOADED`` is set once the ``clk`` domain has them, but ``STATUS`` and the cycle registers show their values from before the reset, ``LOADED`` = 1 included, until 0.25 us after the reset ends, so poll ``LOADED`` only after that
``ring_rst_n`` alone                write and commit again, as described under Resets
status reads                        ``STATUS`` bits 0 to 2 and the two cycle registers lag the ``clk`` domain as the interface states, so read them once the tile's last beat has left and that time has passed
maxima                              ``ALIGN_CYCLES`` and ``HANDOFF_CYCLES`` hold the largest value since the last clear
==================================  =====================================================================

Scan
----

Both levels have full scan with muxed-D flops, swapped in after the floorplan
and stitched by placement after the first global placement
(``flow/scan_swap.tcl`` and ``flow/scan_stitch.tcl``). The block has 16 chains.
Chain k runs from ``scan_in[k]`` through chain k mod 2 of tile k div 2, then
through a lockup latch where it leaves the tile, then through its share of the
top's own flops to ``scan_out[k]``. In the routed netlists of release 1.1
(``make scan_shift-qam_tile`` and ``make scan_shift-qam_top``) the tile's two
chains hold 2,782 and 2,783 flops and each top chain 3,160 to 3,162 flops, about
31.6 us a load at 100 MHz.

- ``test_mode`` is static, 1 for the whole test session and 0 in functional
  mode. It hands the ring flops ``clk`` through the test clock mux, so
  ``ring_clk`` is not needed in test.
- ``scan_en`` high shifts every chain on ``clk``, and also opens every clock gate
  through its test-enable pin. It is held low in functional mode.
- The scan flops have an inverted output only, so every chain inverts the bit at
  each flop. The lockup latches do not invert, and patterns must allow for each
  chain's parity.
- Each lockup latch is open while its tile's ``clk`` is low, so the bit leaving
  the tile holds through the high phase and the top's first flop can see its
  clock later than the tile's last flop without a hold race.
- No chain ends on the first stage of a reset synchronizer, or on a flop that
  ``ring_clk`` clocks in functional mode, so every ``scan_out`` port leaves a
  ``clk`` flop. ``rst_n`` and ``ring_rst_n`` stay high through the test.
- The shift-mode constraints (``constraints/qam_top_shift.sdc`` and
  ``constraints/qam_tile_shift.sdc``) time shift and capture at 100 MHz, with
  every data port driven and read by the tester 4 ns from the mean clock
  arrival.

ECO and spare cells
-------------------

The window fetch's refusal of a tile's request while that tile's reset register
is low (Edgestack-QAM interface, section Cancel and tile reset) came into
release 1.2 as a functional ECO on the routed top of release 1.1. From release
1.3 on it is part of ``rtl/``, and the top is laid out from it. The release 1.1
window fetch can be rebuilt from ``rtl/`` by the reverse patch in
``tests/cases/fetch_reset``, on which ``make fetch_reset_check`` requires the
unit bench to fail.

The ECO stage stays as the project's means for the next change on a released
top. ``make eco-qam_top ECO_PATCH=FILE`` rebuilds the routed top from the
committed files as the base, applies the patch to a copy of ``rtl/``,
synthesizes it as the base was, copies the cones of the registers whose function
changed into the routed base (``scripts/eco_patch.py``, ``flow/eco_top.tcl``),
and runs the final steps in the flow variant ``eco``. The ECO's timing reads
sign-off's extraction of the base. The stage needs a sign-off configuration of
its own with a ``[frozen]`` table that lists the cells that the ECO removes
(``ECO_CONFIG``, by default ``signoff/qam_top_eco.toml``, which each ECO
writes), and ``make eco_slack`` reads that configuration's sign-off run. The
stage was last run on the top of release 1.1 for release 1.2 (commit 6dd32de
holds that configuration), not on the tops of releases 1.3 and 1.4, which were
laid out afresh.

- A released top's ports, pins, pin order, outline, clock tree and the place of
  every cell stay as they are under an ECO, as the ``frozen`` check shows. The
  ECO only adds and removes cells and reroutes the nets whose pins changed.
- The released layouts hold no spare cells, neither gates nor flops, at either
  level. Any change therefore places new cells on the base layers, in the space
  that the filler cells hold, and a change on the metal layers alone is not
  possible.

Crosstalk and noise
-------------------

No crosstalk or noise analysis has been run on either level. Sign-off times no
crosstalk, no limit of the specification asks for it, and the layout tool's own
crosstalk repairs are off in both levels' flows (``tools/layout_settings.tcl``),
because at the top's global routing step they added 31,703 buffers (run record
Leakage and repair buffers). The integrator should run a
crosstalk-aware timing of the chip before tape-out.

The top routes no signal over a tile's cells except on M7, since each tile's
abstract blocks M1 to M6. ``make nets_over_tiles`` lists the top's nets by their
wire over the tiles and gives their worst slew and extracted load at SS. On the
layouts of release 1.1, 9 nets cross a whole tile (82.9 um), all of them port
nets, which can run there on M7 only. The longest nets that end on a tile's
port edge are branches of the pattern bus to tiles 4 to 6.

======================================  ===============  ==========  =========  =========
Net                                     Over tiles (um)  Wire (um)   Slew (ps)  Load (fF)
======================================  ===============  ==========  =========  =========
``scan_out[13]``                        82.9             143.1       114.5      20.10
``scan_out[12]``                        82.9             135.9       102.3      17.76
``scan_out[8]``                         82.9             134.3       106.8      18.56
``ring_out_data[13]``                   82.9             93.9        117.9      14.29
``net17178`` (``pat_data[66]``)         at the edge      243.0       213.7      50.90
``net19202`` (``pat_data[96]``)         at the edge      240.2       227.6      40.39
``net20179`` (``pat_data[106]``)        at the edge      232.1       224.6      49.94
======================================  ===============  ==========  =========  =========

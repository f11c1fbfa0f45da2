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
its budgets are in Edgestack-QAM design plan, and the ports and registers in
Edgestack-QAM interface.

Views
-----

The Makefile builds every view from a clean checkout. Figures that rest on the
SRAMs' typical-only Liberty are estimates.

=======  ====================================================  ==================================
View     Contents                                              Corners or modes
=======  ====================================================  ==================================
GDS      the top with both tile orientations merged in
LEF      outline, pins, and obstructions on M1 to M9
Liberty  timing arcs, written one corner a session from        SS 0.63 V 100 C, FF 0.77 V 0 C
         constraints without a driving cell
netlist  Verilog of the top and of the tile, scan stitched
SPEF     parasitics of each level                              SS and FF
SDC      constraints of each level                             ``func`` and ``shift``
=======  ====================================================  ==================================

The tile's own views are used inside the block only. Its LEF has the 82.89 um
square outline and the port-edge pins on M5 that the design plan derives, supply
pins on M6 straps and obstructions on M1 to M6, which leaves M7 free for the
top's straps. The top places it as R0 in the north row and MX in the south row.
The top's sign-off times the tiles from their Liberty, so we also time both
levels flat from their netlists and parasitics.

Clocks
------

====================  ==============  ====================================================
Clock                 Frequency       Notes
====================  ==============  ====================================================
``clk``               1.0 GHz         functional mode, datapath, tiles and SRAMs
``clk`` in shift      100 MHz         scan shift, every chain including the ring flops
``ring_clk``          50 MHz          asynchronous to ``clk``, functional mode only
====================  ==============  ====================================================

The block keeps its insertion delay from the ``clk`` pin to every flop and SRAM,
and its skew, within the specification's limits in every mode, as budgeted in
Edgestack-QAM design plan, section Clocking, reset and test. The chip's sensor
receiver and DMA share the block's clock root and are balanced against it. The
SDC views carry the clock uncertainties.

Port timing
-----------

=====================================  =====  ============  ============  ========================================
Ports                                  Mode   Input delay   Output delay  Counted from
=====================================  =====  ============  ============  ========================================
``s_axis_frame_*`` (west)              func   400 ps        400 ps        mean ``clk`` arrival at the port registers
``m_axis_merge_*`` (east)              func   500 ps        500 ps        mean ``clk`` arrival at the port registers
``ring_in_*``, ``ring_out_*``          func   9 ns          9 ns          ``ring_clk``
``scan_in``, ``scan_out``              func   400 ps        400 ps        mean ``clk`` arrival at the port registers
every data port                        shift  4 ns          4 ns          mean ``clk`` arrival at the port registers
=====================================  =====  ============  ============  ========================================

Both directions of each stream interface take its budget, because
``s_axis_frame_tready`` goes back to the DMA and ``m_axis_merge_tready`` comes
from the denoiser. In the same way ``ring_in_ready`` goes back upstream and
``ring_out_ready`` comes from downstream, and each takes the ring's 9 ns. The
specification's port limits give the ring's budget only to its inputs on
``ring_in_*`` and its outputs on ``ring_out_*``, so the top's sign-off
configuration sets these two. The scan ports take the frame input's budget in
functional mode, because the first and last flops of each chain are functional
flops. In shift mode the tester drives and reads every data port on ``clk`` at
100 MHz. Every port is registered at its pin.

Inside the block every band port of a tile takes 600 ps of input and output
delay in functional mode and 4 ns in shift mode. Of the 1,000 ps cycle from a
top register to a tile register, the top's share (clock to output, the bus wire
and 70 ps of skew) is about 260 ps and the tile's about 40 ps, so both sides
keep a similar margin (Edgestack-QAM design plan, section Bus reach and timing).

We count the port delays from the mean clock arrival at the port registers, not
from the ``clk`` pin. This rests on an assumption that the chip must keep:

- The DMA's flops on ``s_axis_frame_*`` and the denoiser's flops on
  ``m_axis_merge_*`` hang on the same balanced clock root as the block, and
  their clock arrives with the same insertion delay as the block's port
  registers.
- The denoiser sits across the die, so the chip's clock tree must balance its
  capture and ``tready`` flops to the block, not to the chip's clock pin.
- Any skew between those flops and the block's port registers is taken out of
  the 400 ps or 500 ps, on the chip's side.

Counted from the ``clk`` pin, the balanced insertion inside the block would make
the output paths miss by about 180 ps (Edgestack-QAM design review, DR-5).

Resets
------

``rst_n`` and ``ring_rst_n`` are asynchronous, active-low inputs, synchronized
inside their own domains. The exact edges, the minimum width of ``rst_n`` and
what each reset does alone are in Edgestack-QAM interface, section Reset. For the
chip this means:

- ``clk`` must run while ``rst_n`` is low, and ``ring_clk`` while ``ring_rst_n``
  is low, because every flop is reset synchronously.
- After ``rst_n``, ``s_axis_frame_tready`` stays low until the committed settings
  have been reloaded from the ring domain. The engine takes no frames until
  ``ring_clk`` runs and ``ring_rst_n`` is released.
- At power-up both resets are asserted and may be released in either order. The
  engine then runs on the registers' reset values unless software commits new
  settings before the DMA starts.
- ``ring_rst_n`` alone returns the ring registers to their reset values while the
  datapath keeps the settings that it runs on. Software must write and commit
  again, or the registers will read values that are not in use.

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

Bumps
-----

Supply comes from bumps on a 50 um grid over the whole block, alternating VDD and
VSS as a checkerboard, so bumps of one rail are 70.7 um apart. Site (i, j) is at
(25 + 50 i, 25 + 50 j) um from the block's lower-left corner, and carries VDD
where i + j is even. Over the 421.74 x 349.65 um outline, i runs from 0 to 7 and
j from 0 to 6, which gives 56 sites, 28 for each rail. ``make bumps`` writes them
from the routed outline into signoff/qam_top.bumps.toml, as points on the M9
straps under each 16 um pad, and sign-off feeds the top's grid there.

The block's M9 straps run under every site, and its IR figures assume a source
at each bump's pad. The chip's bump map must keep this grid and phase over the
block. The routed layouts give 69.7 mW at full load at SS (Edgestack-QAM design
plan, section Power). At 1.25 times that the block draws about 138 mA at 0.63 V,
about 4.9 mA per bump of each rail. The drop inside the block is held to the
specification's 3% per rail at that power, shared between the tile and the top
as the design plan derives, and the drop in the chip's bumps and package comes
on top.

Scan
----

The block has 16 scan chains with full scan in both levels. Chain k runs from
``scan_in[k]`` through chain k mod 2 of tile k div 2, then through a lockup
latch where it leaves the tile, then through its share of the top's own flops to
``scan_out[k]``. A chain holds 3,142 to 3,144 flops in the routed netlist of
commit b9b8461 (``make scan_shift-qam_top``), about 31.5 us a load at 100 MHz.

- ``test_mode`` is static, 1 for the whole test session and 0 in functional
  mode. It hands the ring flops ``clk`` through the test clock mux, so
  ``ring_clk`` is not needed in test.
- ``scan_en`` high shifts every chain on ``clk``. It also opens every clock gate
  through its test-enable pin.
- The shift-mode constraints give the budgets of the scan ports.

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
``rst_n`` alone                     the committed settings are reloaded, and ``LOADED`` is set once the ``clk`` domain has them
``ring_rst_n`` alone                write and commit again, as described under Resets
status reads                        ``STATUS`` bits 0 to 2 and the two cycle registers lag the ``clk`` domain as the interface states, so read them once the tile's last beat has left and that time has passed
maxima                              ``ALIGN_CYCLES`` and ``HANDOFF_CYCLES`` hold the largest value since the last clear
==================================  =====================================================================

Top floorplan, pyramid SRAM order
=================================

The first placement of ``qam_top`` put the reference pyramid pair at the west end
of the band, next to the summer, and the two current-pyramid buffers east of it.
Placed timing at SS (ideal clocks, 5% derate, 30 ps uncertainty) was -193.9 ps,
with 117 violating endpoints in the report. The worst paths ran from the current
pyramid SRAMs' read data through long-wire buffers into ``block_summer``'s L1 and
L2 adders, because the summer reads buffer A or B for the L1 and L2 build.

We swapped the pairs so that buffers A and B stand together beside the summer and
the reference pair sits further east, next to the window fetch. The next placement
gave -45.1 ps (TNS -107 ps, 10 violating endpoints). The worst path is still an
SRAM read into the L1 adder::

  u_pyramid_banks.g_bank[0].u_sram.u_macro/rd_out[241]   239.8 ps
  seven long-wire buffers                                 467.6 ps
  u_block_summer.l1_a_q[184]/D                            991.1 ps   slack -45.1

=========================  ===========  ============
Run                        WNS (ps)     TNS (ps)
=========================  ===========  ============
reference pair west        -193.9       not kept
buffers A and B west       -45.1        -107
=========================  ===========  ============

Both runs were trial placements of the working tree, between commits eb884c6 and
the next RTL commit, while the summer's RTL was being changed, so their figures are
not tied to one commit. The fix that follows is in the RTL: the summer registers
the SRAM read data before the adders.

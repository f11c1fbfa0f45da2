Top placement, summer read register
===================================

The first placement of ``qam_top`` from a clean checkout, at commit 57d8fb8, met
the tile (+61.7 ps) but left the top at -79.5 ps (TNS -1,134.6 ps) at SS with
ideal clocks, 5% derate and 30 ps uncertainty. All 59 violating endpoints were
the summer's L1 registers and two SRAM write-data pins::

  u_pyramid_banks.g_bank[1].u_sram.u_macro/rd_out[252]   239.8 ps
  seven long-wire buffers                                 486.5 ps
  L1 adder (four 4-bit terms)                             1,025.7 ps
  u_block_summer.l1_a_q[190]/D                            slack -79.5

============================  ========  =====================
Endpoint group                Count     Worst slack (ps)
============================  ========  =====================
``u_block_summer.l1_a_q``     20        -79.5
``u_block_summer.l1_b_q``     17        -76.8
pyramid SRAM ``wd_in``        2         -20.0
============================  ========  =====================

The earlier floorplan change (current buffers A and B beside the summer) had moved
the reference pair east, so the L1 build of block 0 now read across about 250 ps
of wire. Moving SRAMs again would only move the problem between the two pairs, so
we cut the path in the RTL instead (commit 7d0fedf). Each build step takes two
cycles and issues its access in the first, the read data is registered before the
L1 adders, and every read, write and L2 load keeps its distance to the next. The
build now takes 128 cycles of the 1,920 that a block takes to arrive.

=====================  ==========  ===========  ===========  =============
Commit                 Level       WNS (ps)     TNS (ps)     Overflow
=====================  ==========  ===========  ===========  =============
57d8fb8                qam_tile    +61.7        0            0.0986
57d8fb8                qam_top     -79.5        -1,134.6     0.0989
bee87e9                qam_tile    +61.7        0            0.0986
bee87e9                qam_top     +9.6         0            0.0990
=====================  ==========  ===========  ===========  =============

All twelve bench runs passed on the change before it was placed. The top's
synthesized netlist grew from 34,181 to 37,142 cells, and placement repair added
about 19,500 buffers (17,446 rebuffers and 2,095 long-wire buffers) on the wide
SRAM and fetch buses. Not run: clock tree, hold, routing.

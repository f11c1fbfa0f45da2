Layout check of buffered scan nets
==================================

The layout check failed on the released top (commit 4e80363) at every stage, and
so it ran in neither CI nor ``make signoff``. Its scan part followed the scan
enable back only through cells named ``BUF*`` and the chains only through
``BUF*`` and ``INV*``. The layout buffers both nets. In the placed top the
enable reaches all but one flop through 3 to 17 buffers and inverters, the
inverters in pairs, and chain 8 passes a ``CKINVDC`` inverter
(``rebuffer10318``). After routing, hold buffers (``HB*``) also sit on flop
outputs, and the enable trees are deeper. The check failed every SE pin but the
one on the port net, and lost chain 8 after 106 flops::

  FAIL: u_accumulator_banks.read_select\[0\]$_DFF_P_ has SE off scan_en
  FAIL: chain 8 does not run from scan_in[8] to scan_out[8]
  FAIL: 5516 of 5770 scan flops are on the chains

We rewrote the scan part (commits 44041c1 and 811eccc). Every cell with one
input ``A`` and one output ``Y`` that is named as a buffer (``BUF*``, ``HB*``)
or an inverter (``INV*``, ``CKINV*``) is passed through, and its inversions are
counted. The SE pin of each scan flop and clock gate and each tile's
``scan_en`` must come from the ``scan_en`` port through such cells with an even
number of inversions. A chain runs from ``scan_in[k]`` through SI and QN of
scan flops, the lockup latch and, at the top, one chain of a tile, and must end
at ``scan_out[k]`` without a fork or a loop. Every tile chain must lie on
exactly one top chain, and every scan flop on a chain.

Commit 44041c1 also tightened the other checks:

- Each pin group must hold at least one pin (frame input west, merged output
  east, clock and ring south, and the rest south).
- A channel is the gap between two tiles that face each other with no other
  macro between them. The top must have eight tiles, at least one channel, and
  ``TILE_CHANNEL`` at most 12 um.
- Utilization is judged for the placed netlist only. After routing the check
  reports it, because the clock tree and the repairs after placement add cells
  (the tile grows from 60.0% to 63.1%).

The top is checked after detailed placement, like before. Its global placement
still leaves 910 cells in the SRAMs' keep-outs, which detailed placement clears,
so the check fails there on those alone.

Results on the released layouts
-------------------------------

These runs used the layouts of 4e80363, read through links, at commit 811eccc
(``make layout_check-qam_tile layout_check-qam_top layout_check_final-qam_tile
layout_check_final-qam_top`` with ``-o`` on the placed databases, so that make
rebuilt nothing). The "before" column is the check of 4e80363 on the same DEFs.
The top's global placement is not a stage that the check judges.

=====================  ===================  ================  =================
Level and DEF          Before (4e80363)     After             Scan flops traced
=====================  ===================  ================  =================
tile, 3_3_place_gp     pass                 pass              5,565 of 5,565
tile, 6_final          19 failures          pass              5,565 of 5,565
top, 3_3_place_gp      6,681 failures       910 (keep-outs)   5,770 of 5,770
top, 3_place           5,771 failures       pass              5,770 of 5,770
top, 6_final           5,786 failures       pass              5,770 of 5,770
=====================  ===================  ================  =================

The top's placed check prints::

  Pins s_axis_frame_*: 37 on the left edge
  Pins m_axis_merge_*: 52 on the right edge
  Pins clk: 1 on the bottom edge
  Pins ring_*: 58 on the bottom edge
  Channel u_tile_0 to u_tile_1: 11.72 um
  Scan enable: 5770 scan flops, 4 clock gates, 8 tiles, 0 faults
  Chain 0: 360 scan flops and tile chain u_tile_0/scan_in[0], not inverting outside the tiles
  Layout check of qam_top passed

The tile's check finds 31 clock gates. The six channels are 11.72 um each. The
top's own part of each chain holds 360 or 361 flops, and with the tile's 2,782
or 2,783 this gives the 3,142 to 3,144 flops that the scan shift simulation
traces in the routed netlist.

Bad inputs
----------

``make layout_check_cases`` applies seven edits of the top's placed layout from
``tests/cases/layout_check`` in the check's own session, one at a time, and
requires the check to exit 1 with the line in the case's ``.expect`` file.
All seven failed as expected on the released top at 811eccc and on the top
that the whole ``make ci`` below placed:

======================  ============================================================================
Case                    Failure line
======================  ============================================================================
chain_break             chain 5 breaks after 0 scan flops at net _05824_
chain_swapped_ends      chain 3 runs to scan_out[4] after 361 scan flops
channel_wide            channel between u_tile_2 and u_tile_3 is 14.22 um, above 12.0 um
clock_gate_enable_tied  ... u_gate_warp.u_icg/SE comes from case_gate_tie (TIELOx1_ASAP7_75t_L)
enable_from_logic       ... reading$_SDFFE_PP0P_/SE comes from case_enable_tie (TIELOx1_ASAP7_75t_L)
enable_inverted         ... reading$_SDFFE_PP0P_/SE is scan_en inverted 3 times
frame_pin_east          pin s_axis_frame_tdata[0] is on the right edge, not left
======================  ============================================================================

An edit first ran in the check's global scope, where the pin case's own
``dbu`` (an integer) replaced the check's and shrank the outline to 421.00 x
349.00 um. Edits now run in a scope of their own. A case file without an edit
made the case script fail (``check exited 0 without the line``), and so did a
call with no cases. With the chain edit given to ``make
layout_check_final-qam_top``, the target exited 2, which ``make signoff``
counts as a failed late check.

CI
--

CI now places the top on the placed tile's views, the same views on which it
synthesizes the top for the early run. The placed tile's LEF has the outline
and signal pin shapes of the routed one. The top's flow therefore takes the
tile from ``TOP_TILE_VIEWS``, which is the routed tile outside CI. The steps
below ran from an empty build folder on three cores (9 to 11), one after the
other, with the flow and Makefile of commit f16d3b2:

=======================================  ==========
Step                                     Time (s)
=======================================  ==========
tile synthesis to global placement       33
views of the placed tile                 8
top synthesis                            12
top floorplan                            16
top global placement                     36
top detailed placement                   17
top layout check                         14
layout check, six cases                  67
=======================================  ==========

The added jobs take about 2.5 minutes of the check cores. On the placed tile's
views the top placed at +82.0 ps WNS, 0 TNS and 81,204 um2 (56%), with a final
overflow of 0.0983, against +20.7 ps and 81,281 um2 on the routed tile's views.
CI judges no slack at this stage.

The whole ``make ci`` then ran in the work tree from an empty build folder,
with every core set (``CPUS``, ``CHECK_CPUS``, ``MUTANT_CPUS_qam_top``,
``MUTANT_CPUS_qam_tile``) set to cores 9 to 11, so that all jobs took turns on
one lock. It started at commit f16d3b2. The layout check and its cases read
their script and edits when they ran, which was after commit 811eccc, and the
Makefile changed after f16d3b2 only in the late checks, so the run stands for
811eccc. Every job passed, in 2,221 s::

  passed  mutants-qam_top
  passed  global_place-qam_tile
  passed  early-qam_top
  passed  layout_check-qam_top
  passed  layout_check_cases

The mutant draws took 1,237 s (top) and 416 s (tile) of that. The other jobs,
which share the three check cores in CI, took the remaining 568 s together.
That is below the 640 s of the top's draw on its ten cores in the last CI run
of the main line, so we expect CI to stay near its earlier time. The 15-core
time of CI was not measured again.

Not run
-------

- The top's check does not look inside the tiles. The tile's own check covers
  their chains, and the inversions that the top's check reports leave out the
  tile's part.
- Buffers and inverters are recognized by their master's name, because the
  check reads LEF only. A new buffer family under another name would stop a
  trace and fail the check, which shows it.
- ``make signoff`` was not run. Its late layout checks ran only as the targets
  above.

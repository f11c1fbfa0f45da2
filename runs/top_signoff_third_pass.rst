Top sign-off, third pass
========================

The layout of run I (run record Top routing, band channels) was taken through a
whole sign-off run of ``qam_top`` at commit 8d74134, with the tile's layout and
run of the second pass. The run ended SIGNOFF OPEN, with only ``levels`` open,
because the tile itself is open on its mutants (run record Tile mutant
survivors). Every other check passed or did not apply, DRC included:

=====================  =================  =================
Check                  dddf999            8d74134
=====================  =================  =================
routing                33 of 36 failed    passed, 0 left
drc                    8 of 11 failed     passed (3 of 3)
lvs                    150 shorts         passed
electrical             1 slew pin         passed
slack (36 items)       passed             passed
mutants                26 of 30           26 of 30
verdict                FAIL               OPEN (levels)
=====================  =================  =================

Its main figures: setup +70.0 ps at SS and hold +4.9 ps at FF (shift mode),
static drop 1.61% against the top's 1.8%, 52.8 mW on the workload with each tile
at its own 1.155 mW, and 86,936 placed cells. They were written to
runs/signoff.csv by that run and replaced by the next recorded run.

Flat skew over both levels
--------------------------

The project's flat timing on the same layout passed setup and hold in both modes
at SS and FF, but the skew over every flop and SRAM at SS came to 117.1 ps
against the 100 ps limit::

  sram            16      433.5      518.9      85.4
  top           5574      401.8      468.0      66.2
  all          50110      401.8      518.9     117.1
  latest sink:   u_frame_buffer.g_file[0].u_file.u_macro/rclk

The two north frame buffer files moved east with the new pin channels, 124 um and
140 um from the nearest leaf of the frame group's gated tree. Their pin buffers
stood at the pins and hung those long wires on the leaf's own feed. A pin more
than 40 um from its leaf now gets a BUFx12 beside the leaf, which drives the
wire. In a trial build the SS skew fell to 87.9 ps (SRAMs 436.6 to 495.3 ps).

Shift hold after global routing
-------------------------------

The same trial failed hold in shift mode at TT and FF by 5.9 ps on one
endpoint::

  scan_en (in)                                   230.9
  scan_en_port_buffer20698/Y (BUFx2)             247.1
  load_slew64432/Y (BUFx2)                       278.7
  u_ring_node.ring_out_hops[3]$_DFFE_PP_/SE      278.9   required 281.1

The load buffer comes from the design repair at global routing, which rebuilds
the scan_en tree after the shift-mode hold repair of the clock tree stage. That
repair had never timed the path at all: the shift SDC was read on top of the
functional one, whose case analysis holds scan_en low, so every scan_en path
stayed untimed in the shift pass. A shift-mode margin of 25 ps in the clock
tree stage (6,409 hold buffers) still missed by 1.7 ps, which showed that a
margin was not the cure.

The shift passes now take scan_en's case analysis and ring_clk off before they
read the shift SDC, and hold under the shift constraints is repaired a second
time after global routing, since that stage's design repair rebuilds the
scan_en tree. In the trial the clock tree stage's shift pass added 1,002 hold
buffers and the one after global routing 377, and the path above came to
+39.5 ps on the global routes' parasitics.

Not checked in this pass: the power ratios and the IR script, which were left to
the clean-checkout run that follows, and a whole run on the trial layouts.

# Edgestack-QAM

Edgestack-QAM is the quanta-burst align-and-merge engine of a low-light camera
processor for a 1,024 x 512 single-photon sensor, implemented in ASAP7 at 1.0 GHz.
The frame DMA streams each 64 x 64-pixel sensor tile's burst of binary frames
twice over a 32-bit AXI4-Stream input. On the align pass the engine sums every 15
frames into a three-level pyramid, and eight hardened `qam_tile` partitions match
sixteen patches per block against the reference block by SAD, coarse to fine. On
the merge pass every frame is shifted by its interpolated per-patch vector and
added into 12-bit counts, which leave as 48-bit beats of four pixels. Registers sit
on a daisy-chained ring with its own 50 MHz clock. The top, `qam_top`, holds the
eight tiles, 16 SRAMs and the stream, ring and merge logic.

![qam_top after placement](doc/images/qam_top_place.png)

The picture shows `qam_top` after detailed placement (`make pictures`): the north
row of tiles, the mirrored south row, and the band of pyramid, frame-buffer and
accumulator SRAMs between them.

## Targets and results

Figures come from the runs named in the last column, on the commit given there.
Targets that no run has measured yet are marked open.

| Target (specification) | Measured | Run, commit |
|---|---|---|
| `clk` 1.0 GHz at SS with 5% OCV, 30 ps setup uncertainty | tile +61.7 ps, top +9.6 ps worst setup slack after placement, ideal clocks | placement, bee87e9 |
| hold at SS and FF, 8 ps uncertainty | open: no clock tree yet | -- |
| `ring_clk` 50 MHz, scan shift 100 MHz | constrained; early constraint checks pass in both modes | `make ci`, e531595 |
| frame input 400 ps, merged output 500 ps, ring 9 ns, from the mean clock arrival | constrained; early checks pass; port slack after the tree open | `make ci`, e531595 |
| insertion delay at most 590 ps, skew within 100 ps | open: no clock tree yet | -- |
| idle at most 15% of full load | 11.0% at SS, 4.4% at TT (estimate, placed netlists, no clock tree) | First power estimate, working tree after 57d8fb8 |
| merge pass alone at most 40% of full load | 31.3% at SS, 24.0% at TT (estimate, as above) | First power estimate |
| static IR drop at most 3% at 1.25 times full load | open: not run | -- |
| SLVT at most 28% of instances | tile 5.9%, top 2.6%, whole about 5.1% after placement | placement, bee87e9 |
| tile square at 58% utilization, signal on M1 to M6 | 82.89 um square, 58% at the floorplan, 60% after placement repair; routing open | placement and layout check, bee87e9 |
| top channels between tiles at most 12 um, signal on M1 to M7 | 12 um channels (layout check); routing open | layout check, bee87e9 |
| frame input west, merged output east, clock and ring south | held by the layout check on both levels | layout check, bee87e9 |
| functional and scan shift modes, full scan, clock gating | scan flops swapped and stitched (2 chains a tile of 2,782 and 2,783 flops, 16 top chains of 360 or 361), clock gates kept; scan shift simulation open | placement, bee87e9 |
| input never stalls in the sustained workload | `input_stall_cycles` 0 | bench `test=workload`, 4aa4c58 |
| alignment at most 1,400 cycles | 763 at CANDIDATES 4; 1,263 at 2 and 579 at 8 | bench `test=workload`, `make param_runs`, 4aa4c58 |
| level hand-off at most 9 cycles | 9 | bench `test=workload`, 4aa4c58 |
| tile about 21,000 instances, top about 16,000 | tile 20,422 at CANDIDATES 4; top 37,142 own cells (plan corrected) | synthesis, bee87e9 |
| both levels signed off | not signed off: no whole `signoff run` yet | -- |

## Closed and open

Closed at commit bee87e9 (layout figures) and 5a20827 (bench and mutants):

- Full-size RTL of both levels, with the tile's `CANDIDATES` set to 4 from the first synthesis.
- Reference model, top testbench of twelve runs and tile testbench. All pass in the
  simulator and in the sign-off command's `bench` check at both levels. The four
  cases of the second review of the plan have directed tests, which pass.
- Constraints for both levels and modes; the sign-off command's early checks pass.
- Synthesis, floorplan, scan swap and stitching, and placement of both levels at
  1.0 GHz, with setup met at SS after placement. Equivalence of the tile's placed
  netlist with its RTL is proved in CI.
- The four-state reset run passes (`make reset_x`).
- First power estimate: the warp keeps two frames per read-modify-write.

Open:

- The tile level's mutant check catches 24 of 30 mutants over all modules, against
  85%; it stands in `signoff/pending`. The top's passes (26 of 30, and 17 of 20 in
  control logic) at commit 5a20827.
- Clock trees, hold, routing, GDS and the whole sign-off run of both levels, with
  insertion delay, skew, IR drop, DRC and LVS. Nothing is signed off.
- Coverage has not been run; it joins CI at RTL freeze.
- The scan shift simulation through every chain, flat timing across the hierarchy
  and the IR script are not written yet.
- Power figures rest on placed netlists without clock trees and on the
  specification's SRAM rule; the SRAM Liberty is typical only.

## Building and testing

The test command is `make ci`, which `.ci/run` calls. It runs the sign-off
command's source checks and testbench on both levels, the tile through global
placement with its placement checks, equivalence of that netlist with the RTL,
the sign-off command's early constraint checks on both levels and the layout
check (about 15 minutes on 8 cores).

| Target | What it makes |
|---|---|
| `make place` | both levels synthesized, floorplanned, scan-swapped and placed, a database per stage |
| `make pictures` | the layout pictures in `doc/images` |
| `make tile_bench` | the tile testbench, every vector compared with the model |
| `make param_runs` | the top testbench at CANDIDATES 2, 4 and 8 |
| `make reset_x` | the four-state reset run of the top from all-X |

`build/` is a scratch folder (a link to local disk is fine). Each stage reruns
only when the content of its inputs changes.

The project needs the sign-off command `signoff` (configurations in `signoff/`,
design descriptions in `designs/`), OpenROAD-flow-scripts with the ASAP7
platform, OpenROAD, Verilator and the tools listed in `tools/README.rst`. Only
`SIGNOFF PASS` from `signoff run` counts as signed off.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file; `rtl/models/` holds the SRAM simulation models |
| `tb/` | reference model, top and tile testbenches |
| `constraints/` | SDC for each level and mode |
| `flow/` | floorplan, pin, macro, power-grid, scan and placement scripts and settings |
| `tools/` | everything specific to the synthesis, layout, simulation and equivalence tools |
| `signoff/`, `designs/` | sign-off configurations with their locked limits, and design descriptions |
| `scripts/` | the project's own checks: layout check, power estimate, reset run, tile bench, parameter runs, pictures |
| `doc/` | plan, interface, integration notes and design-review table |
| `runs/` | table of runs and a record of each run that decided something |

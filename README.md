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

![qam_top after routing](doc/images/qam_top_layout.png)

The picture shows the routed `qam_top` (`make pictures`): the north row of tiles,
the mirrored south row, and the band of pyramid, frame-buffer and accumulator
SRAMs between them, where almost all of the top's wiring runs.

**The design is not signed off.** Both levels route clean and pass DRC, LVS,
timing and every other sign-off check, but the tile's mutant score is 24 of 30
against the 26 needed, so the tile's run is open on `mutants` and the top's on
`levels`, which waits for the tile (see below).

## Targets and results

Figures come from `make signoff SIGNOFF_ARGS=--record`, run once from a clean
checkout of commit b9b8461 with an empty build folder (run record Clean-checkout
sign-off). It rebuilt both levels to GDS, ran a whole `signoff run` on the tile
and then the top, and the project's own checks on the same layouts.

| Target (specification) | Measured | Run |
|---|---|---|
| `clk` 1.0 GHz at SS with 5% OCV, 30 ps setup uncertainty | tile +41.6 ps, top +42.0 ps (both modes, SS, TT and FF); flat over both levels +34.6 ps at SS | sign-off, flat timing |
| hold at SS, TT and FF, 8 ps uncertainty | tile +7.7 ps, top +4.4 ps worst (both modes); flat +4.4 ps at FF | sign-off, flat timing |
| `ring_clk` 50 MHz, scan shift 100 MHz on `clk` | timed in both modes at SS, TT and FF | sign-off |
| frame input 400 ps, merged output 500 ps, ring 9 ns, from the mean clock arrival | constrained and met in the functional mode at every corner at both levels; port-register skew checks pass | sign-off |
| insertion delay at most 590 ps, skew within 100 ps, every mode | 498.3 ps insertion and 87.1 ps skew at SS over every flop and SRAM of both levels (326.2 and 76.0 ps at FF), in both modes | flat timing |
| idle at most 15% of full load | 14.0% at SS, 5.7% at TT (routed netlists, extracted parasitics, SRAM rule) | power script |
| merge pass alone at most 40% of full load | 34.2% at SS, 25.7% at TT (as above) | power script |
| static IR drop at most 3% per rail at 1.25 times full load | 2.06% on VDD and 1.94% on VSS (tile 0.037% and top 1.61% on VDD at full load, summed and scaled) | sign-off `ir`, IR script |
| SLVT at most 28% of instances | tile 4.3%, top's own cells 15.4%, whole design 7.6% | Vt share script |
| tile square at 58% utilization, signal on M1 to M6 | 82.89 um square (outline from 58% of the scan netlist), 65.8% after the tree and hold repair; routing clean on M2 to M6 | sign-off, floorplan script |
| top channels between tiles at most 12 um, signal on M1 to M7 | 11.72 um; routing clean on M2 to M7, 0 DRC markers | sign-off, floorplan script |
| frame input west, merged output east, clock and ring south | held by the layout check on both levels | `make ci` |
| functional and scan shift modes, full scan, clock gating | 2 chains a tile (2,782 and 2,783 flops) and 16 top chains (3,142 to 3,144 flops); scan shift simulation passes at both levels | scan shift script |
| input never stalls in the sustained workload | `input_stall_cycles` 0 | bench `test=workload` |
| alignment at most 1,400 cycles | 763 at CANDIDATES 4 | bench `test=workload` |
| level hand-off at most 9 cycles without contention | 9 | bench `test=workload` |
| tile about 21,000 instances, top about 16,000 | tile 20,422 at CANDIDATES 4; top 37,183 own cells (plan corrected) | sign-off `size` |
| both levels signed off | tile SIGNOFF OPEN (`mutants`), top SIGNOFF OPEN (`levels`) | sign-off |

## RTL freeze

The RTL is frozen at commit dddf999; the RTL has not changed since d320d8f, and
the runs of this pass called for no RTL change. From here on, any RTL change needs
a reason from a report, a review or a failing test, and coverage runs in CI. The
outlines that the 58% tile utilization and the top floorplan give are:

| Level | Width (um) | Height (um) | Area (um2) | Run |
|---|---|---|---|---|
| `qam_tile` | 82.89 | 82.89 | 6,870.8 | sign-off of the tile, dddf999 |
| `qam_top` | 421.74 | 349.65 | 147,461.4 | floorplan script on the routed top, dddf999 |

The pin channels and clock changes after freeze kept both outlines; the clean
sign-off run of b9b8461 gives the same die areas.

## Closed and open

Closed at commit b9b8461:

- Full-size RTL of both levels, reference model, top testbench of twelve runs,
  tile testbench and the design review's directed tests, all passing.
- Both levels from synthesis to GDS (`make final-qam_top`), with scan chains, the
  tile's tree below its root gate, the top's H-tree, routing and fill. The top
  routes with no violation left after pin channels sized by load and a second
  detailed route (run record Top routing, band channels).
- `make signoff` from a clean checkout: every level rebuilt to GDS, a whole
  sign-off run on each, and every own check passing (scan shift at both levels,
  four-state reset run, flat timing at SS and FF in both modes, power ratios, IR
  at 1.25 times full load, SLVT share, floorplan figures). Both runs' figures
  stand in `runs/signoff.csv`.
- `qam_tile`: SIGNOFF OPEN, with only `mutants` open; `qam_top`: SIGNOFF OPEN,
  with only `levels` open, because the tile is. Routing, DRC, LVS, slack,
  electrical, clocks, IR, power, gate-level simulation, equivalence, crossings,
  coverage and the top's mutants (26 of 30 and 17 of 20) pass.

Open (each miss with its figure is in `signoff/pending`):

- The tile's mutant score is 24 of 30 against 26. Its six survivors change no
  port under any input that the interface allows: two are equivalent for every
  input, and four show only when the radius inputs change while the tile
  searches, which the interface forbids (run record Tile mutant survivors). No
  test from the specification can catch them, and the draw and RTL stay as they
  are, so the tile, and with it the top's `levels` check, stay open.
- Idle power keeps only 1.0 point of margin at SS (14.0% against 15%), mostly
  leakage. A Vt recovery pass on positive-slack cells would widen it; none has
  been run. The SRAM Liberty is typical only, so SRAM timing and power are
  estimates.
- Hold at FF keeps 4.4 ps at the top and 7.7 ps in the tile; flat timing over
  both levels agrees (+4.4 ps).
- The ring ready ports carry the ring's 9 ns in `signoff/qam_top.toml`; the locked
  limits give the ring ports only one direction each.
- The clean-checkout run took 2 h 17 min on this machine, most of it the
  top's DRC (about 75 minutes) and scan shift simulation (about 40 minutes).

## Building and testing

The test command is `make ci`, which `.ci/run` calls. It runs the sign-off
command's source checks, testbench and coverage on both levels, the mutant draws,
the tile through global placement with its placement checks, equivalence of that
netlist with the RTL, the sign-off command's early checks on both levels and the
layout check. The jobs run side by side on pinned cores. The top's mutant draw is
the longest job and gets ten cores, the tile's draw gets two, and the other jobs
take turns on the last three. For its early checks the top is synthesized on views
of the placed tile, so CI does not route the tile. A failing job stops only the
jobs that need its output, and the run ends with a list of the jobs that passed
and failed. CI takes about 12 minutes on an idle machine of 15 cores.

| Target | What it makes |
|---|---|
| `make final-qam_tile`, `make final-qam_top` | each level to GDS, a database per stage (the top builds the tile and its views first) |
| `make signoff` | both levels to GDS, a whole sign-off run on each, and the own checks below (`SIGNOFF_ARGS=--record` writes the figures to `runs/signoff.csv`) |
| `make own_checks` | scan shift through every chain, four-state reset run, flat timing at SS and FF in both modes, power ratios, IR at 1.25 times full load, SLVT share, floorplan figures |
| `make bumps` | the bump plan in `signoff/qam_top.bumps.toml` (generated, committed) |
| `make pictures` | the layout pictures in `doc/images` |
| `make tile_bench`, `make param_runs`, `make reset_x` | the tile testbench, CANDIDATES 2, 4 and 8, and the four-state reset run |

`build/` is a scratch folder (a link to local disk is fine). Each stage reruns
only when the content of its inputs changes.

The project needs the sign-off command `signoff` (configurations in `signoff/`,
design descriptions in `designs/`), OpenROAD-flow-scripts with the ASAP7
platform, OpenROAD, Verilator, Icarus Verilog and the tools listed in
`tools/README.rst`. Only `SIGNOFF PASS` from `signoff run` counts as signed off.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file; `rtl/models/` holds the SRAM simulation models |
| `tb/` | reference model, top and tile testbenches |
| `constraints/` | SDC for each level and mode |
| `flow/` | floorplan, pin, macro, power-grid, scan, clock-tree and routing scripts and settings |
| `tools/` | everything specific to the synthesis, layout, simulation and equivalence tools |
| `signoff/`, `designs/` | sign-off configurations with their locked limits, the bump plan, and design descriptions |
| `scripts/` | the project's own checks and helpers |
| `tests/` | benches of the own checks |
| `doc/` | plan, interface, integration notes, power and IR drop (`doc/power.rst`, with the workloads behind the figures) and design-review table |
| `runs/` | table of runs and a record of each run that decided something |

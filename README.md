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

**The design is not signed off.** The tile passes every sign-off check but its
mutant score and the run record; the top's routing does not close (see below).

## Targets and results

Figures come from the runs named in the last column. "Sign-off" is a whole
`signoff run` at the commit given; the own checks ran on the same layouts.

| Target (specification) | Measured | Run, commit |
|---|---|---|
| `clk` 1.0 GHz at SS with 5% OCV, 30 ps setup uncertainty | tile +41.6 ps; top met in both modes at SS, TT and FF; flat over both levels +34.6 ps at SS | sign-off, dddf999 |
| hold at SS, TT and FF, 8 ps uncertainty | tile +7.7 ps worst (both modes); top met in both modes at every corner; flat +4.7 ps at FF in shift mode | sign-off, dddf999 |
| `ring_clk` 50 MHz, scan shift 100 MHz on `clk` | timed in both modes at SS, TT and FF | sign-off, dddf999 |
| frame input 400 ps, merged output 500 ps, ring 9 ns, from the mean clock arrival | constrained and met in the functional mode at every corner at both levels; port-register skew checks pass | sign-off, dddf999 |
| insertion delay at most 590 ps, skew within 100 ps, every mode | 499.6 ps insertion and 83.6 ps skew at SS over every flop and SRAM of both levels (308.6 and 54.8 ps at FF), in both modes | flat timing, dddf999 |
| idle at most 15% of full load | 13.9% at SS, 5.6% at TT (routed netlists, extracted parasitics, SRAM rule) | power script, dddf999 |
| merge pass alone at most 40% of full load | 33.9% at SS, 25.4% at TT (as above) | power script, dddf999 |
| static IR drop at most 3% per rail at 1.25 times full load | sign-off's ir check passes at both levels at full load (tile 0.037% against its 0.6%, top within its 1.8%); the 1.25-times sum script has not run on the final top report | sign-off and IR script, dddf999 |
| SLVT at most 28% of instances | tile 4.3%, top's own cells 15.6%, whole design 7.6% | Vt share script, dddf999 |
| tile square at 58% utilization, signal on M1 to M6 | 82.89 um square (outline from 58% of the scan netlist), 65.8% after the tree and hold repair; routing clean on M2 to M6 | sign-off and floorplan script, dddf999 |
| top channels between tiles at most 12 um, signal on M1 to M7 | 11.72 um; signal on M2 to M7, but 1,438 router violations left | floorplan script, sign-off, dddf999 |
| frame input west, merged output east, clock and ring south | held by the layout check on both levels | `make ci`, dddf999 |
| functional and scan shift modes, full scan, clock gating | 2 chains a tile (2,782 and 2,783 flops) and 16 top chains; scan shift simulation: tile passes, top passes (16 chains of 3,142 to 3,144 flops) | scan shift script, dddf999 |
| input never stalls in the sustained workload | `input_stall_cycles` 0 | bench `test=workload`, sign-off, dddf999 |
| alignment at most 1,400 cycles | 763 at CANDIDATES 4 | bench `test=workload`, sign-off, dddf999 |
| level hand-off at most 9 cycles without contention | 9 | bench `test=workload`, sign-off, dddf999 |
| tile about 21,000 instances, top about 16,000 | tile 20,422 at CANDIDATES 4; top 37,142 own cells (plan corrected) | synthesis, sign-off `size`, dddf999 |
| both levels signed off | not signed off (see Closed and open) | sign-off, dddf999 |

## RTL freeze

The RTL is frozen at commit dddf999; the RTL has not changed since d320d8f, and
the runs of this pass called for no RTL change. From here on, any RTL change needs
a reason from a report, a review or a failing test, and coverage runs in CI. The
outlines that the 58% tile utilization and the top floorplan give are:

| Level | Width (um) | Height (um) | Area (um2) | Run |
|---|---|---|---|---|
| `qam_tile` | 82.89 | 82.89 | 6,870.8 | sign-off of the tile, dddf999 |
| `qam_top` | 421.74 | 349.65 | 147,461.4 | floorplan script on the routed top, dddf999 |

## Closed and open

Closed at commit dddf999:

- Full-size RTL of both levels, reference model, top testbench of twelve runs,
  tile testbench and the design review's directed tests, all passing.
- Both levels from synthesis to GDS (`make final-qam_top`), with scan chains, the
  tile's tree below its root gate, the top's H-tree, routing and fill.
- `qam_tile`: a whole sign-off run with `--record` gives SIGNOFF OPEN, with only
  `mutants` open (24 of 30); slack, clocks, IR, DRC, LVS, gate-level simulation
  and every other check pass, and its figures stand in `runs/signoff.csv`.
- Coverage passes at both levels (tile 100%, top 100% of lines and 99.86% of
  branches, with reasoned exclusions), and CI runs it.

Open (each miss with its figure is in `signoff/pending`):

- `qam_top` routing does not close: 1,438 router violations remain at the junction
  of the west pyramid pairs' pin channel with the middle channel, where the summer
  writes and the fetch unit reads four 256-bit SRAMs. They give 150 LVS shorts
  and one pin 3 ps over its slew limit. Three band layouts and three other trials
  are in `runs/`; the next step is a floorplan that spreads those four SRAMs' pin
  edges, then an ECO on the routed database for what is left.
- The tile's mutant score is 24 of 30 against 85%; its six survivors change
  nothing at the ports in any state the top can drive.
- The top has no row in `runs/signoff.csv` until its routing closes.
- The IR script that scales both levels' drops to 1.25 times full load has not run
  on a final top report (listed in `signoff/pending`).
- `make signoff` has not yet been run from a clean checkout; its steps were run
  one by one on the layouts of dddf999 (run record Top and tile sign-off,
  second pass). The top's scan shift simulation takes about 46 minutes.
- Idle power keeps only 1.1 points of margin at SS (13.9% against 15%), mostly
  leakage. The SRAM Liberty is typical only, so SRAM timing and power are
  estimates.
- The ring ready ports carry the ring's 9 ns in `signoff/qam_top.toml`; the locked
  limits give the ring ports only one direction each.

## Building and testing

The test command is `make ci`, which `.ci/run` calls. It runs the sign-off
command's source checks, testbench and coverage on both levels, the mutant draws,
the tile through global placement with its placement checks, equivalence of that
netlist with the RTL, the sign-off command's early checks on both levels and the
layout check (about 31 minutes on this machine).

| Target | What it makes |
|---|---|
| `make final-qam_tile`, `make final-qam_top` | each level to GDS, a database per stage (the top builds the tile and its views first) |
| `make signoff` | both levels to GDS, a whole sign-off run on each, and the own checks below |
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
| `doc/` | plan, interface, integration notes and design-review table |
| `runs/` | table of runs and a record of each run that decided something |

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

The picture shows the routed `qam_top` of release 1.2 (`make pictures`): the
north row of tiles, the mirrored south row, and the band of pyramid,
frame-buffer and accumulator SRAMs between them, where almost all of the top's
wiring runs. The ECO's 111 new cells sit in that band around the window fetch
([picture](doc/images/qam_top_eco_cells.png)).

**The design is not signed off.** Both levels route clean and pass DRC, LVS,
timing, electrical rules, power, IR drop and every other sign-off check but one:
the tile's mutant score is 24 of 30 against the 26 needed, so the tile's run is
open on `mutants` and the top's on `levels`, which waits for the tile (see
below). Release 1.2 is commit 6dd32de, the first that holds its figures, with that
row open: the top of release 1.1 with one functional ECO, in which the window
fetch refuses the requests of a tile being reset. Release 1.1 is commit 139a72b
(run record Release 1.1). Release 1.0 is commit b2048e2, not 4e80363 as first stated (run record
Release 1.0).

## Targets and results

Figures come from `make signoff SIGNOFF_ARGS=--record`, run once from a clean
checkout of commit 2ccd9ab with an empty build folder, at 6 layout threads (run
record Release 1.2). It rebuilt both levels of release 1.1 to GDS, ran the ECO
on the top, ran a whole `signoff run` on the tile and then on the ECO's top,
built the hand-off views and ran the project's own checks on the same layouts,
and exited 0 after 1 h 57 min. Release 1.2 is the first commit that holds these
figures in `runs/signoff.csv`, and it differs from 2ccd9ab in documents,
records, pictures and scripts that `make signoff` does not call.

| Target (specification) | Measured | Run |
|---|---|---|
| `clk` 1.0 GHz at SS with 5% OCV, 30 ps setup uncertainty | tile +30.0 ps, top +16.4 ps (both modes, SS, TT and FF); flat over both levels +20.0 ps at SS | sign-off, flat timing |
| hold at SS, TT and FF, 8 ps uncertainty | tile +7.2 ps, top +5.6 ps worst (at FF, shift mode); flat +5.5 ps at FF | sign-off, flat timing |
| `ring_clk` 50 MHz, scan shift 100 MHz on `clk` | timed in both modes at SS, TT and FF | sign-off |
| frame input 400 ps, merged output 500 ps, ring 9 ns, from the mean clock arrival | met in the functional mode at every corner at both levels; port-register skew checks pass | sign-off, flat timing |
| insertion delay at most 590 ps, skew within 100 ps, every mode | 509.8 ps insertion and 80.8 ps skew at SS over every flop and SRAM of both levels (321.7 and 59.5 ps at FF), in both modes | flat timing |
| idle at most 15% of full load | 8.1% at SS, 4.7% at TT (every pin's activity simulated on the final netlists, extracted parasitics, SRAM rule) | power script |
| merge pass alone at most 40% of full load | 35.4% at SS, 30.1% at TT (as above), of 35.25 mW at SS | power script |
| static IR drop at most 3% per rail at 1.25 times full load | 1.40% on VDD and 1.52% on VSS (tile 0.135% and top 1.084% on VSS at full load, summed and scaled) | sign-off `ir`, IR script |
| SLVT at most 28% of instances | tile 1.06%, top's own cells 0.21%, whole design 0.86% | Vt share script |
| tile square at 58% utilization, signal on M1 to M6 | 82.89 um square (outline from 58% of the scan netlist), 63.5% after routing; routing clean on M2 to M6 | sign-off, floorplan script |
| top channels between tiles at most 12 um, signal on M1 to M7 | 11.72 um; routing clean on M2 to M7, 0 DRC markers | sign-off, floorplan script, layout check |
| frame input west, merged output east, clock and ring south | both levels' pins on their edges, placed and routed | layout check (`make ci`, `make signoff`) |
| functional and scan shift modes, full scan, clock gating | 2 chains a tile (2,782 and 2,783 flops) and 16 top chains (3,160 to 3,162 flops); scan shift simulation passes at both levels; 6 clock gates at the top, 31 in each tile | scan shift script, layout check |
| input never stalls in the sustained workload | `input_stall_cycles` 0 | bench `test=workload` |
| alignment at most 1,400 cycles | 763 at CANDIDATES 4 | bench `test=workload` |
| level hand-off at most 9 cycles without contention | 9 | bench `test=workload` |
| tile about 21,000 instances, top about 16,000 | tile 20,422 synthesized and 24,257 placed at CANDIDATES 4; top 37,600 own cells synthesized and 58,718 placed (plan corrected) | sign-off `size` |
| ECO: ports, pins, outline, placement and clock tree of release 1.1 kept | `frozen` passes; 115 cells added, 47 removed, 0 resized or moved; `equiv` and `rtl` prove the layout equal to the patched RTL | sign-off |
| both levels signed off | tile SIGNOFF OPEN (`mutants`), top (`qam_top_eco`) SIGNOFF OPEN (`levels`) | sign-off |

## RTL freeze

The RTL was frozen at commit dddf999. The top's RTL changed once since, for
release 1.1, with the power report as its reason: every pin's simulated activity
put the merge pass at 44.4% of full load at SS, over its limit (design review,
DR-15). The warp now takes four frames per read-modify-write, and the vector
unit and the warp's sum register have clock gates of their own.

For release 1.2 the window fetch refuses a tile's request while that tile's
reset register is low, so that no window or vector goes to a tile being reset
after an abort (design review, DR-16; interface, section Cancel and tile
reset). This change is an ECO. The RTL of release 1.1 stays in `rtl/` as the
frozen design, from which make rebuilds the released layouts, and the change
is the patch `eco/rtl.patch`, which make applies to a copy in `build/eco/rtl`.
The ECO's own sign-off configuration, `signoff/qam_top_eco.toml`, has the same
limits, a `[frozen]` table against the rebuilt top of release 1.1, and the new
top bench. The tile's RTL has not changed, and the locked benches are
unchanged. The outlines are
fixed numbers in the flow (`flow/qam_tile/floorplan.mk`,
`flow/qam_top/floorplan.mk`) and goals of the sign-off limits:

| Level | Width (um) | Height (um) | Area (um2) | Run |
|---|---|---|---|---|
| `qam_tile` | 82.89 | 82.89 | 6,870.8 | sign-off of the tile, dddf999; again at 4ffefdf |
| `qam_top` | 421.74 | 349.65 | 147,461.4 | floorplan script on the routed top, dddf999; again at 4ffefdf |

## Closed and open

Closed at release 1.2 (layouts of 2ccd9ab):

- The window fetch refuses a tile's request while that tile's reset register is
  low. The interface states the outcome in every cycle from the cancel to the
  first cycle after the release, DR-16 records the case, and `make
  fetch_reset_check` (in CI and `make signoff`) sees the unit bench fail on the
  frozen RTL and pass on the patched one. The new top bench is an extra bench
  of the ECO's sign-off.
- The change is an ECO on the routed top of release 1.1, rebuilt from `rtl/`
  and equal to it in sign-off's figures. The patch is found by simulation of
  both synthesized netlists at every endpoint (40 registers), copied by query
  and swept of dead gates, and the new cells are placed with every other cell
  locked (run record ECO of the window fetch). `frozen`, `equiv` and `rtl` pass.
- The flow-to-sign-off difference on the top's worst path is explained: 28.5 ps,
  all of it in the extraction (plan, section Timing budgets; run record Window
  bus slack, flow against sign-off). The ECO reads the slack before and after
  on sign-off's extractions (`make eco_slack`): 28.6 ps lost on paths through
  the nets it taps, which keep 11 ps more than the top's worst path.

Closed at release 1.1 (layouts of 4ffefdf), and again in release 1.2:

- Full-size RTL of both levels, reference model, top testbench of twelve runs,
  a second top bench for aborts, resets and extreme radii at the tile ports,
  tile testbench and the design review's directed tests, all passing. `tb/` is
  locked.
- Both levels from synthesis to GDS (`make final-qam_top`), with scan chains,
  the tile's tree below its root gate, the top's H-tree, routing, threshold
  recovery and fill. Both route with no violation left.
- Power from the activity of every pin: the workload runs on both levels' final
  netlists and each window is read into the timer, and a pin without activity
  fails the run. The tile's figure agrees with sign-off's (3.315 against
  3.313 mW at TT). The release 1.0 script propagated activity from the flops and
  gave a tile twice that, mostly in the SAD adder trees and the window shifter's
  row selects (run records Power trace against sign-off and Power from every
  pin).
- The merge pass within its limit with 4.6 points to spare at SS, and idle with
  6.9, after the changes above. `make clock_gate_check` compares the gated vector
  unit with a free-running copy in every test of both benches.
- Threshold recovery: the tile keeps 20 ps of setup slack and the top 30 ps,
  which costs no measurable power at the top (plan, section Power).
- `make signoff` from a clean checkout: both levels rebuilt to GDS, a whole
  sign-off run on each, the hand-off views and every own check passing (scan
  shift at both levels, four-state reset run, clock gate check, flat timing at SS
  and FF in both modes, power ratios, IR at 1.25 times full load, SLVT share,
  floorplan figures, the layout check of both routed levels, views read back and
  timed against the flat timing).
- `qam_tile`: SIGNOFF OPEN, with only `mutants` open; the top (`qam_top` in
  release 1.1, `qam_top_eco` in release 1.2): SIGNOFF OPEN, with only `levels`
  open, because the tile is. Routing, DRC, LVS, slack,
  electrical, clocks, IR, power, gate-level simulation, equivalence, crossings,
  coverage and the top's mutants (26 of 30 and 17 of 20) pass.
- The layout check traces the scan enable and the chains through the buffers and
  inverters that the layout adds, and at the top through the tiles' scan ports,
  and checks pin edges and channels. It fails on seven edits of the placed top.
  CI places the top to run it (run record Layout check of buffered scan nets).
- Hand-off views with Liberty of both modes at SS, TT and FF, each corner
  written in a session of its own (integration notes, section Views), power and
  IR figures with their workloads (`doc/power.rst`) and the integration notes
  (`doc/integration.rst`).

Open (each miss with its figure is in `signoff/pending`):

- The tile's mutant score is 24 of 30 against 26, after three attempts: the
  tile bench as an extra bench (which a release does not count), a second top
  bench that drives every sequence the top can produce at the tile's ports, and
  longer proofs, which stop at their frame bound either way. Two survivors (5
  and 12) changed no port in 15,000 simulated alignments. That they change none
  for any input is reasoning only, because sign-off's proof found a difference
  for 5 in its model and stopped undecided for 12. The other four stopped
  undecided too, and by reasoning they show only when the radius inputs change
  while the tile searches, which the top never does (run record Tile mutant
  survivors). The draw and the RTL stay as they are, so the tile, and with it
  the top's `levels` check, stay open, and `signoff run --release` fails on
  both levels (run record Release 1.0; not run again for releases 1.1 and
  1.2). The draws of both levels did not move on the ECO's RTL.
- No crosstalk or noise analysis runs. Sign-off times none, and the layout
  tool's crosstalk repairs are off in both flows. Nine port nets cross a whole
  tile on M7, and the longest nets into the tiles are pattern-bus branches of
  about 240 um with slews up to 228 ps at SS (`make nets_over_tiles`;
  integration notes, section Crosstalk and noise).
- Setup and hold margins at the top are thin: +16.4 ps of setup in sign-off, on
  the window bus into `u_tile_3`, which sign-off reads 28.5 ps worse than the
  flow, and +5.6 ps of hold at FF in shift mode. The flow's own timing of the top
  is optimistic on long single-layer wires, and the threshold recovery of the
  frozen flow still reads the flow's extraction.
- The released layouts hold no spare cells, so any later change places new
  cells on the base layers (integration notes, section ECO and spare cells).
- The SRAM Liberty is typical only, so SRAM timing and power are estimates, and
  the power figures count no glitches.
- The ring ready ports carry the ring's 9 ns in `signoff/qam_top.toml`; the
  locked limits give the ring ports only one direction each.

Noticed and left alone:

- The frozen flow's comment in `flow/qam_top/route.mk` still says that sign-off
  reads the window buses about 18 ps worse. It was left, since the frozen
  design's scripts stay as they are.
- The run record Tile mutant survivors gives both 15 runs of 2,000 alignments
  and 15,000 alignments in all, which disagree.
- The SPEF views of a level are one extraction written under each corner's name,
  since the kit has one set of RC rules.
- The top's functional Liberty views are written with the tile's functional
  views, and its flow repairs shift-mode hold with them too, so paths into the
  tiles' `scan_en` are timed there only by the flat timing and the shift views
  (integration notes, section Views).

## Building and testing

The test command is `make ci`, which `.ci/run` calls. It runs the sign-off
command's source checks, testbench and coverage on the tile and on the ECO's
top (patched RTL, with the new top bench), the mutant draws of both, the tile
through global placement with its placement checks, equivalence of that netlist
with the RTL, the sign-off command's early checks on the tile, the frozen top
and the ECO's top, the frozen top through detailed placement, the layout check
of both levels with its test cases, the clock gate check and the fetch's
refusal test. The jobs run side by side on pinned cores. The top's mutant draw
is the longest job and gets ten cores, the tile's draw gets two, and the other
jobs take turns on the last three. For its early checks and its layout check the
top is synthesized and placed on views of the placed tile, so CI does not route
the tile. A failing job stops only the jobs that need its output, and the run
ends with a list of the jobs that passed and failed. From a fresh checkout of
b102513 with an empty HOME, `.ci/run` passed in 15 min 48 s with the top's draw
on six cores, beside the release run (run record Release 1.2).

| Target | What it makes |
|---|---|
| `make final-qam_tile`, `make final-qam_top` | each level to GDS, a database per stage (the top builds the tile and its views first); for the top this is the frozen base of release 1.1 |
| `make eco-qam_top` | the ECO on the rebuilt base: the patched RTL synthesized, sign-off's extraction of the base, the patch, the ECO stage and the final steps, into `build/qam_top/results/asap7/qam_top/eco` |
| `make fetch_reset_check` | the fetch's unit bench on the frozen RTL (must fail on its refusal check) and on the patched RTL (must pass), and the new top bench on both |
| `make eco_slack` | setup and hold at the changed logic on sign-off's extraction of the base and of the ECO, both modes (a report, after `make signoff`) |
| `make signoff` | both levels to GDS, the top's ECO, a whole sign-off run on the tile and on the ECO's top, and the own checks below (`SIGNOFF_ARGS=--record` writes the figures to `runs/signoff.csv`) |
| `make own_checks` | scan shift through every chain, four-state reset run, flat timing at SS and FF in both modes, power ratios, IR at 1.25 times full load, SLVT share, floorplan figures, layout check of both routed levels |
| `make layout_check-qam_tile`, `make layout_check-qam_top`, `make layout_check_cases` | the layout check of the placed tile and top, and the seven edits of the placed top on which it must fail (`tests/cases/layout_check`) |
| `make views`, `make views_check` | the hand-off views of both levels in `build/views` (GDS, LEF, Liberty of the functional and shift modes at SS, TT and FF, netlists, SPEF, SDC), and their check against the flat timing (integration notes, section Views) |
| `make power`, `make ir_scaled` | power of the three workload windows at SS and TT from every pin's simulated activity, and static drop at 1.25 times full load (after `make signoff`) |
| `make clock_gate_check` | every test of both benches with a free-running copy of the vector unit beside the gated one |
| `make power_trace` | the release 1.0 power script beside the gate-level figures and sign-off's, cell by cell (a report) |
| `make nets_over_tiles` | the top's nets with the most wire over the tiles, with slew and load at SS (a report) |
| `make cell_kinds` | each routed level's cells by the step that added them (a report) |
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
| `rtl/` | SystemVerilog RTL of the frozen design, one module per file; `rtl/models/` holds the SRAM simulation models |
| `eco/` | the RTL change of the ECO, as a patch on a copy of `rtl/` |
| `tb/` | reference model, top and tile testbenches |
| `constraints/` | SDC for each level and mode |
| `flow/` | floorplan, pin, macro, power-grid, scan, clock-tree and routing scripts and settings |
| `tools/` | everything specific to the synthesis, layout, simulation and equivalence tools |
| `signoff/`, `designs/` | sign-off configurations with their locked limits, the bump plan, and design descriptions |
| `scripts/` | the project's own checks and helpers |
| `tests/` | benches of the own checks |
| `doc/` | plan, interface, integration notes, power and IR drop (`doc/power.rst`, with the workloads behind the figures) and design-review table |
| `runs/` | table of runs and a record of each run that decided something |

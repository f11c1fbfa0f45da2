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

The picture shows the routed `qam_top` of the release 1.4 run, commit bc24459 (`make pictures`): the
north row of tiles, the mirrored south row, and the band of pyramid,
frame-buffer and accumulator SRAMs between them, where almost all of the top's
wiring runs.

**The design is not signed off.** Both levels route clean and pass DRC, LVS,
timing, electrical rules, power, IR drop and every other sign-off check but one:
the tile's mutant score is 24 of 30 against the 26 needed, so the tile's run is
open on `mutants` and the top's on `levels`, which waits for the tile. Release
1.4 is the commit after bc24459 that holds its release run's figures in
`runs/signoff.csv` (run record Release 1.4). It mends two faults of the top's
RTL: an align pass's first beat with `tlast` set now aborts its burst as a
framing error, and the `clk` domain takes no configuration or status transfer
while `ring_rst_n` is low, so that at power-up `tready` stays low until the
ring's reset values are loaded. The top is laid out afresh from that RTL; the
tile is release 1.3's. Release 1.3 is the commit after 6c1d77b (run record
Release 1.3), release 1.2 commit 6dd32de (run record Release 1.2), release 1.1
commit 139a72b (run record Release 1.1) and release 1.0 commit b2048e2 (run
record Release 1.0).

## Targets and results

Figures come from `make signoff SIGNOFF_ARGS=--record`, run from a clean
checkout of commit bc24459 with an empty build folder, at 6 layout threads (run
record Release 1.4, section Release run). It laid out both levels from `rtl/`,
ran a whole `signoff run` on the tile and then on the top, built the hand-off
views and ran the project's own checks on the same layouts, in 1 h 58 min, and
exited 0. The tile outline figures are the first release 1.3 run's, with the
same outlines and pins. Commit bc24459 and the release commit differ only in
documents, records, the layout picture and `signoff/pending`.

| Target (specification) | Measured | Run |
|---|---|---|
| `clk` 1.0 GHz at SS with 5% OCV, 30 ps setup uncertainty | tile +31.8 ps, top +35.3 ps (both modes, SS, TT and FF); flat over both levels +26.6 ps at SS | sign-off, flat timing |
| hold at SS, TT and FF, 8 ps uncertainty | tile +9.3 ps, top +9.1 ps worst; flat +9.1 ps at FF | sign-off, flat timing |
| `ring_clk` 50 MHz, scan shift 100 MHz on `clk` | timed in both modes at SS, TT and FF | sign-off |
| frame input 400 ps, merged output 500 ps, ring 9 ns, from the mean clock arrival | met in the functional mode at every corner at both levels; port-register skew checks pass | sign-off, flat timing |
| insertion delay at most 590 ps, skew within 100 ps, every mode | 479.4 ps insertion and 83.8 ps skew at SS over every flop and SRAM of both levels (310.8 and 67.8 ps at FF), in both modes | flat timing |
| idle at most 15% of full load | 8.5% at SS, 5.0% at TT (every pin's activity simulated on the final netlists, extracted parasitics, SRAM rule) | power script |
| merge pass alone at most 40% of full load | 36.0% at SS, 30.6% at TT (as above), of 34.89 mW at SS | power script |
| static IR drop at most 3% per rail at 1.25 times full load | 1.48% on VDD and 1.49% on VSS (tile 0.128% and top 1.060% on VDD at full load, summed and scaled) | sign-off `ir`, IR script |
| SLVT at most 28% of instances | tile 1.98%, top's own cells 0.37%, whole design 1.62% | Vt share script |
| tile square at 58% utilization, signal on M1 to M6 | 82.89 um square (outline from 58% of the scan netlist), 61.5% after routing (first release 1.3 run); routing clean on M2 to M6 | sign-off, floorplan script |
| top channels between tiles at most 12 um, signal on M1 to M7 | 11.72 um; routing clean on M2 to M7, 0 DRC markers | sign-off, floorplan script, layout check |
| frame input west, merged output east, clock and ring south | both levels' pins on their edges, each at its release 1.2 position | layout check, pin files |
| functional and scan shift modes, full scan, clock gating | 2 chains a tile (2,782 and 2,783 flops) and 16 top chains (3,160 to 3,162 flops), ordered inside each clock branch; scan shift simulation passes at both levels; 6 clock gates at the top, 31 in each tile | scan shift script, layout check |
| input never stalls in the sustained workload | `input_stall_cycles` 0 | bench `test=workload` |
| a block aligned in about 650 cycles at four candidates | 763 at CANDIDATES 4, missed because the contention of eight tiles on the window and patch buses adds 129 to the tile's own 634; within the project's own bound of 1,400 cycles (design plan, section Align schedule) | bench `test=workload` |
| level hand-off at most 9 cycles without contention | 9 | bench `test=workload` |
| tile about 21,000 instances, top about 16,000 | tile 20,422 synthesized and 22,312 placed at CANDIDATES 4; top 37,602 cells synthesized with the 24 macros and 51,162 placed (plan corrected) | sign-off `size` |
| both levels signed off | tile SIGNOFF OPEN (`mutants`), top SIGNOFF OPEN (`levels`) | sign-off |

Against release 1.3, the top's hold buffers fell from 3,580 to 3,244 and its
timing-repair buffers from 6,854 to 6,206, its placed cells from 53,578 to
51,162 and the whole design's from 232,074 to 229,674. Synthesis of the mended
RTL gave 1,462 fewer top cells for 3 more registers and nearly the same area,
which was not traced. Sign-off's power of the top rose from 71.632 to 71.715
mW, still under release 1.2's 72.188 mW, and the power script's idle rose from
2.92 to 2.96 mW at SS, a listed miss against release 1.2's 2.86 mW (below; run
record Release 1.4). The tile is unchanged.

## RTL freeze

The RTL was frozen at commit dddf999. The top's RTL has changed three times
since, each for a report or a failing test. For release 1.1 the power report was
the reason: every pin's simulated activity
put the merge pass at 44.4% of full load at SS, over its limit (design review,
DR-15). The warp now takes four frames per read-modify-write, and the vector
unit and the warp's sum register have clock gates of their own.

For release 1.2 the window fetch refuses a tile's request while that tile's
reset register is low, so that no window or vector goes to a tile being reset
after an abort (design review, DR-16; interface, section Cancel and tile
reset). Release 1.2 made that change as an ECO on the routed top of release
1.1. From release 1.3 on it is part of `rtl/`, from which the top is laid out
afresh. The release 1.1 window fetch is rebuilt by the reverse patch in
`tests/cases/fetch_reset`, on which `make fetch_reset_check` requires the unit
bench to fail. The ECO stage (`make eco-qam_top ECO_PATCH=FILE`) stays for the
next change on a released top. It was last run at commit 6dd32de on the top of
release 1.1 (commit 139a72b), for release 1.2 (integration notes, section ECO
and spare cells), and it is neither part of `make signoff` nor of CI.

For release 1.4 two faults found in the top's RTL are mended (interface,
sections Framing errors and abort and Reset): an align pass's first beat with
`tlast` set had been taken as a clean start, and at power-up the `clk` domain
could take a transfer from a ring domain that had not yet been reset. The top
is laid out afresh from the mended RTL, and `make framing_check` and `make
power_up_check` fail on the RTL before it. The tile's RTL has not changed, and
the locked benches are unchanged. The outlines are
fixed numbers in the flow (`flow/qam_tile/floorplan.mk`,
`flow/qam_top/floorplan.mk`) and goals of the sign-off limits, and every pin of
both levels is placed at its release 1.2 position (`flow/qam_tile/pins.tcl`,
`flow/qam_top/pins.tcl`):

| Level | Width (um) | Height (um) | Area (um2) | Run |
|---|---|---|---|---|
| `qam_tile` | 82.89 | 82.89 | 6,870.8 | sign-off of the tile, dddf999; again at 4ffefdf |
| `qam_top` | 421.74 | 349.65 | 147,461.4 | floorplan script on the routed top, dddf999; again at 4ffefdf |

## Closed and open

Closed at release 1.4 (layouts of bc24459):

- An align pass's first beat with `tlast` set starts its burst and aborts it at
  once, with `FRAME_ERROR`, `ABORTED`, a zero tile and the merge pass dropped
  with `MERGE_DROPPED`, from idle and when it ends a burst in progress
  (`make framing_check`, also an extra bench of the top's sign-off).
- The `clk` domain synchronizes `ring_rst_n` by three stages of its own and
  takes no configuration or status transfer while it reads low. In every
  power-up run `tready` stays low until `ring_rst_n` is released and the reset
  values are loaded (`make power_up_check`: 5 four-state runs from a
  waiting request, 24 from random two-state power-up states, and a port-level
  bench of the edges at which `ring_rst_n` stops the transfers, also an extra
  bench). Both checks fail on the RTL before the mend (run record Release 1.4).
- The interface and integration notes give what a verifier of the ports had to
  guess: the status copy during `rst_n`, the copy's 0.25 us bound, the ring
  node's order and read-back, the `STATUS` bits, `tready` after a waiting first
  beat and an error beat, the tile's registered `rst_n`, `req_handoff`, late
  window rows, the reload bound and the minimum length of `ring_rst_n`.
- Hold is +9.1 ps at the top and flat (+5.6 and +7.0 ps in release 1.3), and
  the flat skew at SS is 83.8 ps (93.4 ps).

Closed at release 1.3 (layouts of 6c1d77b):

- Every hold buffer of release 1.2 and the top's repair buffers are traced to
  the paths and nets that they serve, with a cause and a fix for each class and
  the counts that the fixes left, predicted and measured (run record Hold and
  repair buffers; `make hold_buffers`, `make repair_buffers`, `make
  stage_cells`). Hold buffers fell from 2,081 to 459 a tile and from 5,542 to
  3,580 at the top (293 and 2,355 in the first release 1.3 run), and the top's
  timing and design repair from 14,885 to 10,100.
- Placed cells and sign-off's power fell at each level, with the power
  script's full load at SS and TT and no setup margin given away (idle did not
  fall; see Open):
  sign-off's setup at SS is +31.8 ps at the tile, +35.1 ps at the top and
  +26.6 ps flat, against +30.0, +16.4 and +20.0 ps, and hold is positive at
  every corner, mode and level. Sign-off's power of the top is 71.632 mW against
  72.188 mW. The earlier release 1.3 runs had missed it, each tile 10 to 31 uW
  over release 1.2's: its clock tree drew 14 to 17 uW more with BUFx12 leaves,
  and its flops 8 to 13 uW more with scan hops kept inside their clock branch
  (run record Release 1.3, section Tile power by cell class).
- Every step after detailed routing times on sign-off's extraction of the
  detailed route, and the flow's last timing agrees with sign-off's in each
  mode at SS and FF to within 1.6 ps, against 6.4 ps before (run record Flow and
  sign-off slack by mode and corner; first release 1.3 run). The tile's Liberty
  views and the hand-off SPEF views are written on sign-off's extraction.
- The window fetch's refusal of a tile in reset is in `rtl/`, and the top is
  laid out from it. `tb/` equals the lock and passes. The unit bench still fails
  on release 1.1's fetch, rebuilt by a reverse patch.
- Every pin of both levels is at its release 1.2 position, and the outlines and
  tile placement are unchanged.
- The run record Tile mutant survivors states what was run: the six survivors'
  request traces equalled the unmutated RTL's in 15 runs of 1,000 alignments,
  15,000 in all.

Closed at release 1.1 and again in releases 1.2 to 1.4:

- Full-size RTL of both levels, reference model, top testbench of twelve runs,
  a second top bench for aborts, resets and extreme radii at the tile ports,
  tile testbench and the design review's directed tests, all passing. `tb/` is
  locked.
- Both levels from synthesis to GDS (`make final-qam_top`), with scan chains,
  the tile's tree below its root gate, the top's H-tree, routing, threshold
  recovery and fill. Both route with no violation left.
- Power from the activity of every pin: the workload runs on both levels' final
  netlists and each window is read into the timer, and a pin without activity
  fails the run (run records Power trace against sign-off and Power from every
  pin).
- `make signoff` from a clean checkout: both levels to GDS, a whole sign-off
  run on each, the hand-off views and every own check (scan shift at both
  levels, four-state reset run, clock gate check, fetch reset check, flat timing
  at SS and FF in both modes, power ratios, IR at 1.25 times full load, SLVT
  share, floorplan figures, the layout check of both routed levels, views read
  back and timed against the flat timing), and from release 1.4 the framing
  and power-up checks. In the release 1.4 run every one passed.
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
  both levels (run record Release 1.0; not run again since).
- The worst block alignment in the sustained workload is 763 cycles at
  CANDIDATES 4, against the specification's about 650 (in `signoff/pending`).
  The tile alone takes 634 cycles at the top's minimum latency, and the
  contention of eight tiles on the window and patch buses adds the rest. The
  project's own bound of 1,400 cycles, which the buffers set, is met (design
  plan, section Align schedule).
- No crosstalk or noise analysis runs. Sign-off times none, and the layout
  tool's crosstalk repairs are off in both flows (integration notes, section
  Crosstalk and noise).
- Idle power, from the power script on every pin's activity, rose: 2.96 mW at
  SS against release 1.2's 2.86 mW, and 2.08 against 1.97 mW at TT (2.92 and
  2.02 mW in release 1.3; in `signoff/pending`). In idle the tiles are stopped
  at their root gates, so their share is leakage, and the tile's leakage at TT
  in sign-off's power is 11.80 uW against 11.35 uW in release 1.2, most of the
  rise in its logic (5.62 against 4.95 uW). Why the threshold recovery left
  more logic leaking on this tile was not traced. The top's own idle share is
  1.69 mW at SS. The first two release 1.3 runs had met this target (2.72 and
  2.75 mW) and missed sign-off's power; release 1.4 meets sign-off's power, full
  load and the ratios.
- Margins are thin: hold +9.3 ps at the tile and +9.1 ps at the top in
  sign-off, +9.1 ps flat, and the flat skew at SS is 83.8 ps against 100 ps.
  The skew is set by the SRAMs: an accumulator SRAM at 395.6 ps and a frame
  buffer read clock at 479.4 ps. The clock tree step judges the early SRAM
  feeds on placement parasitics, which read them up to 73 ps late.
- The top's mutant draw passes (26 of 30 and 17 of 20) only with its extra
  benches. The mended RTL moved one position of the draw over all modules onto
  the new synchronizer, which only the port-level edge bench catches, so at a
  release, where extra benches do not count, that draw is 25 of 30 against 26
  (run record Release 1.4).
- The ring reset edge bench runs one phase of `clk` against `ring_clk`. The
  release side of the `clk` domain's copy of `ring_rst_n` cannot be seen at
  the ports, because the ring domain's own reset comes later, so a fault there
  would pass every bench.
- The tile's band inputs still take about 360 hold buffers a tile for their 0 ps
  minimum input delay at the mean clock arrival, which the port budget sets,
  and 1,285 of the top's SRAM-input hold buffers sit on chains that would keep 5
  ps or more without them (run record Hold and repair buffers).
- The band buses carry about twice the repeaters that a planned spacing needs,
  and the scan enable's tree is built by repair. Neither was planned for this
  release (run record Hold and repair buffers).
- The ECO stage was last run on the top of release 1.1 (commit 139a72b), for
  release 1.2 (commit 6dd32de). Releases 1.3 and 1.4 laid the top out afresh
  and did not run it. It repairs the nets
  that it creates on placement estimates before it routes them (design review,
  DR-18).
- The released layouts hold no spare cells, so any later change places new
  cells on the base layers (integration notes, section ECO and spare cells).
- The SRAM Liberty is typical only, so SRAM timing and power are estimates, and
  the power figures count no glitches.
- The ring ready ports carry the ring's 9 ns in `signoff/qam_top.toml`; the
  locked limits give the ring ports only one direction each.

Noticed and left alone:

- The tile's power moves by up to 20 uW between layouts of the same flow on
  placement alone (3.323 and 3.344 mW in the second and third release 1.3
  runs), mostly in the logic's switching power; a target at release 1.2's
  figure is inside that spread.
- The top's hold buffers rose from 2,355 (first release 1.3 run) to 3,580 (3,244
  in release 1.4), most
  on SRAM inputs, as the clock tree and its early SRAM feeds changed with the
  placement; they draw about 0.17 mW, and 1,285 of them would keep 5 ps or more
  without them.
- The scan hop nets of a tile come to 33.9 mm of half-perimeter with their
  functional loads, against 4.8 mm between flop origins for chains laid without
  regard to clock branch: keeping hops inside their branch costs about 10 uW a
  tile in flop switching power (run record Release 1.3).
- The top's functional Liberty views are written with the tile's functional
  views, and its flow repairs shift-mode hold with them too, so paths into the
  tiles' `scan_en` are timed there only by the flat timing and the shift views
  (integration notes, section Views).
- Some new scripts repeat code that stands elsewhere: the slew repair with the
  hold cells held appears in both `flow/grt_repair.tcl` and
  `flow/grt_shift_hold.tcl`, and the trace scripts (`scripts/hold_buffers.tcl`,
  `scripts/repair_buffers.tcl`) repeat the setting checks and Liberty loading of
  `scripts/flat_timing.tcl` and `scripts/eco_slack.tcl`. They were left, since
  the release was run on these scripts. The generated pin files repeat one
  command shape by design.
- The layout tool's setup repair pads hold for its own moves whatever hold
  margin it is given, and its hold repair takes setup down to zero whatever
  setup margin it is given (`tools/README.rst`). The flow works around both.

## Building and testing

The test command is `make ci`, which `.ci/run` calls. It runs the sign-off
command's source checks, testbench and coverage on both levels (the top with
the fetch's top bench, the framing bench and the ring reset edge bench as
extra benches), the mutant draws of both, the tile
through global placement with its placement checks, equivalence of that netlist
with the RTL, the sign-off command's early checks on both levels, the top
through detailed placement, the layout check of both levels with its test
cases, the clock gate check, the fetch's refusal test, and the framing and
power-up checks. The jobs run side by side on pinned cores. The top's mutant draw
is the longest job and gets ten cores, the tile's draw gets two, and the other
jobs take turns on the last three. For its early checks and its layout check the
top is synthesized and placed on views of the placed tile, so CI does not route
the tile. A failing job stops only the jobs that need its output, and the run
ends with a list of the jobs that passed and failed. From a fresh checkout of
bc24459 with an empty HOME, `.ci/run` passed all 16 jobs in 14 min 56 s, with
the top's draw on six cores beside the release run (run record Release 1.4).

| Target | What it makes |
|---|---|
| `make final-qam_tile`, `make final-qam_top` | each level to GDS, a database per stage (the top builds the tile and its views first), with sign-off's extraction of each detailed route for the steps after it |
| `make eco-qam_top ECO_PATCH=FILE` | the ECO stage on the rebuilt top: the patched copy of `rtl/` synthesized, sign-off's extraction of the base, the patch, the ECO and the final steps, into `build/qam_top/results/asap7/qam_top/eco` |
| `make eco_slack`, `make eco_picture` | setup and hold at an ECO's changed logic on sign-off's extraction of the base and of the ECO (a report, after that ECO's sign-off run), and a picture of its cells |
| `make fetch_reset_check` | the fetch's unit bench on release 1.1's window fetch (must fail on its refusal check) and on the RTL (must pass), and the fetch's top bench on both |
| `make signoff` | both levels to GDS, a whole sign-off run on each, and the own checks below (`SIGNOFF_ARGS=--record` writes the figures to `runs/signoff.csv`) |
| `make hold_buffers`, `make repair_buffers`, `make stage_cells` | every hold buffer traced to the paths that it serves, the top's repair buffers by net class, and each stage's cells by kind (reports, after `make signoff`) |
| `make flow_extraction_slack` | each level's worst slack in each mode at SS and FF on the flow's own extraction (a report) |
| `make pin_positions` | the pin files of both levels, written from the routed DEFs of a release (generated, committed) |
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
| `make framing_check`, `make power_up_check` | align first beats with `tlast` set, and power-up with `rst_n` released first from set and random power-up states, with the ring reset edge bench (each must fail on the RTL before release 1.4) |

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
| `tests/` | benches of the own checks, and their inputs in `tests/cases` |
| `doc/` | plan, interface, integration notes, power and IR drop (`doc/power.rst`, with the workloads behind the figures) and design-review table |
| `runs/` | table of runs and a record of each run that decided something |

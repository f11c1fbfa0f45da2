Runs
====

One row per run that decided something. Timing of placed rows is at SS (0.63 V,
100 C) with ideal clocks, 5% derate and 30 ps setup uncertainty, and their
overflow is the global placement's final density overflow. Routed and sign-off
rows are explained below the table.

=========  ====================  ============  ========  ==========  ======  ========  =====  ==================  =================================
Commit     Run                   Stage         WNS (ps)  TNS (ps)    Hold    Overflow  DRC    Area (um2)          Record
=========  ====================  ============  ========  ==========  ======  ========  =====  ==================  =================================
8ce32b7    tile, C = 2 to 8      synthesis     met       --          --      --        --     2,615 to 3,972      Tile size and CANDIDATES
(tree)     top, reference west   placement     -193.9    --          --      --        --     --                  Top floorplan, pyramid SRAM order
(tree)     top, buffers west     placement     -45.1     -107        --      0.100     --     82,395              Top floorplan, pyramid SRAM order
eb884c6    top RTL round 1       synthesis     -64       --          --      --        --     23,614              Top RTL, first timing round
57d8fb8    qam_tile              placement     +61.7     0           --      0.0986    --     3,941 (60%)         Top placement, summer read register
57d8fb8    qam_top               placement     -79.5     -1,134.6    --      0.0989    --     82,472 (63%)        Top placement, summer read register
bee87e9    qam_tile              placement     +61.7     0           --      0.0986    --     3,941 (60%)         Top placement, summer read register
bee87e9    qam_top               placement     +9.6      0           --      0.0990    --     82,763 (63%)        Top placement, summer read register
(tree)     power, both levels    placement     --        --          --      --        --     --                  First power estimate
13740bf    qam_tile              sign-off      +53.3     0           +3.9    --        0      6,871 die           Tile clock tree, routing and first whole sign-off
(tree)     qam_top, run A        global rt.    --        --          --      149%      --     132,316 die         Top routing, band channels
(tree)     qam_top, run C        routed        --        --          --      131%      1,887  147,461 die         Top routing, band channels
979a0a0    qam_top               sign-off      met       0           -25.4   131%      2,341  147,461 die         Top routing, band channels
dddf999    qam_tile              sign-off      +41.6     0           +7.7    --        0      6,871 die           Top and tile sign-off, second pass
dddf999    qam_top               sign-off      met       0           met     131%      1,438  147,461 die         Top and tile sign-off, second pass
dddf999    both, flat            flat timing   +34.6     0           +4.7    --        --     --                  Top and tile sign-off, second pass
477c51e    qam_top, run I        routed        --        --          --      116%      0      147,461 die         Top routing, band channels
(tree)     qam_top, run J        global rt.    --        --          --      114%      --     150,878 die         Top routing, band channels
8d74134    qam_top               sign-off      +70.0     0           +4.9    116%      0      147,461 die         Top sign-off, third pass
(tree)     top, SRAM clock fix   timing only   +87.7     0           -5.9    --        0      147,461 die         Top sign-off, third pass
(tree)     top, shift margin 25  timing only   +70.2     0           -1.7    --        0      147,461 die         Top sign-off, third pass
(tree)     top, scan_en timed    timing only   met       0           met     --        0      147,461 die         Top sign-off, third pass
8d74134    both, flat            flat timing   +34.6     0           +7.7    --        --     skew fail           Top sign-off, third pass
b9b8461    qam_tile              sign-off      +41.6     0           +7.7    --        0      6,871 die           Clean-checkout sign-off
b9b8461    qam_top               sign-off      +42.0     0           +4.4    116%      0      147,461 die         Clean-checkout sign-off
b9b8461    both, flat            flat timing   +34.6     0           +4.4    --        --     --                  Clean-checkout sign-off
(tree)     tile, trial E2        timing only   +31.0     0           +8.2    --        0      6,871 die           Leakage and repair buffers
(tree)     top, trial E2         timing only   +69.8     0           +6.7    --        0      147,461 die         Leakage and repair buffers
(tree)     tile, trial E4        timing only   +30.0     0           +7.2    --        0      6,871 die           Leakage and repair buffers
(tree)     top, trial E4         timing only   +19.0     0           +10.6   --        0      147,461 die         Leakage and repair buffers
8753d2a    qam_tile              sign-off      +30.0     0           +7.2    --        0      6,871 die           Sign-off after leakage recovery
8753d2a    qam_top, stopped      sign-off      met       0           met     --        --     147,461 die         Sign-off after leakage recovery
1c579c3    qam_tile              sign-off      +30.0     0           +7.2    --        0      6,871 die           Sign-off after leakage recovery
1c579c3    qam_top, stopped      sign-off      met       0           met     --        --     147,461 die         Sign-off after leakage recovery
1c579c3    both, flat            flat timing   +17.9     0           +8.3    --        --     --                  Sign-off after leakage recovery
969938d    qam_tile              sign-off      +30.0     0           +7.2    --        0      6,871 die           Sign-off after leakage recovery
969938d    qam_top, stopped      sign-off      met       0           met     --        --     147,461 die         Sign-off after leakage recovery
093b6af    qam_top, stopped      routing       --        --          --      --        --     --                  Sign-off after leakage recovery
4e80363    qam_tile              sign-off      +30.0     0           +7.2    --        0      6,871 die           Sign-off after leakage recovery
4e80363    qam_top               sign-off      +24.4     0           +9.3    --        0      147,461 die         Sign-off after leakage recovery
4e80363    both, flat            flat timing   +14.0     0           +8.4    --        --     --                  Sign-off after leakage recovery
f16d3b2    top on placed tile    placement     +82.0     0           --      0.0983    --     81,204 (56%)        Layout check of buffered scan nets
f2b6e22    power trace, TT       routed        --        --          --      --        --     --                  Power trace against sign-off
(tree)     top, 4 frames, fail   routed        --        --          --      --        30     147,461 die         Power from every pin
(tree)     tile, margin 30 fail  routed        +28.3     0           +7.8    --        --     6,871 die           Power from every pin
(tree)     top, four-frame warp  power trial   --        --          --      --        --     --                  Power from every pin
1c2b4ee    top, vector gate      power trial   --        --          --      --        --     147,461 die         Power from every pin
4fc2141    qam_top, sum gate     timing only   +16.3     0           +5.2    --        --     147,461 die         Power from every pin
ad084ee    qam_top, margin 30    timing only   +16.5     0           --      --        --     147,461 die         Power from every pin
ad084ee    both, flat            flat timing   +20.0     0           --      --        --     --                  Power from every pin
4ffefdf    qam_tile              sign-off      +30.0     0           +7.2    --        0      6,871 die           Release 1.1
4ffefdf    qam_top               sign-off      +16.5     0           +5.2    --        0      147,461 die         Release 1.1
4ffefdf    both, flat            flat timing   +20.0     0           +6.0    --        --     --                  Release 1.1
a6acd84    qam_top, base         sign-off      +16.5     0           +5.2    --        0      147,461 die         ECO of the window fetch
(tree)     top ECO, trial 1      equiv only    --        --          --      --        --     --                  ECO of the window fetch
(tree)     top ECO, trial 2      equiv only    --        --          --      --        --     --                  ECO of the window fetch
(tree)     top ECO, trial 3      sign-off      --        --          --      --        --     147,461 die         ECO of the window fetch
(tree)     top ECO, repair       timing only   +16.4     0           +5.6    --        0      147,461 die         ECO of the window fetch
2ccd9ab    qam_tile              sign-off      +30.0     0           +7.2    --        0      6,871 die           Release 1.2
2ccd9ab    qam_top_eco           sign-off      +16.4     0           +5.6    --        0      147,461 die         Release 1.2
2ccd9ab    both, flat            flat timing   +20.0     0           +5.5    --        --     --                  Release 1.2
(tree)     t1 qam_tile           routed        +32.5     --          +2.9    --        0      6,871 die           Hold and repair buffers
(tree)     t1 qam_top            routed        +34.8     --          +6.0    --        0      147,461 die         Hold and repair buffers
(tree)     t2 qam_tile           timing only   +32.4     0           +3.2    --        0      6,871 die           Hold and repair buffers
(tree)     t3 qam_top            routed        +5.7      --          +9.7    --        0      147,461 die         Hold and repair buffers
(tree)     t5 qam_top            routed        -9.2      --          +7.1    --        0      147,461 die         Hold and repair buffers
(tree)     t6 qam_top            routed        -9.2      --          +7.1    --        0      147,461 die         Hold and repair buffers
(tree)     t7 qam_top            timing only   +31.6     0           +1.9    --        0      147,461 die         Hold and repair buffers
(tree)     t8 qam_top            routed        +29.4     --          +5.0    --        0      147,461 die         Hold and repair buffers
(tree)     t9 qam_tile           timing only   +31.5     0           +3.2    --        0      6,871 die           Hold and repair buffers
(tree)     t9 qam_top            timing only   +34.1     0           +8.1    --        0      147,461 die         Hold and repair buffers
37d7d69    both, stopped         sign-off      --        --          --      --        0      --                  Hold and repair buffers
(tree)     t10 qam_top           routed        +10.6     --          -0.8    --        0      147,461 die         Hold and repair buffers
(tree)     t11 qam_top           stopped       +11.0     --          --      --        0      147,461 die         Hold and repair buffers
(tree)     t12 qam_top           routed        +34.2     --          +5.9    --        0      147,461 die         Hold and repair buffers
bfcefe5    qam_tile              sign-off      +32.2     0           +4.2    --        0      6,871 die           Release 1.3
bfcefe5    qam_top               sign-off      +35.1     0           +5.9    --        0      147,461 die         Release 1.3
bfcefe5    both, flat            flat timing   +26.5     0           +8.3    --        --     --                  Release 1.3
63a8f25    qam_tile              sign-off      +31.8     0           +8.5    --        0      6,871 die           Release 1.3
63a8f25    qam_top               sign-off      +35.1     0           +7.8    --        0      147,461 die         Release 1.3
63a8f25    both, flat            flat timing   +27.1     0           +7.8    --        --     --                  Release 1.3
(tree)     t19 qam_top           stopped       --        --          --      --        --     147,461 die         Release 1.3
67d76c5    qam_tile              sign-off      +31.3     0           +3.5    --        0      6,871 die           Release 1.3
67d76c5    qam_top               sign-off      +36.0     0           +6.0    --        0      147,461 die         Release 1.3
67d76c5    both, flat            flat timing   +24.5     0           +2.2    --        --     skew fail           Release 1.3
(tree)     r12 qam_tile          power only    --        --          --      --        --     6,871 die           Release 1.3
(tree)     t20 qam_tile          timing only   +32.1     0           -15.4   --        0      6,871 die           Release 1.3
(tree)     t21a both, flat       flat timing   +28.4     0           +9.0    --        --     skew fail           Release 1.3
(tree)     t21b qam_top          timing only   +35.6     0           +2.9    --        0      147,461 die         Release 1.3
48d8086    both, stopped         sign-off      --        --          --      --        --     --                  Release 1.3
(tree)     t22 qam_tile          timing only   +31.8     0           +9.3    --        0      6,871 die           Release 1.3
(tree)     t23 qam_top           timing only   +19.3     0           +6.2    --        0      147,461 die         Release 1.3
(tree)     t23 both, flat        flat timing   +17.5     0           +8.6    --        --     --                  Release 1.3
02bf482    both, stopped         sign-off      --        --          --      --        --     --                  Release 1.3
(tree)     t24 qam_top           timing only   +35.1     0           +5.6    --        0      147,461 die         Release 1.3
(tree)     t24 both, flat        flat timing   +26.6     0           +7.0    --        --     --                  Release 1.3
6c1d77b    qam_tile              sign-off      +31.8     0           +9.3    --        0      6,871 die           Release 1.3
6c1d77b    qam_top               sign-off      +35.1     0           +5.6    --        0      147,461 die         Release 1.3
6c1d77b    both, flat            flat timing   +26.6     0           +7.0    --        --     --                  Release 1.3
21b2a04    top mutants, failed   mutants       --        --          --      --        --     --                  Release 1.4
bc24459    top mutants           mutants       --        --          --      --        --     --                  Release 1.4
(tree)     t30 qam_tile          timing only   +31.8     0           +9.3    --        --     6,871 die           Release 1.4
(tree)     t30 qam_top           timing only   +35.3     0           +9.1    --        --     147,461 die         Release 1.4
(tree)     t30 both, flat        flat timing   +26.6     0           +9.1    --        --     --                  Release 1.4
bc24459    qam_tile              sign-off      +31.8     0           +9.3    --        0      6,871 die           Release 1.4
bc24459    qam_top               sign-off      +35.3     0           +9.1    --        0      147,461 die         Release 1.4
bc24459    both, flat            flat timing   +26.6     0           +9.1    --        --     --                  Release 1.4
=========  ====================  ============  ========  ==========  ======  ========  =====  ==================  =================================

"(tree)" marks trial runs on the working tree between commits, whose figures are
not tied to one commit. The power trace ran at f2b6e22 on the routed layouts of
4e80363. The power trials rebuilt the top on the tile of 4e80363 and ran the
power scripts, and those at 4fc2141 and ad084ee also sign-off's slack check.
The first four-frame top stopped in the threshold recovery, because routing left
30 violations at the frame buffer's pins (DRC is the router's count there); a
third round of repair on that database cleared them. The tile trial at a 30 ps
recovery margin stopped in the recovery with 28.3 ps left (flow timing). Area of a placed level is the cell area with its
utilization (the top's includes SRAMs and tiles); routed levels give the die
area. Slack of a sign-off row is sign-off's worst over both modes and all
corners, with extracted parasitics; for routed rows the overflow column gives
global routing's worst spot as a share of what detailed routing can fill, and
DRC the router's violations left.

"Timing only" rows are sign-off runs with ``--only`` parasitics, slack, electrical
and a few more checks on trial layouts; their hold column is sign-off's worst over
both modes and all corners, and their DRC column the router's violations left.

The trial rows t1 to t12 are layouts of the release 1.3 work. Their "routed"
figures are the flow's last timing on sign-off's extraction of the detailed
route, the worst of both modes at SS and FF, and their DRC the router's
violations left. t7's top failed sign-off's ``electrical`` (40 pins over the
slew limit) and passed ``slack``, ``clocks`` and the rest that it ran. t11's top
stopped in the threshold recovery, which left 11.0 ps. The row at 37d7d69 is
the first release 1.3 run from a clean checkout, which gave t9's layouts and
whose tile ended SIGNOFF OPEN on ``mutants`` alone. It was stopped in the top's
sign-off once its pins were found moved against release 1.2. The flat timing
row of release 1.3 met setup and hold and failed on clock skew, 115.5 ps at SS
over every flop and SRAM against 100 ps (run record Release 1.3).
The rows at 63a8f25 are the second release 1.3 run (exit 0; flat skew 78.9 ps
at SS). t19 was 63a8f25 with the SRAM guard at -20 ps, rerun from the clock
tree; it kept all six early feeds and was stopped after detailed routing, for
lack of session time, before any sign-off check (run record Release 1.3).
The rows at 67d76c5 are the third release 1.3 run (exit 2; flat skew 193.9 ps
at SS). r12 is release 1.2's tile rebuilt at 6dd32de, run only through
sign-off's power check (3.3129 mW). t20 to t24 are the trials of run record
Release 1.3, section Trials; their flat rows pair the trial's top with the
tile of t20 (t21a) or t22 (t23, t24), and t21a's flat row failed on skew
(175.5 ps). The release runs of 48d8086 and 02bf482 were stopped within half an
hour, each when a trial on the same inputs showed a fault. The rows at 6c1d77b
are the release 1.3 run (exit 0).
The mutant rows are sign-off's top draw alone (``--only mutants``): at 21b2a04,
without the framing and ring reset edge benches, the draw over all modules
caught 25 of 30 against 26 and failed; with both benches (the configuration of
bc24459) it caught 26 of 30 and 17 of 20. A run between them, with the framing
bench alone, was stopped once the edge bench was written, and a rebuild of
37992bf's layouts on the new machine was stopped in the top's detailed route to
free its cores; neither decided anything. t30 is the top laid out from the RTL of 21b2a04 on the release 1.3 tile,
rebuilt on a new machine from 37992bf, with sign-off's power, slack, clocks and
electrical checks; its DRC column is empty because the router's count was not
read. The rows at bc24459 are the release 1.4 run (exit 0), whose layouts
equal t30's.

The base row at a6acd84 is a whole sign-off run of the rebuilt release 1.1
top without the tile's own run, so it failed ``levels`` and the power figure of
``record``. ECO trials 1 and 2 failed sign-off's ``equiv`` (40 and 8 registers),
and trial 3 passed it but failed ``electrical`` (3 pins over the slew limit) and
``frozen`` (an unmatched except entry), and was stopped before its DRC finished.

Rows marked stopped failed and were stopped once their fault was known: at
8753d2a the top failed ``crossings`` and ``electrical`` (the machine stopped the
run before its DRC), at 1c579c3 and 969938d ``electrical``, and at 093b6af the
top's flow stopped in the threshold recovery before sign-off. Their slack
checks passed ("met"; those runs wrote no report to read figures from), and
their DRC did not finish. The tile rows at 1c579c3 and 969938d are the tiles'
whole runs in the same make signoff, open on ``mutants`` alone.
From that record on, the overflow column is left empty, since those runs did
not read global routing's congestion report.

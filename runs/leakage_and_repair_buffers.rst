Leakage and repair buffers
==========================

The clean-checkout sign-off of b9b8461 left idle power at 14.0% of full load at
SS, against 15%, and 6.9 of its 9.7 mW were leakage. The top synthesized to
37,183 cells and was laid out with 87,877. Both had one main cause, the top's
repair buffers, and the idle figure had a second, the threshold voltage of cells
with slack to spare.

Where the leakage was
---------------------

Sign-off's ``power/instances.tsv`` of that run (TT, the full workload) gives the
leakage of each instance. By level, threshold voltage and kind:

=====================================  =========  ==========  ==========
Group                                  Cells      TT (uW)     Share
=====================================  =========  ==========  ==========
top, SRAMs (Liberty)                   16         2,062       not counted by the SRAM rule
top, SLVT repair buffers               10,734     204.2       63% of the top's logic
top, LVT repair buffers                31,135     46.9        15%
top, logic, flops, hold, clock         46,008     72.2        22%
tile, LVT flops                        5,525      16.0        34% of a tile
tile, LVT logic                        11,322     11.8        25%
tile, SLVT logic and buffers           1,098      11.1        24%
tile, hold, repair and clock buffers   5,930      6.5         14%
=====================================  =========  ==========  ==========

At SS, where the idle limit is judged, leakage is 5 to 8 times that at TT. Read
from Liberty without activity (the project's estimate below), the logic leaked
2.14 mW at the top and 0.366 mW in each tile at SS.

The top's added cells
---------------------

Counted by instance name on the final database of b9b8461:

=================================  ===========  =================================================
Kind                               Cells        Step that adds them
=================================  ===========  =================================================
synthesis                          36,831       the netlist, with the scan swap
SRAMs and tiles                    24
design repair                      29,324       global routing's repair, 24,983 for slew and load
                                                and 4,336 for wire length
timing repair                      12,422       timing-driven placement (13,161 at first), later
                                                trimmed by setup repair
hold buffers                       8,343        after the clock tree and at global routing
clock tree                         404
port buffers and remapped cells    553
=================================  ===========  =================================================

The 29,324 design-repair buffers came from one call. The layout tool's repair at
global routing also cures nets that switching neighbours could throw, which no
limit asks for and sign-off does not time. Its log of that step (excerpt in the
tools notes, section Log excerpts) names 22,172 such nets into or over the
blocks, 19,735 resized cells and 31,703 inserted buffers on 23,736 nets.
Nearly all of them sit on the band buses between the SRAMs and the tiles, which
run over and into the blocks. A third of them were SLVT.

Fixes
-----

- The crosstalk repairs are turned off in the layout tool's settings, which both
  floorplan steps source. Global routing's repair then inserted 303 buffers in
  238 nets, and timing-driven placement grew the top's cell area by 12.4% in
  place of 22.3%.
- After routing, a scripted stage (``flow/vt_recovery.tcl``, before the filler
  cells) swaps each SLVT cell whose worst path keeps 25 ps of setup slack for its
  LVT twin, and then each LVT logic cell with 35 ps for its RVT twin. Twins share
  footprint and pins, so no wire moves. Paths that end under 20 ps afterwards
  would get their cells back; none did on the trials. Flops and latches stay,
  since an RVT clock pin loads the tree differently, and so do clock tree
  cells. The sign-off runs that followed added two guards (run record Sign-off
  after leakage recovery): a swap is judged by the slew at the loads of the
  cell's nets, not at its output pin, and a cell on no timed path keeps its
  threshold, since the functional constraints hold ``scan_en`` low and the
  scan enable's tree then shows neither slack nor slew.
- RVT joins the layout's libraries. The floorplan's timing repair, which runs
  before the flow bars any cell, already moves cells on paths with slack to RVT,
  flops included. From placement on the bar holds, so repairs add no new RVT
  cell.
- The top's second detailed route can end with violations on a few nets at the
  west pyramid pair's channel mouth. The route stage now takes out the wires of
  the nets that they name and routes them again. On trial E4 that took 48
  violations on 28 nets to 0.

Trials
------

Trials ran on the working tree from the layouts of b9b8461, with the whole flow
of both levels at 6 threads. Leakage is the project's reading from Liberty at SS
without activity, logic only.

=====  ==========================================  ======  ======  =========  =========  ================
Trial  Change                                      Tile    Top     Sign-off   Sign-off   Top route
                                                   (uW)    (uW)    tile (ps)  top (ps)   violations
=====  ==========================================  ======  ======  =========  =========  ================
E0     b9b8461                                     366     2,140   +41.6 /    +42.0 /    0
                                                                   +7.7       +4.4
E1     crosstalk repairs off, top SLVT to LVT      --      515     --         --         0
E2     E1 and the tile's SLVT to LVT               335     537     +31.0 /    +69.8 /    0
                                                                   +8.2       +6.7
E3     E2 with RVT, LVT to RVT at 35 ps            103     --      --         --         48
E4     E3 and the route's second pass on nets      103     118     +30.0 /    +19.0 /    0
       with violations                                                        +10.6
E5     E4 and the wider M8 and M9 mesh (8753d2a)   --      --      +30.0 /    --         0
                                                                   +7.2
=====  ==========================================  ======  ======  =========  =========  ================

Sign-off columns give setup and hold, the worst over modes and corners, from
``--only`` runs of slack, electrical, clocks and a few more checks. All of those
passed on E2 and E4, and the tile's DRC passed on E4.

On E4 the project's power script gave idle at 6.6% and the merge pass alone at
28.5% of full load at SS (14.0% and 34.2% on b9b8461), with logic leakage of
1.33 mW in place of 6.88 mW in the idle window. Full load at SS fell from 69.4
to 59.0 mW, since the removed buffers switched too. The top's cells fell from
87,877 to about 57,200: 15,926 repair buffers in place of 41,746, and 4,712
hold buffers in place of 8,343.

What it cost
------------

The worst setup slack of each level now sits near the recovery's margin: the
flow reads 25 ps, and sign-off read +30.0 ps on the tile and +19.0 ps on the
top. Hold did not move. The SLVT share falls to a few tenths of a percent.

Drop at full load
-----------------

Sign-off's power and drop checks averaged the whole workload run until now,
while the drop limits rest on the full-load workload. Both configurations now
take the run's full-load window. On E4 the top's drop at full load was 1.88%,
over its 1.8% share. M8 and M9 carried most of it, with one pair of 1.6 um
straps every 50 um. Trial E5 widened them to 2 um, the layers' widest, and
added a second pair halfway between the bump rows and columns (commit
8753d2a), which took the top's drop at full load to 1.09%. The tile's E5
column is its sign-off run at 8753d2a, whose top was stopped with the machine.

The figures of the layouts that were signed off in the end, at commit 4e80363,
are in run record Sign-off after leakage recovery.

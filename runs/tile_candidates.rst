Tile size and CANDIDATES
========================

The first synthesis of ``qam_tile`` set the sizing parameter. We synthesized the
tile at the slow corner (SS, LVT with SLVT allowed, ``constraints/qam_tile_func.sdc``)
at four values of ``CANDIDATES``, on the tile RTL of commit 8ce32b7 with only the
parameter's default changed in a scratch copy.

========== ========== ========= =========== ========== ==============================
CANDIDATES Instances  Registers Area (um2)  SLVT share 1,000 ps at SS (synthesis estimate)
========== ========== ========= =========== ========== ==============================
2          17,345     5,117     2,615       3.5%       met
4          21,195     5,559     3,075       7.2%       met
6          24,833     6,001     3,536       7.2%       met
8          28,649     6,443     3,972       8.4%       met
========== ========== ========= =========== ========== ==============================

Each pair of lanes adds about 3,700 instances, so ``CANDIDATES`` = 4 is nearest the
planned 21,000 and stays the default. The project's synthesis script (registers
kept, its don't-use list) gives 20,422 instances at 4.

Before this run the window shifter held five 22-to-1 row selects per lane and the
tile came to about 31,600 instances at 4. Keeping window rows in five banks by row
number mod 5, and sharing one column shift per candidate row between the lanes,
brought it to 21,195 with the same function.

Alignment time at each value came from the tile's own unit test (top service at
its minimum latency, no contention) and from the top bench's parameter script
(``scripts/param_runs.sh``, all tiles starting together):

========== ======================== =====================
CANDIDATES Tile alone (cycles)      Top bench (cycles)
========== ======================== =====================
2          1,174                    1,263
4          634                      763
6          454                      not run
8          364                      579
========== ======================== =====================

All stay under the 1,400-cycle gate. The hand-off was 9 cycles at every value.
Not run: layout at any value but 4.

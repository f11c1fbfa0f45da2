Release 1.0 of Edgestack-QAM is commit b2048e2. Its figures come from one run of
``make signoff SIGNOFF_ARGS=--record`` from a fresh checkout of commit 4e80363
with an empty build folder (run record Sign-off after leakage recovery). The
three commits from 4e80363 to b2048e2 change documents, records and the layout
pictures only, and no file that the flow, the sign-off configurations or the
own checks read, so both commits rebuild the same layouts.

This record first named 4e80363 itself. That commit's ``runs/signoff.csv``
still holds the figures of b9b8461, since the run's own figures were committed
after it, in b2048e2: the tile's cell area is recorded there as 4,259.37 um2
against the run's 4,110.98, its power as 1.155 against 3.313 mW, and the top's
cell area as 9,987.08 against 6,698.82 um2, with other figures of both levels
apart too. A clean ``make signoff`` of 4e80363 therefore fails sign-off's
``record`` check at both levels, although its layouts are those of the run. A
release is the first commit whose ``runs/signoff.csv`` holds the figures of
the run that the README cites, which is b2048e2.

The design is not signed off: ``qam_tile`` is SIGNOFF OPEN on ``mutants`` and
``qam_top`` SIGNOFF OPEN on ``levels``, which waits for the tile.

Release bars
------------

``signoff run --release`` ran once at each level on the layouts of the run
above, the tile from 11:34 and then the top until 12:57, each with its own
output folder, from the same checkout and build folder.

==========  ============  =========================================================
Level       Verdict       What it says
==========  ============  =========================================================
qam_tile    SIGNOFF FAIL  27 checks passed, ``mutants`` failed: 80%, 24 of 30
                          caught against 85%, which at a release counts the
                          design's own bench alone; the pending row does not
                          hold at a release. ``record`` passed, 24 of 24
                          figures within their bounds of runs/signoff.csv.
qam_top     SIGNOFF FAIL  29 checks passed, ``levels`` failed, because the
                          tile's release run failed. ``mutants`` passed (26 of
                          30 and 17 of 20), ``drc``, ``lvs``, ``slack``,
                          ``electrical`` and the rest passed, and ``record``
                          passed, 25 of 25.
==========  ============  =========================================================

Both release bars fail on the one open row and on nothing else.

Views
-----

``make views`` builds, for each level, from the routed database of this
commit, into ``build/views/LEVEL`` (never committed), with a ``SHA256SUMS``
file: the GDS (the top's with the tile merged in), the LEF abstract, Liberty at
SS, TT and FF (each corner written in a session of its own, functional mode),
the final netlist with and without supply pins, SPEF at SS, TT and FF from the
extraction of the routed layout, and the SDC of both modes. ``make signoff``
built them in the run above, and ``make views_check`` read them back
(each Liberty view read alone and against its LEF and netlist, both levels timed
from their views against the flat timing script, and the merged GDS against
the tile's), and every part passed.

Open rows of signoff/pending
----------------------------

=========================  ======================================================================
Row                        Figure
=========================  ======================================================================
``qam_tile:mutants:all``   80%, 24 of 30 caught against 85%, after three attempts: the tile
                           bench as an extra bench, a second top bench for every sequence that
                           the top can produce at the tile's ports, and the proofs with more
                           patience. Survivors 5 and 12 changed no port in simulation, and by
                           reasoning change none under any input (the proofs found a difference
                           for 5 in their model and stopped undecided for 12). By reasoning 19,
                           20, 23 and 28 show only when the radius inputs change while the tile
                           searches, which the top never does (run record Tile mutant
                           survivors).
=========================  ======================================================================

The top's ``levels`` check is open because the tile is; it has no row of its
own.

Not run
-------

- The parameter runs at CANDIDATES 2 and 8 and the tile bench outside
  sign-off were not run at this commit; their last runs are listed in
  Edgestack-QAM design plan, section Verification.
- ``make ci`` ran from a fresh checkout of commit f2d1c78, which differs from
  this commit only in the tools notes, and passed every job in about 10
  minutes, beside the top's release run.
- The top's layout check (``make layout_check-qam_top``) fails on this layout;
  it is in neither CI nor ``make signoff`` (README, section Closed and open).
- No chip-level timing, IR or package analysis was run; the drop figures stop
  at the block's bumps.

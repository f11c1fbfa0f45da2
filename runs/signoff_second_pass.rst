Top and tile sign-off, second pass
==================================

Both levels were built from commit dddf999 to GDS and sign-off was run in full
on each, tile first, followed by the project's own checks on the same layouts.
The top's layout repairs hold a second time under the shift constraints and
routes twice where the first detailed route leaves nets unrouted.

Top
---

The first top run (run record Top routing, band channels) had failed hold in
shift mode by 25.4 ps at FF on 64 scan inputs of ring flops. The second hold
repair added 864 cells at the west end of the band; the first detailed route
then left nets unrouted there, and a second call from its wires routed them:

==========================  ==============  ==============
Figure                      979a0a0         dddf999
==========================  ==============  ==============
hold, shift, FF             -25.4 ps        met
router violations left      2,341           1,438
LVS shorts                  200             150
slack items passed          33 of 36        36 of 36
==========================  ==============  ==============

Setup and hold now pass in both modes at SS, TT and FF. The remaining misses
all come from the crowded band at the west pyramid pairs, and stand in
signoff/pending with their figures:

- ``routing``: 33 of 36 rule items fail, 1,438 violations, most of them
  end-of-line and spacing rules on M2 to M4 within 40 um of (100, 170) um.
- ``lvs``: 150 shorts from the same violations, among them supply to signal.
- ``electrical``: one pin over Liberty's slew limit, ``remap61575/A1`` at
  0.323 ns against 0.32 ns, at SS in both modes, on a net that detours round the
  same spot.
- ``structure``: the 16 scan lockup latches were not listed as allowed latches
  at the start of the run. They were listed in the same commit, and
  ``--only structure`` then passed (7 of 7); this run's item stays failed.
- ``record``: no row in runs/signoff.csv for the top.

The rest of the run: ``drc`` failed 8 of 11 rule items (124 M4 spacing
markers at (113.8, 167.9) um and others at the same junction), ``mutants``
passed (26 of 30 and 17 of 20), ``gatesim``, ``power``, ``ir``, ``clocks`` and
``equiv`` passed, and ``levels`` failed because the tile's run folder was being
run again at that moment. That run of the tile, on the same GDS, ended SIGNOFF
OPEN (mutants only), so ``levels`` has no pending row. The top's report was later
emptied by a new run, so the figures here come from the run's log. The run
ended SIGNOFF FAIL.

Tile
----

The tile's layout is the one of the first pass (its inputs did not change). Its
whole run gave every check a pass but ``mutants`` (open, 24 of 30) and
``record``. A run with ``--record`` then wrote its row of runs/signoff.csv and
gave SIGNOFF OPEN, with ``mutants`` the only open check.

Own checks
----------

======================================  ==========================================  ========
Check                                   Figure                                      Verdict
======================================  ==========================================  ========
flat timing SS func                     setup +34.6 ps, hold +18.0 ps               pass
flat timing SS shift                    setup +541.4 ps, hold +16.6 ps              pass
flat timing FF func                     setup +224.6 ps, hold +5.3 ps               pass
flat timing FF shift                    setup +743.4 ps, hold +4.7 ps               pass
insertion and skew, SS, every sink      499.6 ps and 83.6 ps (limits 590, 100)      pass
insertion and skew, FF                  308.6 ps and 54.8 ps                        pass
scan shift, tile                        2 chains, 2,782 and 2,783 flops             pass
scan shift, top                         16 chains of 3,142 to 3,144 flops           pass
four-state reset run of the top         3,092 cycles, no unknown control output     pass
power ratios at SS                      merge 33.9%, idle 13.9%                     pass
power ratios at TT                      merge 25.4%, idle 5.6%                      pass
SLVT share                              tile 4.3%, top 15.6%, whole 7.6%            pass
tile floorplan                          82.89 um square, 65.8% after routing        pass
top channels between tiles              11.72 um                                    pass
IR at 1.25 times full load              not run on the final top report                    open
======================================  ==========================================  ========

Flat timing first failed on two unconstrained endpoints, the first stages of the
two reset synchronizers, which take the asynchronous reset ports under
``set_max_delay`` alone. The script now accepts an endpoint whose every
startpoint is one of those ports, and lists it. It also counted the ring flops
in the functional mode, where ``ring_clk`` clocks them, as sinks of ``clk``
(skew 279 ps); it now takes only the sinks that ``clk`` reaches in each mode.

Not run: ``make signoff`` from a clean checkout (see the README), and an ECO on
the top's routed database.

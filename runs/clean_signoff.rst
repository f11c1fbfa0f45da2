Clean-checkout sign-off
=======================

``make signoff SIGNOFF_ARGS=--record`` was run once from a fresh checkout of
commit b9b8461 with an empty build folder. It synthesized and laid out both
levels to GDS, wrote the tile's views one corner a session, ran a whole
``signoff run`` on the tile and then on the top, and then the project's own
checks, and exited 0 after 2 h 17 min. The top's DRC (about 75 minutes) and the
top's scan shift simulation (about 40 minutes) were the longest steps. Each
level's routed DEF came out byte for byte equal to the one of an earlier build
from the same flow settings (the tile's of the second pass, the top's of the
last trial build in the record Top sign-off, third pass).

Sign-off
--------

==========  ==============  ===========================================================
Level       Verdict         Figures
==========  ==============  ===========================================================
qam_tile    SIGNOFF OPEN    25 checks passed, ``mutants`` open (24 of 30); setup
                            +41.6 ps, hold +7.7 ps, drop 0.039%, 26,474 cells
qam_top     SIGNOFF OPEN    28 checks passed, ``levels`` open (the tile is open);
                            setup +42.0 ps, hold +4.4 ps, drop 1.61%, 87,877
                            cells, 0 router violations, 0 DRC markers
==========  ==============  ===========================================================

The top's ``levels`` check reads::

  OPEN  levels       0 of 1 items passed, 0 s

Every other check of the top passed or did not apply, among them ``routing``
(5 of 5), ``drc`` (3 of 3), ``lvs`` (7 of 7), ``slack`` (36 of 36),
``electrical``, ``clocks``, ``ir``, ``power``, ``gatesim`` (24 of 24),
``equiv``, ``crossings``, ``coverage`` and ``mutants`` (26 of 30 and 17 of
20). Setup fell from +70.0 ps at 8d74134 to +42.0 ps, from the SRAM clock
buffers and the second shift-mode hold pass (run record Top sign-off, third
pass). Both runs wrote their figures to runs/signoff.csv.

Own checks
----------

======================================  ==========================================  ========
Check                                   Figure                                      Verdict
======================================  ==========================================  ========
flat timing SS func                     setup +34.6 ps, hold +11.2 ps               pass
flat timing SS shift                    setup +840.1 ps, hold +11.2 ps              pass
flat timing FF func                     setup +223.3 ps, hold +4.4 ps               pass
flat timing FF shift                    setup +916.8 ps, hold +4.4 ps               pass
insertion and skew, SS, every sink      498.3 ps and 87.1 ps (limits 590, 100)      pass
insertion and skew, FF                  326.2 ps and 76.0 ps                        pass
scan shift, tile                        2 chains, 2,782 and 2,783 flops             pass
scan shift, top                         16 chains of 3,142 to 3,144 flops           pass
four-state reset run of the top         3,092 cycles, no unknown control output     pass
power ratios at SS                      merge 34.2%, idle 14.0%                     pass
power ratios at TT                      merge 25.7%, idle 5.7%                      pass
IR at 1.25 times full load              VDD 2.06%, VSS 1.94% (limit 3%)             pass
SLVT share                              tile 4.3%, top 15.4%, whole 7.6%            pass
tile floorplan                          82.89 um square, 65.8% after routing        pass
top channels between tiles              11.72 um                                    pass
======================================  ==========================================  ========

The idle ratio keeps 1.0 point of margin at SS, mostly leakage. Not run here:
``make ci`` (it ran separately on an earlier commit) and the parameter runs at
CANDIDATES 2 and 8.

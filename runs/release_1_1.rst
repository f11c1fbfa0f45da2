Release 1.1
===========

Release 1.1 of Edgestack-QAM is the commit that records the figures below in
``runs/signoff.csv`` (the README names it). Its figures come from one run of
``make signoff SIGNOFF_ARGS=--record`` from a fresh checkout of commit 4ffefdf
with an empty build folder, at 6 layout threads, started at 17:15 and ended
with exit 0 after 1 h 53 min. The commits between 4ffefdf and the release
change documents, records, the layout picture and ``runs/signoff.csv``, the
tools notes, and a power trace script with its own make target, which nothing
in ``make signoff`` calls. No file that the flow, the sign-off configurations
or the own checks read differs, so a clean ``make signoff`` of the release
rebuilds the same layouts and its ``record`` check reads these figures back.

What changed since release 1.0
------------------------------

- Power comes from the activity of every pin, simulated on the final netlists
  (run record Power from every pin, run record Power trace against sign-off).
- The warp takes four frames per read-modify-write, and the vector unit and the
  warp's sum register have clock gates of their own (design review, DR-15). The
  top's RTL changed for the first time since the freeze, with the power report
  as its reason. The benches are locked and unchanged.
- The top's threshold recovery keeps 30 ps of setup slack, and the route
  repairs violating nets for up to four rounds.
- The layout check traces buffered scan nets and runs in CI and ``make
  signoff`` (run record Layout check of buffered scan nets). ``make
  clock_gate_check`` runs in both as well.
- Each level has shift-mode Liberty views at SS, TT and FF, read back by the
  views check (integration notes, section Views).

Sign-off
--------

==========  ============  ======================================================
Level       Verdict       What it says
==========  ============  ======================================================
qam_tile    SIGNOFF OPEN  26 checks passed, ``mutants`` open at 80%, 24 of 30
                          against 85%, on its pending row. The tile's RTL and
                          flow did not change, and every figure equals release
                          1.0's.
qam_top     SIGNOFF OPEN  28 checks passed, ``levels`` open, because the tile
                          is. ``mutants`` 26 of 30 and 17 of 20, ``drc`` 0,
                          ``lvs``, ``slack``, ``electrical``, ``clocks``,
                          ``power``, ``ir`` and the rest passed.
==========  ============  ======================================================

From the top's report::

  PASS  slack        36 of 36 items passed, 917 s
  PASS  mutants      2 of 2 items passed, 4040 s
  PASS  drc          3 of 3 items passed, 4961 s
  SIGNOFF OPEN qam_top (not signed off): 28 passed; open: levels; not applicable: frozen, antenna, rebuilt, faults, record

=======================  ==============  ==============
Top figure               Release 1.0     Release 1.1
=======================  ==============  ==============
setup slack, SS          +24.4 ps        +16.5 ps
hold slack, FF           +9.3 ps         +5.2 ps
cells after synthesis    36,133          37,573
cell area                6,698.8 um2     7,047.5 um2
power (sign-off, TT)     73.79 mW        72.19 mW
IR drop, worst rail      1.081%          1.084%
wire length              1.298 m         1.312 m
=======================  ==============  ==============

The top's worst setup path at SS runs from ``u_window_fetch.win0_data[20]``
through a repair buffer and seven inverters into ``u_tile_3``, on the window bus that the
architecture cannot pipeline. The flow read it about 18 ps better.

Own checks
----------

Every own check passed in the same run.

==========================  ===========================================================
Check                       Result
==========================  ===========================================================
scan shift                  tile 2 chains (2,782 and 2,783 flops), top 16 chains (3,160
                            to 3,162 flops), every bit through
four-state reset            3,092 ``clk`` cycles on the top and 8 tiles
clock gate check            16 runs, the gated vector unit equal to its shadow
flat timing, SS             setup +20.0 ps (func), +673.3 ps (shift); hold +30.0 ps
flat timing, FF             setup +234.6 ps (func); hold +8.4 ps (func), +6.0 ps (shift)
clock, SS                   insertion 429.1 to 509.8 ps, skew 80.8 ps over 50,398 sinks
clock, FF                   insertion 262.3 to 321.8 ps, skew 59.5 ps
power ratios, SS            merge pass 35.4%, idle 8.1% of 35.25 mW full load
IR at 1.25 x full load      VDD 1.40%, VSS 1.52%
SLVT share                  tile 1.06%, top's own cells 0.20%, whole design 0.86%
floorplan figures           both levels pass
layout check, routed        both levels pass, 6 top clock gates and 6,058 top scan flops
views check                 18 checks pass, merged GDS pass
==========================  ===========================================================

CI
--

``make ci`` passed from a fresh checkout of 4ffefdf with an empty build folder,
beside the sign-off run, on nine cores (top mutants on six, tile mutants on one,
the rest on two), in 14 min 34 s: all 13 jobs, the top's layout check and its
cases and the clock gate check among them. ``.ci/run`` passed again from a fresh
checkout of f564279, the commit that names this release in the README, with an
empty build folder and an unset ``HOME``, on the idle machine's 15 cores in
12 min 36 s.

Not run
-------

- ``signoff run --release``, which fails on the tile's open mutant row as in
  release 1.0.
- The parameter runs at CANDIDATES 2 and 8 and the tile bench outside
  sign-off.
- Any chip-level timing, crosstalk or noise analysis (integration notes,
  section Crosstalk and noise).

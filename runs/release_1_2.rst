Release 1.2
===========

Release 1.2 of Edgestack-QAM is the commit that records the figures below in
``runs/signoff.csv`` (the README names it). Its figures come from one run of
``make signoff SIGNOFF_ARGS=--record`` from a fresh checkout of commit 2ccd9ab
with an empty build folder, at 6 layout threads, started at 23:27 and ended
with exit 0 after 1 h 57 min. It rebuilt the tile and the top of release 1.1
from ``rtl/``, ran the ECO on that top, ran a whole sign-off on the tile and on
the ECO's top (``signoff/qam_top_eco.toml``), and then the views and every own
check. The commits between 2ccd9ab and the release change documents, records,
pictures, ``runs/signoff.csv``, the cell count script and the pictures' make
rule, which ``make signoff`` does not read.

What changed since release 1.1
------------------------------

- The window fetch refuses a tile's request while that tile's reset register
  is low (design review, DR-16; interface, section Cancel and tile reset). The
  change is an ECO on the routed top of release 1.1, and its RTL is the patch
  ``eco/rtl.patch`` on a copy of the frozen RTL (run record ECO of the window
  fetch).
- A unit bench of the sequencer and the fetch fails on the frozen RTL (16
  refused requests served) and passes on the patched one, and the top bench
  ``fetch_reset_top_tb`` is an extra bench of the ECO's sign-off. Both run in
  CI (``make fetch_reset_check``).
- The tile, its flow and its layout are unchanged.

The ECO
-------

The rebuilt base has the figures of release 1.1: 37,573 cells after synthesis,
58,650 placed, and a whole sign-off run of it agreed with the release 1.1
record on every figure but the power, which leaves out the tiles when the
tile's own run is missing (run record ECO of the window fetch).

============================  =====================================================
Figure                        ECO
============================  =====================================================
registers changed             40 (5 of the window fetch's per tile)
cells added                   115 (111 copied cones, 4 repair buffers on tapped nets)
cells removed                 47, all left without load by the new cones
cells resized, cells moved    0, 0
nets routed again             355 in sign-off's count (277 in the ECO's report)
router violations, DRC        0, 0
============================  =====================================================

From the ``frozen`` and ``equiv`` checks::

  PASS  frozen       7 of 7 items passed, 203 s
  PASS  equiv        6 of 6 items passed, 320 s
        registers: 6060 of 6060 registers' next states proved equal to the synthesised netlist

``rtl`` proved all 6,060 registers, 80 outputs and 7,108 macro inputs equal to
the patched RTL.

Slack at the changed logic
--------------------------

``make eco_slack`` times the base and the ECO's top, each on its own sign-off
extraction. "Through changed nets" covers every path through a driver of a net
that the ECO created, tapped or left.

=======================================  ===========  ===========
Slack (ps)                               Base         ECO
=======================================  ===========  ===========
setup at SS, changed registers           +68.3        +101.0
setup at SS, through changed nets        +57.0        +28.4
hold at FF, changed registers            +54.5        +53.1
hold at FF, through changed nets         +19.6        +9.8
setup at SS, whole top, func             +17.2        +17.1
hold at FF, whole top, shift             +2.9         +2.9
=======================================  ===========  ===========

The shift mode gives the same figures at the changed logic in hold, and at
least 9 ns in setup. The ECO costs 28.6 ps of setup on the paths through the
nets that it taps, which run from ``win_pending_q`` through the fetch's
arbitration to the pyramid SRAMs' address pins, and these still have 11 ps more
than the top's worst path, the window bus into ``u_tile_3``. The hold figures
of the whole top come from the layout tool's timer on the top alone, which
reads shift-mode hold at FF below sign-off's +5.6 ps.

Sign-off
--------

==============  ============  ======================================================
Level           Verdict       What it says
==============  ============  ======================================================
qam_tile        SIGNOFF OPEN  25 checks passed, ``mutants`` open at 80%, 24 of 30
                              against 85%, on its pending row. Every figure equals
                              release 1.1's.
qam_top_eco     SIGNOFF OPEN  28 checks passed, ``levels`` open, because the tile is.
                              ``frozen``, ``equiv``, ``rtl``, ``mutants`` (26 of 30
                              and 17 of 20), ``drc`` 0, ``lvs``, ``slack`` and the
                              rest passed.
==============  ============  ======================================================

From the top's report::

  PASS  mutants      2 of 2 items passed, 3711 s
  PASS  drc          3 of 3 items passed, 4656 s
  OPEN  levels       0 of 1 items passed, 0 s
  SIGNOFF OPEN qam_top_eco (not signed off): 28 passed; open: levels; not applicable: lock, antenna, rebuilt, faults, record

The top's mutant draw on the patched RTL has the survivors of release 1.1 (4,
16, 24 and 27, and 98, 102 and 107 in control logic), so the draw did not move.
The tile's draw was run again on its unchanged RTL and did not move either.

=======================  ==============  ==============
Top figure               Release 1.1     Release 1.2
=======================  ==============  ==============
setup slack, SS          +16.5 ps        +16.4 ps
hold slack, FF           +5.2 ps         +5.6 ps
cells after synthesis    37,573          37,600
placed cells             58,650          58,718
cell area                7,047.5 um2     7,053.4 um2
power (sign-off, TT)     72.19 mW        72.19 mW
IR drop, worst rail      1.084%          1.084%
wire length              1.312 m         1.314 m
=======================  ==============  ==============

The worst setup path is still the window bus from
``u_window_fetch.win0_data[20]`` into ``u_tile_3``, which the ECO did not touch.

Own checks
----------

Every own check passed in the same run.

==========================  ===========================================================
Check                       Result
==========================  ===========================================================
scan shift                  tile 2 chains, top 16 chains, every bit through
four-state reset run        3,092 ``clk`` cycles on the top and 8 tiles
clock gate check            every test of both benches
fetch reset check           unit bench fails on the frozen RTL by its refusal check,
                            passes on the patched one; top bench passes on both
flat timing                 setup +20.0 ps (SS), hold +5.5 ps (FF, shift); insertion
                            509.8 ps and skew 80.8 ps over every sink at SS
power                       merge pass 35.4%, idle 8.1% of full load at SS
IR at 1.25 times full load  1.40% on VDD, 1.52% on VSS
SLVT share                  0.86% of the whole design
layout check                both routed levels
views check                 every view; the top's setup from its views at SS, func,
                            is +6.3 ps against +20.0 ps flat
==========================  ===========================================================

The views check reads the top with the flow's extraction, on which the ECO's
path from ``win_pending_q[5]`` to an SRAM address pin sets the top's worst
setup at +6.3 ps (release 1.1: +30.1 ps on another path). Flat timing and
sign-off, on sign-off's extraction, read that path above the window bus.

CI
--

``.ci/run`` passed from a fresh checkout of b102513 with an empty HOME, beside
the release run, with the top's mutant draw on 6 cores: every one of its 15 jobs
in 15 min 48 s.

Not checked
-----------

- No crosstalk or noise analysis, as in release 1.1.
- ``signoff run --release`` was not run, since the tile's mutants row is open.

Sign-off after leakage recovery
===============================

After the leakage recovery and the wider bump mesh (run record Leakage and
repair buffers), ``make signoff SIGNOFF_ARGS=--record`` was started from a fresh
checkout with an empty build folder, at 6 layout threads (``CPUS=0-5
NUM_CORES=6``), until one run came through with nothing open but the tile's
mutant score. Four runs before it each found one or two faults in the flow or in
an own check, and each was stopped once its fault was known, since its layouts
could no longer be the ones signed off.

Runs that found a fault
-----------------------

==========  ================================================  ==================================================
Commit      What failed                                       Cause and fix
==========  ================================================  ==================================================
8753d2a     top ``crossings``: ``u_ring_node.ring_in_ready``  Scan chain 15 ended on a flop of the ring's
            (``ring_clk``) to ``scan_out[15]`` (``clk``)      clock, which drives the scan port in the
            unlisted                                          functional mode. The stitch now ends no chain
                                                              on a flop whose clock traces back to the ring
                                                              clock mux (f270065).
8753d2a     top ``electrical``: 14 pins at 0.3206 ns against  The recovery's slew guard read the driver's
            0.32 at SS                                        pin, not its loads (75b5821). The run stopped
                                                              with the machine before the top's DRC.
1c579c3     top ``electrical``: 117 pins at up to 0.486 ns    An inverter of the scan enable's tree, swapped
                                                              to RVT. Under the functional constraints
                                                              ``scan_en`` is held low, so the flow sees no
                                                              edge there, and neither slack nor slew guarded
                                                              the swap. Cells on no timed path now keep their
                                                              threshold (71d5ad5).
1c579c3     top scan shift: chains 0 and 2 break after        Timing repair had put a CKINVDC inverter on two
            3,080 and 3,014 flops                             flop outputs, which the chain trace did not
                                                              follow. The trace now takes CKINVDC as an
                                                              inverter (969938d); all 16 chains of that
                                                              netlist then traced, 3,142 to 3,144 flops.
969938d     top ``electrical``: 15 pins at up to 0.358 ns     The same 14-load inverter at its own threshold:
                                                              no repair of the flow had seen its slew. Global
                                                              routing's shift-mode pass now repairs slew and
                                                              load under the shift constraints, where the
                                                              tree carries edges (093b6af): 11 slew and 1 load
                                                              violations, 8 buffers and 4 resized cells.
093b6af     the top's flow, in the recovery's restore step    Routing left the top at 16.7 ps, under the
                                                              recovery's 20 ps margin, which reached the
                                                              restore step for the first time. Its table was
                                                              not global, and the flow sources the script
                                                              inside a procedure (4e80363).
==========  ================================================  ==================================================

Sign-off's report excerpts, from the top's run at 1c579c3::

  FAIL  electrical   11 of 13 items passed, 460 s
        fail slew/func/SS: 117 pins over; worst u_gate_warp.u_icg/SE 0.4862 ns (at most 0.32),
        u_warp_accumulate.interp_frame[8]$_SDFFE_PP0P_/SE 0.4848 ns (at most 0.32)

and at 969938d::

  FAIL  electrical   11 of 13 items passed, 396 s
        fail slew/func/SS: 15 pins over; worst u_gate_warp.u_icg/SE 0.3581 ns (at most 0.32),
        u_warp_accumulate.interp_frame[8]$_SDFFE_PP0P_/SE 0.3533 ns (at most 0.32)

The shift mode failed with the same pins. The log of the run at 8753d2a was
lost with the machine; its figures above were read from it before.

In the stopped runs every other check that had finished before the stop
passed. At 1c579c3 and 969938d the tile was open on ``mutants`` alone. The top
passed, among others, ``slack`` (36 of 36), ``crossings``, ``lvs``, ``ir`` and
``power`` in both, ``mutants`` at 1c579c3, and ``routing`` and ``gatesim`` (24
of 24) at 969938d; the checks that the stop cut off (at 1c579c3 one gate-level
bench run, which exited on the stop's signal, ``routing`` and ``drc``) count
for nothing. On the layouts of 1c579c3 the views, flat timing, Vt share and
floorplan figures were run as well and passed (flat setup +17.9 ps and hold
+8.3 ps).

The clean run
-------------

``make signoff SIGNOFF_ARGS=--record CPUS=0-5 NUM_CORES=6`` ran once from a
fresh checkout of commit 4e80363 with an empty build folder, from 09:35 to
11:11 on this machine (1 h 36 min), and exited 0. It synthesized and laid out
both levels to GDS (about 25 minutes for both), wrote the tile's views one
corner a session, ran a whole ``signoff run`` on the tile (17 minutes) and then
on the top (62 minutes, the longest steps its mutant draw and its DRC), the
scan shift simulations of both levels beside them on cores of their own, and
then the hand-off views and the other own checks. Both sign-off runs wrote their
figures to runs/signoff.csv.

Sign-off
--------

==========  ==============  ===========================================================
Level       Verdict         Figures
==========  ==============  ===========================================================
qam_tile    SIGNOFF OPEN    26 checks passed, ``mutants`` open (24 of 30; control
                            17 of 20); setup +30.0 ps, hold +7.2 ps (FF), power
                            3.31 mW at TT over the full-load window, drop 0.135%,
                            24,257 placed cells, 63.5% utilization, 0 DRC markers
qam_top     SIGNOFF OPEN    28 checks passed, ``levels`` open (the tile is open);
                            setup +24.4 ps, hold +9.3 ps (FF), drop 1.081%,
                            53,625 placed cells, 0 router violations, 0 DRC
                            markers, mutants 26 of 30 and 17 of 20
==========  ==============  ===========================================================

The verdicts::

  SIGNOFF OPEN qam_tile (not signed off): 26 passed; open: mutants; not applicable: frozen,
    macros, antenna, rebuilt, levels, faults, record
  SIGNOFF OPEN qam_top (not signed off): 28 passed; open: levels; not applicable: frozen,
    antenna, rebuilt, faults, record

The top's ``electrical`` check, which failed in the runs above, passed with 13
of 13 items, and ``crossings`` with 8 of 8. Every other check of the top passed
or did not apply, among them ``routing`` (5 of 5), ``drc`` (3 of 3), ``lvs`` (7
of 7), ``slack`` (36 of 36), ``clocks``, ``ir``, ``power``, ``gatesim`` (24 of
24), ``equiv`` and ``coverage``. The top's ``levels`` check reads::

  OPEN  levels       0 of 1 items passed, 0 s
        fail qam_tile: build/signoff/qam_tile/report.json says OPEN

The tile's figures equal those of its run at 8753d2a to the last digit but its
power (3.3129 against 3.3123 mW), since the fixes after it touched only the
top's flow, the recovery's guards and the top's checks; the tile's recovery kept
89 cells of no timed path at their threshold.

Own checks
----------

======================================  ==========================================  ========
Check                                   Figure                                      Verdict
======================================  ==========================================  ========
flat timing SS func                     setup +14.0 ps, hold +30.0 ps               pass
flat timing SS shift                    setup +675.7 ps, hold +30.0 ps              pass
flat timing FF func                     setup +208.6 ps, hold +8.4 ps               pass
flat timing FF shift                    setup +835.2 ps, hold +8.4 ps               pass
insertion and skew, SS, every sink      493.8 ps and 80.3 ps (limits 590, 100)      pass
insertion and skew, FF                  309.8 ps and 57.7 ps                        pass
scan shift, tile                        2 chains, 2,782 and 2,783 flops             pass
scan shift, top                         16 chains of 3,142 to 3,144 flops           pass
four-state reset run of the top         3,092 cycles, top and 8 tiles               pass
power ratios at SS                      merge 28.6%, idle 6.8%                      pass
power ratios at TT                      merge 24.9%, idle 4.9%                      pass
IR at 1.25 times full load              VDD 1.50%, VSS 1.45% (limit 3%)             pass
SLVT share                              tile 1.06%, top 0.26%, whole 0.88%          pass
tile floorplan                          82.89 um square, 63.55% after routing       pass
top channels between tiles              11.72 um                                    pass
views, Liberty read back                both levels, SS, TT and FF                  pass
views, timed flat against the script    within 12.1 ps setup and 2.0 ps hold        pass
views, merged GDS                       8 tile placements, 186 shared cells equal   pass
======================================  ==========================================  ========

The flat setup of +14.0 ps is ``m_axis_merge_tready`` into the output
register's load enable, counted from the mean clock arrival; sign-off's top run,
which times the tile by its views, reads +24.4 ps. After the run, ``make
cell_kinds`` counted the cells by kind (Edgestack-QAM design plan, section
Cells added by the layout), and ``make layout_check-qam_top``, which is in
neither CI nor this target, failed on the top's placed DEF: its scan part
expects unbuffered enable and chain nets (listed as open in the README). Not
run here: ``make ci`` (see below), the
parameter runs at CANDIDATES 2 and 8, and the tile bench outside sign-off.

``make ci`` ran from a fresh checkout of commit 1c579c3 with an empty build
folder, beside a flow run, and passed every job (about 30 minutes with the
machine shared; 11.5 minutes alone at 7ed8762). It ran again from a fresh
checkout of f2d1c78, which differs from 4e80363 only in the tools notes, beside
the top's release run, and passed every job in about 10 minutes.

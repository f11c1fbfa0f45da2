Release 1.4
===========

Release 1.4 mends two faults in the top's RTL and lays the top out again. The
tile's RTL, flow and layout are those of release 1.3.

Faults
------

An align pass's first beat with ``tlast`` set was taken as a clean start. In
``frame_rx`` a head beat with ``tuser`` = 2'b01 in ``IDLE`` or ``DROP`` set
``start_burst`` without comparing ``tlast`` with its expected 0, which only the
merge pass's first beat was checked for. The burst ran on with real counts and
no status bit. Such a beat that ended a burst in progress was evaluated again
from ``DROP`` by the same branch, so the burst it started was framed from it
and aborted only at the next mismatch. The fix makes the beat wait as the head
like any first beat, then start its burst and abort it at once
(``FRAME_ERROR``, ``ABORTED``, one zero tile owed, the rest of the align pass
and the whole merge pass dropped). The align side never saw that burst and
gets no abort pulse.

At power-up the ring domain's flops, its reset synchronizer included, hold
their power-up state until ``ring_clk`` has run three edges with
``ring_rst_n`` low. ``commit_take`` in ``config_cdc`` was gated only by the
``clk`` domain's own reset, and the request synchronizer and the acknowledge
take no reset, so a request that powered up at 1 was taken as soon as
``rst_n`` was released. ``tready`` then rose while ``ring_rst_n`` was low, the
``clk`` domain held a burst length and radii that nobody wrote, and after its
release the ring domain never sent its reset values, because ``LOADED`` was
already 1. The status handshake had the same structure. The fix gives the
``clk`` domain a three-stage synchronizer of the ``ring_rst_n`` pin
(``u_config_cdc.u_ring_reset_sync``), and neither handshake is taken while it
reads low. The ring domain's behaviour is unchanged.

Commit 21b2a04 holds both fixes, with the constraints' comments and the
sign-off crossing reason for the new synchronizer. The interface and
integration notes state the new behaviour, with the clk edges at which
``ring_rst_n`` stops and restarts the transfers (commits 8813b08 and 92e40b4).

Tests
-----

Three benches were added, each run on the RTL before the fix (commit 37992bf)
and after it.

===================================  ==============================================  ==========
Bench (make target)                  Before the fix                                  After
===================================  ==============================================  ==========
``framing_tb``, 3 runs               all 3 fail: the burst started by the beat       all pass
(``framing_check``)                  leaves a tile with counts, and ``STATUS``
                                     reads 0x0020 or 0x0025 without
                                     ``MERGE_DROPPED`` and ``ABORTED``
``power_up_tb``, 29 runs             12 fail: ``tready`` high while                  all pass
(``power_up_check``)                 ``ring_rst_n`` is low (4.7 ns after ``rst_n``
                                     rose, or one ``ring_clk`` edge after a late
                                     start) with a first burst framed on unwritten
                                     settings, or a status transfer taken in reset
``ring_reset_edge_tb``, 1 run        fails trial B: the reload is taken after F3     passes
(``power_up_check``)
===================================  ==============================================  ==========

From the framing check on the RTL before the fix::

  framing_tb +test=idle: BENCH FAIL
    at 4526.5 ns: tile 0 (burst 0, aborted 1) beat 0: tdata 006005003004, expected 000000000000
    ERROR at 11390.5 ns: align first beat with tlast from idle: tiles TT, expected 0T

``power_up_tb`` runs five times four-state from a set start state (the commit
or the status request at 1 and its acknowledge at 0) and 24 times two-state
from random power-up states. Only an internal monitor sees the status case,
since the clears that such a transfer takes act on flags that the ``clk``
reset has already cleared. ``ring_reset_edge_tb`` works at the ports alone: a
reference pulse of ``rst_n`` measures the edge at which ``tready`` follows the
reload, and two trials let ``ring_rst_n`` fall so that F3 is the edge at which
the reload is taken (it must still be taken) and one cycle earlier (it must not
be). With a two-stage synchronizer it fails::

  ERROR at 2000.0 ns: trial A: tready rises at R1+228, expected T = R1+48, since a transfer can still be taken at F3

The framing and ring reset edge benches are extra benches of the top's
sign-off. The new RTL moved the top's mutant draw: position 17 of the draw over
all modules fell on the new synchronizer (its output taken from the second
stage), and position 105 of the control draw on the new ``~stall`` term of
``frame_rx``. In a mutant run on the RTL of 21b2a04 without the two new
benches, both survived, and the draw over all modules scored 25 of 30 (83.3%)
against 85%.
``ring_reset_edge_tb`` catches 17 and ``framing_tb`` catches 105. The survivors
are those of release 1.3 (4, 16, 24 and 27, and 98, 102 and 108 in control
logic). Note that at a release, where extra benches do not count, the draw over
all modules is 25 of 30.

Trial
-----

Before the release run, the top was laid out from the fixed RTL on the tile of
release 1.3's flow, rebuilt on this machine (trial t30, 6 threads). Sign-off's
power, slack, clocks and electrical checks and flat timing passed: top setup
+35.3 ps, hold +9.1 ps, flat skew 83.8 ps at SS. The release run reproduced
t30's layouts exactly.

Release run
-----------

Release 1.4 is the run of ``make signoff SIGNOFF_ARGS=--record`` from a fresh
checkout of commit bc24459 with an empty build folder, at 6 layout threads,
started at 04:20 and ended at 06:18 with exit 0. ``runs/signoff.csv`` holds its
figures. The tile came out as in release 1.3 (the same synthesized and placed
counts, power and slack).

===================================  ===============  ===============
Figure                               Release 1.3      Release 1.4
===================================  ===============  ===============
top cells after synthesis            39,064           37,602
top placed cells (sign-off)          53,578           51,162
whole design placed cells            232,074          229,674
top hold buffers                     3,580            3,244
top timing-repair buffers            6,854            6,206
setup at SS, tile (sign-off)         +31.8 ps         +31.8 ps
setup at SS, top (sign-off)          +35.1 ps         +35.3 ps
setup at SS, flat                    +26.6 ps         +26.6 ps
hold, tile (sign-off)                +9.3 ps          +9.3 ps
hold, top (sign-off)                 +5.6 ps          +9.1 ps
hold, flat (FF)                      +7.0 ps          +9.1 ps
top power, sign-off, TT              71.632 mW        71.715 mW
tile power, sign-off, TT             3.2567 mW        3.2567 mW
full load at SS, power script        34.83 mW         34.89 mW
full load at TT, power script        41.08 mW         41.16 mW
idle at SS, power script             2.92 mW (8.4%)   2.96 mW (8.5%)
idle at TT, power script             2.02 mW (4.9%)   2.08 mW (5.0%)
merge pass at SS                     35.9%            36.0%
insertion delay, flat, SS            477.8 ps         479.4 ps
skew, flat, SS                       93.4 ps          83.8 ps
skew, flat, FF                       69.7 ps          67.8 ps
IR at 1.25 x full load, worst rail   1.67% (VSS)      1.49% (VSS)
SLVT share, whole design             1.65%            1.62%
===================================  ===============  ===============

Synthesis of the fixed RTL gave 1,462 fewer top cells than that of release 1.3
on this machine (37,626 against 39,088 in its own log) for 3 more registers and
nearly the same area (56,461 against 56,520 um2). The cause was not traced.
Idle power from the power script rose again, by 0.04 mW at SS, and stays on
``signoff/pending`` against release 1.2's 2.86 mW. The top's own share of it is
1.69 mW at SS.

Sign-off: ``qam_tile`` SIGNOFF OPEN, 25 passed, ``mutants`` open at 80% on its
pending row; ``qam_top`` SIGNOFF OPEN, 27 passed, ``levels`` open because the
tile is. From the log::

  SIGNOFF OPEN qam_tile (not signed off): 25 passed; open: mutants; ...
  PASS  mutants      2 of 2 items passed, 4066 s
  PASS  drc          3 of 3 items passed, 4836 s
  OPEN  levels       0 of 1 items passed, 0 s
  SIGNOFF OPEN qam_top (not signed off): 27 passed; open: levels; ...
  all          50401      395.6      479.4      83.8
  FLAT TIMING PASS
  idle at SS 8.5% of full load, limit 15%, margin 6.5 points
  VSS       0.1456    1.0439    1.1895    1.4868     10.41        3

Every own check passed: scan shift (tile 2 chains, top 16), the four-state
reset run, the clock gate, fetch reset, framing and power-up checks, flat
timing at SS and FF in both modes, the power ratios, IR at 1.25 times full
load, the SLVT share (tile 1.98%, top's own cells 0.37%), the floorplan
figures, the layout checks and the views check. ``.ci/run`` passed from a
fresh checkout of bc24459 with an empty HOME, all 16 jobs in 14 min 56 s,
beside this run. The flat skew has 16.2 ps left: the accumulator SRAM
``g_buffer[1].g_bank[0]`` arrives at 395.6 ps and the frame buffer's
``g_file[1]`` read clock at 479.4 ps.

Alignment time
--------------

The specification expects a block to align in about 650 cycles at four
candidates. The README had set the project's own bound of 1,400 cycles in that
row, with 763 cycles measured in the sustained workload, and named the
specification's figure nowhere. The release run measured 763 cycles again
(``bench_align_cycles_max``). The tile alone takes 634 cycles at the top's
minimum latency, and the contention of eight tiles on the window and patch
buses adds the rest. No RTL change was made for it: the figure is listed as a
miss in the README, the design plan (section Align schedule) and
``signoff/pending`` (commit 48e20fb), and the 1,400-cycle bound stays as the
project's own.

Not run: ``signoff run --release``, the ECO stage, and any crosstalk analysis.
The top was laid out afresh rather than patched, so the ECO stage was last run
on release 1.1's top (commit 139a72b) for release 1.2.

Power trace against sign-off
============================

Release 1.0 (layouts of commit 4e80363) stated its power from the release's
power script. That script annotated the outputs of flops, clock gates and SRAMs
and the data input ports from the RTL simulation, and let the timer propagate
activity through the logic between them. At full load and TT it gave u_tile_0
6.406 mW. Sign-off's own power run of the tile gave 3.313 mW on the same layout,
and the gate-level estimate of commit 8dca5a1, which reads every pin's activity
from a simulation of the final netlists, gives 3.315 mW. We set the three side
by side, cell by cell and net by net, for u_tile_0 and for the top's own
standard cells, in the full-load window (4,337 to 12,018 ns) at TT.

Of the tile's 3.09 mW difference, 2.69 mW lies in the SAD array (``u_sad``)
and 0.36 mW in the window shifter (``u_shifter``). Propagation treats the inputs
of every gate as independent, in value and in time. In the SAD adder trees and
in the shifter's row selects the inputs of a gate come from the same few
registers, so their changes cancel or coincide, and the propagated rates there
are up to several hundred times the simulated ones. The gate-level estimate is the better
founded one (see Which estimate holds).

u_tile_0
--------

All 24,257 standard cells of u_tile_0 (taps, fillers and decaps left out), TT,
full-load window:

==============  =======  ==========  ========
Component (mW)  Release  Gate level  Sign-off
==============  =======  ==========  ========
internal        3.713    2.059       2.059
switching       2.682    1.245       1.243
leakage         0.011    0.011       0.011
total           6.406    3.315       3.313
==============  =======  ==========  ========

By kind of cell, total and switching power (mW):

===========================  =====  =======  ==========  ========  ===========  ========  ============
Kind of cell                 Cells  Release  Gate level  Sign-off  Release sw.  Gate sw.  Sign-off sw.
===========================  =====  =======  ==========  ========  ===========  ========  ============
flops                        5565   2.004    1.557       1.558     0.147        0.148     0.147
clock gates                  31     0.007    0.007       0.007     0.001        0.001     0.001
clock tree buffers           354    0.533    0.533       0.533     0.336        0.336     0.336
other buffers and inverters  6328   0.945    0.415       0.415     0.794        0.362     0.362
adders, XOR and XNOR         1464   1.981    0.160       0.160     0.950        0.086     0.086
AO, OA and mux-like          8737   0.752    0.525       0.523     0.337        0.239     0.238
other logic                  1778   0.183    0.118       0.117     0.117        0.074     0.074
===========================  =====  =======  ==========  ========  ===========  ========  ============

By unit (mW):

============  =====  =======  ==========  ========  ===========  ========  ============
Unit          Cells  Release  Gate level  Sign-off  Release sw.  Gate sw.  Sign-off sw.
============  =====  =======  ==========  ========  ===========  ========  ============
u_sad         3289   3.171    0.485       0.485     1.379        0.226     0.226
u_shifter     10855  2.085    1.727       1.725     0.979        0.714     0.712
u_patch       2853   0.355    0.345       0.346     0.113        0.109     0.109
qam_tile      1306   0.318    0.318       0.318     0.072        0.072     0.072
u_ctrl        1356   0.237    0.225       0.224     0.065        0.059     0.059
u_window      4087   0.173    0.173       0.173     0.049        0.049     0.049
u_best        465    0.064    0.039       0.039     0.024        0.014     0.014
u_root_gate   2      0.002    0.002       0.002     0.001        0.001     0.001
output ports  44     0.000    0.000       0.000     0.000        0.000     0.000
============  =====  =======  ==========  ========  ===========  ========  ============

The gate-level estimate and sign-off agree in every row within 0.002 mW. The
release estimate is higher in the adder cells (1.82 mW), the buffers and
inverters that carry the same signals (0.53 mW) and the flops (0.45 mW). The
flops' output switching is the same in all three, because both estimates take
it from simulation. Their internal power differs, because a flop's internal
power in Liberty follows its D pin, and 0.436 mW of the 0.447 mW sits in
``u_sad``'s flops, whose D pins hang on the adder trees.

The 20 nets whose switching power differs most, with the activity of their
driver's output in toggles a cycle:

=======  ======  =========  =====  ======  =================  ==============  =========
Net      Driver  Unit       Loads  C (fF)  Release (t/cycle)  Gate (t/cycle)  Diff (uW)
=======  ======  =========  =====  ======  =================  ==============  =========
net1265  INVx8   u_shifter  46     37.60   0.497              0.060           4.02
net1266  BUFx6f  u_shifter  46     37.57   0.497              0.060           4.02
net1738  BUFx6f  u_shifter  46     36.18   0.497              0.060           3.87
net1757  BUFx6f  u_shifter  45     40.74   0.423              0.056           3.66
net1706  BUFx6f  u_shifter  46     40.13   0.423              0.056           3.61
net1275  INVx8   u_shifter  46     38.05   0.423              0.056           3.42
net1801  BUFx6f  u_shifter  46     37.09   0.423              0.056           3.34
_19290_  MAJx2   u_sad      2      2.26    5.014              0.030           2.76
_17634_  INVx1   u_sad      1      1.80    6.218              0.012           2.73
_21440_  INVx1   u_sad      1      1.07    10.371             0.043           2.72
_19946_  FAx1    u_sad      1      2.04    5.433              0.017           2.70
_18278_  FAx1    u_sad      1      2.16    5.115              0.017           2.70
_18066_  FAx1    u_sad      1      1.99    5.493              0.013           2.66
net1184  BUFx8   u_shifter  40     42.56   0.316              0.060           2.66
_17164_  FAx1    u_sad      1      1.99    5.325              0.014           2.58
_19088_  INVx1   u_sad      1      2.07    5.091              0.019           2.57
_18489_  FAx1    u_sad      1      1.97    5.326              0.018           2.56
_17614_  FAx1    u_sad      1      1.70    6.166              0.018           2.55
net1751  BUFx6f  u_shifter  44     40.24   0.280              0.023           2.54
_19093_  FAx1    u_sad      1      1.98    5.226              0.019           2.52
=======  ======  =========  =====  ======  =================  ==============  =========

They fall into two groups.

- The ``u_shifter`` nets are the row selects of the shifter's first stage, each
  buffered to 40 to 46 AO and OA mux cells. Each select compares a bank's row
  index, formed by a small adder from the band base and its rotation, with the
  row numbers and with the incoming row (``odd_row``, ``even_row``), and ORs
  the results (``OR5x1``, ``OR2x4``). Propagation gives the adder and
  comparator outputs up to 0.8 toggles a cycle, as if their inputs were
  unrelated, and the selects 0.28 to 0.50. The issued band changes only when the
  search moves on, and the simulation shows 0.02 to 0.06.
- The ``u_sad`` nets are full adders, majority cells and inverters of the
  difference and four-pixel-sum trees. Each input transition of a full adder's
  sum is propagated as a transition of its output, so the rates add up down the
  tree and its last stages reach 5 to 10 toggles a cycle. All inputs change
  together at the clock edge, and the simulation shows these nets changing in 1
  to 4% of cycles. Over all 4,238 nets of ``u_sad`` the median is 0.32 toggles a
  cycle propagated against 0.11 simulated.

Without delays no data net can toggle more than once a cycle. In the release
estimate 784 nets of the tile do, all in ``u_sad`` (625 of them full-adder
outputs), with 0.827 mW of switching against 0.017 mW at gate level. In the
gate-level estimate none does.

Top
---

The top's 53,625 standard cells, without the SRAMs and the tiles. The release's
top figure of 13.78 mW also held 0.607 mW of switching on the SRAM outputs and
0.001 mW of clock port wire. Sign-off's top run holds the SRAMs' Liberty power
(34.99 mW) and the tiles as macros without power, both left out here.

==============  =======  ==========  ========
Component (mW)  Release  Gate level  Sign-off
==============  =======  ==========  ========
internal        6.799    6.441       6.427
switching       6.363    5.975       5.853
leakage         0.012    0.012       0.012
total           13.175   12.428      12.291
==============  =======  ==========  ========

===========================  =====  =======  ==========  ========
Kind of cell (mW)            Cells  Release  Gate level  Sign-off
===========================  =====  =======  ==========  ========
flops                        5786   4.710    4.616       4.619
clock gates                  4      0.004    0.004       0.004
clock tree buffers           353    3.000    3.000       3.000
other buffers and inverters  24541  3.584    3.347       3.293
adders, XOR and XNOR         1031   0.058    0.013       0.013
AO, OA and mux-like          17871  1.659    1.326       1.240
other logic                  4039   0.160    0.122       0.122
===========================  =====  =======  ==========  ========

===============  =====  =======  ==========  ========
Unit (mW)        Cells  Release  Gate level  Sign-off
===============  =====  =======  ==========  ========
u_block_summer   9602   4.781    4.307       4.305
u_pyramid_banks  7441   2.373    2.107       1.961
tile inputs      5711   1.569    1.570       1.582
u_vector_unit    3930   1.461    1.462       1.461
u_window_fetch   9501   0.992    1.047       1.049
u_frame_rx       1053   0.876    0.811       0.811
other units      16387  1.122    1.124       1.123
===============  =====  =======  ==========  ========

The last row sums the 15 smaller units of the generated table.

The top has few adder trees, so the release estimate is only 6% high here, and
its errors go both ways. The nets that differ most:

========  ======  ===============  =====  ======  =================  ==============  =========
Net       Driver  Unit             Loads  C (fF)  Release (t/cycle)  Gate (t/cycle)  Diff (uW)
========  ======  ===============  =====  ======  =================  ==============  =========
net9733   INVx6   u_window_fetch   60     44.31   0.309              0.007           3.27
_21861_   INVx4   u_window_fetch   38     31.68   0.309              0.007           2.34
net9731   INVx6   u_window_fetch   21     31.37   0.309              0.007           2.32
net9962   BUFx3   u_pyramid_banks  1      31.92   0.033              0.305           -2.13
net9965   BUFx3   u_pyramid_banks  1      32.01   0.239              0.505           -2.08
net11024  INVx13  u_block_summer   43     37.00   0.207              0.000           1.87
net9961   BUFx2   u_pyramid_banks  1      24.10   0.031              0.346           -1.86
net11015  BUFx5   u_block_summer   43     36.48   0.207              0.000           1.85
net11013  INVx5   u_block_summer   42     36.29   0.207              0.000           1.84
net9963   BUFx2   u_pyramid_banks  1      29.22   0.029              0.286           -1.84
========  ======  ===============  =====  ======  =================  ==============  =========

- In ``u_window_fetch`` an AND of an inverted enable and an ``OA211`` drives 119
  mux inputs through its buffers. Propagation gives it 0.309 toggles a cycle against 0.007.
- In ``u_block_summer`` an ``AND2x4`` joins a bit that toggles every other
  cycle with an ``AO33`` output that propagation holds high 41% of the time.
  That output stays low through the whole window, so the AND never toggles.
- In ``u_pyramid_banks`` the ``AO332`` multiplexers into the SRAMs' ``addr_in``
  take their select and their data from the same summer registers
  (``summer_ce``, ``summer_addr``). Propagation gives them 0.03 toggles a cycle
  against 0.31 simulated, so here the release estimate is low.

The gate-level estimate is 0.137 mW (1.1%) above sign-off at the top, nearly
all in the ``AO221x2`` write-data multiplexers into the pyramid SRAMs'
``wd_in``. On ``_42284_/Y`` the gate-level SAIF gives 0.412 toggles a cycle and
sign-off's annotation 0.312, on the same window. We did not trace this further.

Which estimate holds
--------------------

The gate-level estimate is the better founded of the two.

- Every pin's activity is observed on the same netlist that is measured, over
  the same window. Sign-off's run, which simulates the netlist on its own,
  agrees within 0.002 mW on the tile and 1.1% on the top's cells.
- Propagation gives 784 nets of the tile rates that no circuit without delays
  can have. Its error depends on how the logic reconverges, and it is high on
  the SAD trees and low on the pyramid address muxes, so it is not a bound in
  either direction.

Both the gate-level estimate and sign-off's run count no glitches, since their
cell models have no delay. The SAD adder trees and the shifter's wide muxes are
where glitches would add power, so the 0.485 mW of ``u_sad`` is a floor. The
release's 3.171 mW is no estimate of glitches either, because propagation has
no delays and the rates it gives follow from its independence assumption.

The full-load power is the denominator of the idle and merge-pass ratios. The
gate-level estimate's own report (``make power`` of commit 8dca5a1 on these
layouts) gives 36.50 mW at full load at SS in place of the release's 59.33 mW,
and with it the merge pass alone at 44.4% of full load against the
specification's 40%. This record changes none of those figures.

Run
---

``make power_trace`` ran at commit f2b6e22 on 3 cores, in 61 s::

    make power_trace CPUS=12-14 SIGNOFF_OUT=<4e80363 build>/signoff \
      RELEASE_ACTIVITY=<4e80363 build>/power/final/full.act \
      POWER_SAIF=<8dca5a1 build>/power/activity/full.saif \
      POWER_TABLES=<8dca5a1 build>/power/final

The 4e80363 build is that of the clean-checkout sign-off of release 1.0, with
the release script's activity files. The 8dca5a1 build is that of ``make power``
on the same layouts, whose SAIF is the gate-level simulation of both levels'
final netlists.

``scripts/power_trace.tcl`` links the final netlists of both levels flat with
the TT parasitics, as the release script did, finds the flop, clock-gate and
SRAM outputs and the input ports in the same way, and annotates them with the
release script's own two procedures, unchanged. It writes each cell's three
components and each output pin's activity and net capacitance, then reads the
gate-level SAIF into the same session and writes them again.
``scripts/power_trace.py`` reads these with sign-off's ``power/instances.tsv``
of both levels and the netlists, and writes the tables above. The run's lines::

    trace: release u_tile_0, 5596 pins matched, 0 by group mean, 0 input ports unmatched
    trace: release u_tile_0 tt 6.4055 mW
    trace: gate level, 1107502 pins from the activity file, 0 without
    trace: gate u_tile_0 tt 3.3151 mW
    full.u_tile_0.tt.instances.tsv: 24257 cells, 3.3151 mW, worst cell difference 0.000 nW from the gate-level pass
    factor check over 5255 flop outputs: worst relative error 3.38e-07
    release: 784 data nets above 1.01 toggles a cycle, switching 0.827 mW released and 0.017 mW at gate level, ...
    full.top.tt.instances.tsv: 53625 cells, 12.4285 mW, worst cell difference 0.000 nW from the gate-level pass

- The release figure comes back exactly (6.4055 mW, as in the release's
  report), and the gate-level pass matches ``make power``'s per-cell tables of
  both regions to the last digit.
- A net's toggles a cycle are 2 P / (C V^2 f), with its driver's switching power
  P, its net capacitance C, V = 0.70 V and f = 1 GHz. On the 5,255 flop outputs
  of the tile, whose release activity is read from the activity file, this
  gives the file's rate within 3.4e-7.
- A flop, latch or clock gate belongs to the unit that begins its name
  (``u_sad.``), and the tile's own input registers to ``qam_tile``. Every other
  cell takes the unit that holds most of the sequential endpoints of its output
  cone, each load sharing its driver's share equally. A clock tree buffer thus
  goes with the flops it clocks. At the top a cone that ends in tile pins counts
  as ``tile inputs``, and one that ends in an SRAM counts to the SRAM's unit.
- Kinds are read from the cell name. Clock tree buffers are the buffers and
  inverters named ``clkbuf_``, ``clkload`` or ``clk_``, and majority cells count
  with the adders.

The script fails on a bad input. With one of the two tables in
``tests/cases/power_trace/`` as ``--signoff-tile`` and ``--tables-only`` on the
dumps above, it stopped with exit status 1::

    power trace: tests/cases/power_trace/unparsed_line.tsv line 3: _21444_  INVx1_ASAP7_75t_R  6.27e-10  -nan  2.81e-11  -nan
    POWER TRACE FAIL

    power trace: qam_tile (u_tile_0): 24255 cells missing from the sign-off table, such as _21445_
    POWER TRACE FAIL

Not checked
-----------

- Glitch power. No simulation with back-annotated delays was run.
- SS, the merge and idle windows, and the other seven tile copies.
- The gate-level estimate's 0.137 mW over sign-off at the top, beyond one net.
- Sign-off runs the tile alone with its port loads, and we run it inside the
  top. The tile's totals agree, and the port nets were not compared.
- A cell whose cone reaches several units is counted whole to the largest, so
  the unit rows are an attribution, not a measurement.

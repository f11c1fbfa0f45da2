Tile clock tree, routing and first whole sign-off
=================================================

The tile was taken from placement through the clock tree, routing and GDS at
commit 13740bf, and sign-off was run on it in full. The tree hangs below the root
clock gate, which stands at the clock pin.

Clock tree
----------

The first tree, with a hold margin of 20 ps, asked for hold on 5,147 endpoints,
nearly all of them scan inputs, whose chain neighbour sits next to them. The worst
was ``odd_data[55]$_DFF_P_/SI`` at -28.1 ps (-4,653 ps in all), and hold repair
stopped at its buffer limit after inserting 4,618 buffers. The repair's own lines
are in tools/README.rst.

The raw hold slack of a shift path is about 0 ps at FF, so the margin itself made
the repair. We cut the margin to 10 ps (it covers the few ps that flat timing
reads worse than the tile alone) and let hold repair use the kit's hold buffers,
which synthesis leaves out. The repair then added 3,578 cells, one a scan input,
and utilization went from 61.4% to 64.8%. The tree builder spends skew on data
paths unless bounded, so the tree now has a 40 ps skew limit.

==========================  ===========  ===========
Figure (tree stage, SS)      Before       After
==========================  ===========  ===========
Insertion, clock pin         216 to 239   216 to 239
Hold buffers                 4,618        3,578
Worst hold slack (ps)        +4.2         +10.0
Worst setup slack (ps)       +32.9        +32.9
==========================  ===========  ===========

Sign-off
--------

Routing finished with no violation. The whole run at that commit gave
SIGNOFF FAIL with three failed checks:

- ``gatesim``: every run failed from random starts with "output beat with no
  tile expected" at 2.5 ns, and, after a first fix, "ring response with no
  access outstanding" at 17.3 ns. The bench judged the outputs before the first
  reset had acted. The output, ring and reset-window checks now start at the
  first release of their reset, and all 24 items pass.
- ``electrical``: ``scan_en`` met logic with no buffer, since the flow's port
  buffering leaves out inputs under case analysis. The flow now puts a buffer on
  each test control before the tree, and the item passes.
- ``record``: runs/signoff.csv had no row yet.

``mutants`` stays open at 24 of 30 (see signoff/pending). Every other check
passed, among them slack in both modes at SS, TT and FF, clocks, IR, DRC and LVS:

==============================  ==============================
Item                            Figure
==============================  ==============================
setup, func, SS                 +53.3 ps
hold, func, FF                  +8.6 ps
hold, shift, TT                 +3.9 ps
port register skew, func, SS    11.1 ps (limit 50)
clock pin slew, TT              30.0 ps (limit 60)
static IR drop, VDD and VSS     0.037% and 0.033% (limit 0.6%)
power, workload, TT             1.146 mW
placed cells                    26,292
==============================  ==============================

Not checked at this stage: the tile inside the top (flat timing), and the tile's
views against the routed tile, which sign-off does not judge.

ECO of the window fetch
=======================

The window fetch now refuses a tile's request while that tile's reset register
is low (design review, DR-16). The change was made as an ECO on the routed top
of release 1.1, rebuilt from commit a6acd84 with 6 layout threads. The rebuilt
base has 37,573 cells after synthesis and 58,650 placed, as release 1.1 had,
and a whole sign-off run of it (``signoff run signoff/qam_top.toml`` into
``build/signoff/qam_top.base``) passed every check but ``levels`` and
``record``. ``levels`` needs the tile's own run, which that build did not make,
and ``record`` agreed with release 1.1 on 24 of its 25 figures. The 25th is the
power, 45.682 against 72.185 mW, because without the tile's run the top's power
leaves out the eight tiles (8 x 3.313 mW).

How the patch is found
----------------------

The RTL change adds one AND of each tile's request with its reset register and
feeds five registers a tile. We synthesized the patched RTL exactly as the base
was and compared the two netlists at every endpoint, which is every input pin
of a register, clock gate, SRAM or tile and every output port, 19,338 in all.

- 6,494 endpoints have a cone of another structure. A small change moves the
  mapping far from it, so structure alone does not find the change.
- Random simulation of both netlists, with the same 2,048 values at every
  register, macro and port, leaves 40 endpoints of another function:
  ``win_pending_q``, ``win_first_q``, ``vec_pending_q``, ``tile_done`` and
  ``handoff_valid_q`` of each of the 8 tiles. These are the registers that the
  RTL change feeds.

The new cones of those 40 registers are copied into the routed base. A net of
the base is reused where its cone in the routed netlist has the same structure
as the new one, buffers and inverter pairs aside. Every other gate is copied
from the resynthesized netlist. The base's gates that were left without load
are removed, and so on back along their inputs.

Trials
------

=====  ==========================================  ====================================================
Trial  Reuse of base nets                          Sign-off's ``equiv`` against the resynthesized netlist
=====  ==========================================  ====================================================
1      same structure in the old synthesized       40 of 6,060 registers differ
       netlist, or the same simulated values
2      same structure in the old synthesized       8 registers differ (``win_pending_q``)
       netlist, gate present in the base by name
3      same structure in the routed netlist        passed, 6 of 6 items
=====  ==========================================  ====================================================

Trial 1 reused 12 nets on their simulated values alone. Two functions can agree
on 2,048 random patterns and still differ on a rare input, and sign-off's
counterexamples set only a few inputs. Trial 2 found ``_45688_/Y`` in the base
with its old name and cell but with another function: the flow's repair had
rebuilt its inputs. Only a structural match in the routed netlist itself is
safe, and with it trial 3 copies 111 cells.

A whole sign-off trial of trial 3's layout then failed ``electrical`` at SS in
both modes::

  fail slew/func/SS: 3 pins over; worst eco_3/A 0.3421 ns (at most 0.32), rebuffer11899/A 0.3228 ns (at most 0.32)

``eco_3`` taps the output of ``_42458_``, a small gate whose one load was close
to it. The ECO's repair had held every base net. It now may buffer the nets
that the new cells tap, with a quarter of each slew and load limit in hand,
since sign-off's extraction gives long wires more slew than the flow's
estimate. It added four ``load_slew`` buffers, and ``electrical`` and
``slack`` then passed (``--only electrical,slack``: setup +16.4 ps and hold
+5.6 ps over both modes and all corners).

The first list under ``frozen.except`` named the new cells as ``eco_*`` as
well. Sign-off's placement item counts only start cells that moved or went, so
that entry matched nothing and failed the check. The list now names the 47
removed cells alone.

Not checked here
----------------

- The patch finds changed endpoints by simulation. A change that shows on fewer
  than about one input in a thousand could be missed, and only sign-off's
  ``equiv`` would then show it.
- The released layouts hold no spare cells, so every new cell lands on the base
  layers (integration notes, section ECO and spare cells).

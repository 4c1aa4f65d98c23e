Lane-enable ECO
===============

.. image:: mud_top_wide_eco_changes.png
   :width: 720

The lane-enable change of release 1.3 is made as an ECO on the wide grade's routed top of
release 1.2. make rebuilds the frozen top from the unchanged sources, and the ECO stage
(``flow/eco/eco.tcl``) applies to a copy of its routed database the patch that
``flow/eco/patch_netlist.py`` computes from the frozen netlist and the patched RTL's
synthesis. This record holds the runs that shaped the stage, on the working checkout, each
judged by ``signoff run signoff/mud_top_wide_eco.toml``. The plan's section Lane-enable ECO
gives the method and the targets. The picture shows the changes: added cells in red, removed
cells as blue outlines and every net whose wiring changed in orange.

Patch
-----

The patch computation compares the next-state function of every register, macro input and
output port of the two netlists on 4,096 random vectors, and proves with a SAT solver each
register input of the dispatcher and the register file that simulation finds equal. It
found 106 register inputs that change, as the plan lists them, and 8 new flops::

    patch: 106 sinks change function
    patch: 199 new cells, 8 new flops, 171 pins reconnected, 1384 proofs

A first version copied a new gate for every net of the new netlist that it could not find in
the routed one. It gave 214 gates, because the new synthesis splits the load enable of the
input register over several inverter chains. Reusing a net already built for another net of
the same function took that to 199.

Clock leaves full at the fanout limit
-------------------------------------

The first run of the stage clocked each new flop from the nearest leaf of the ``clk`` tree
with room for one more sink. The tree builder had filled the leaves near the dispatcher to
the fanout limit of 8, so six flops went to a leaf 95 to 146 um away and two to leaves 474
and 481 um away::

    u_regs.lane_enable[3]$_DFFE_PP1P_ clocked from clknet_leaf_70_clk, 474.3 um from its buffer, now 8 sinks
    u_dispatch.enabled[3]$_DFF_PP1_ clocked from clknet_leaf_158_clk, 481.2 um from its buffer, now 8 sinks

The parents of the leaf buffers beside the flops had room (6 and 7 sinks). The stage now adds
one leaf buffer for the new flops, of the same cell as the nearest leaf buffer whose parent
has room and on that parent, placed among the flops, 26 um from its sibling::

    new flops clocked from eco_clock_leaf, a sibling of clkbuf_leaf_259_clk on clknet_10_41__f_clk (now 7 sinks), 26.0 um from it

The new buffer is a change of the frozen clock tree, so it is listed in the frozen check's
exceptions beside the new flops.

A frozen cell moved by the repair
---------------------------------

The routed patch missed setup by 2.44 ns, with 218 slew, capacitance and fanout violations,
and the stage's repair round fixed both. The first sign-off run then failed the frozen check
on one cell::

    fail placement: 1 changes: _28534_ (was 1462.56 1387.26 R0, is 1462.08 1387.26 R0)

The stage now compares every frozen cell's place after each step. That showed that the
design repair itself moved the inverter by one site, with the cell locked and marked do not
touch. The frozen cells are now fixed (FIRM) as well as locked out of repair for the whole
round, and the stage stops if any of them moves. ``cells_moved`` is 0 since.

Register names without escapes
------------------------------

The same run failed the parasitics check on 28 nets, and the power and IR checks could not
read the parasitics::

    fail slow_1p08V_125C: 28 of 30353 loaded nets have no or partial parasitics (unrouted or open?): _00661_, _00662_, eco_clknet_leaf, eco_net_1, eco_net_10 and 23 more
    error run: the parasitics do not fit the layout (instance u_dispatch.enabled\[0\]$_DFF_PP1_:SCD not found)

Every net in the list touches a new flop. The database holds a register's name with its
brackets escaped (``u_dispatch.dispatch_slot\[2\]$_DFF_PP0_``), and the stage had created
the new flops under the netlist's plain names, which the DEF and the extracted parasitics
then spelled differently. The stage now escapes the brackets, and the parasitics, power
and IR checks pass.

The frozen check also refused the fill cells that the stage had listed as exceptions, since
its placement item does not count fill and a listed name must match a change. They are no
longer listed.

Figures
-------

The frozen top's figures are those of release 1.2's sign-off of ``mud_top_wide``. The ECO's
are those of the release run of 1.3 (``runs/release_1_3.rst``), which gave the same ECO, cell
for cell, as the runs on the working checkout.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Frozen top (release 1.2)
     - After the ECO (release 1.3)
   * - cells added, removed, moved, resized
     - 
     - 244, 187, 0, 0 (goals: at most 276 added, 0 moved)
   * - nets rerouted
     - 
     - 680 (goal: at most 1,024)
   * - setup, slow corner
     - +1.602 ns
     - +0.452 ns, into ``u_dispatch.enabled[2]``
   * - hold, fast corner
     - +0.102 ns
     - +0.096 ns
   * - router violations
     - 0
     - 0
   * - top scan chain 17
     - 639 flops
     - 647 flops
   * - power on the workload, typical corner
     - 108.48 mW
     - 108.56 mW
   * - static IR drop, VDD and VSS
     - 0.083% and 0.076%
     - 0.083% and 0.076%

The worst setup path now runs from a lane's status relay through the new lane choice into
``enabled``, 15 gates, where the frozen top had 1.6 ns to spare. It meets the clock with
0.45 ns, and no path of the frozen layout got worse than that.

Not checked
-----------

The patch computation proves only the dispatcher's and the register file's register inputs
equal where it keeps them; for the rest of the top it relies on random simulation, and the
equivalence checks of the final netlist against the patched RTL and its synthesis are what
prove the whole. The ECO's repair judged shift mode only through the sign-off command and
flat timing, which both pass.

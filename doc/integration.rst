Chickadee-MUD integration notes
===============================

The design that you integrate is revision 2 of the wide grade's top,
``mud_top_wide_eco``. It is a hard macro in IHP SG13G2 that you place once
in the SoC. It contains four copies of the hardened wide lane, which runs at
2 bins per cycle, and the top's own logic, and it is routed to GDS with the
lanes merged. Revision 2 adds the register ``LANE_ENABLE`` to the wide
grade's top by an ECO on its signed-off layout. These notes tell you how
to place it, supply it, clock and reset it, hook up its scan chains and time
it. The ports and their behaviour are specified in the interface
specification.

The block is an L of 6.813 mm2 in a bounding box of 3,094.56 x 2,940.84 um.
Build its views with::

    make GRADE=wide ECO=lane_enable grade-handoff

This writes every view into ``build/wide/mud_top_eco/handoff/`` and reads
each one back, as described under Hand-off views. ``make handoff`` builds
the same folder together with the views of the three grades. The 1-bin grade,
described below, is the alternative where one bin per cycle is enough.

Revision 2 of the wide grade
----------------------------

Revision 2 runs each lane at 2 bins per cycle, so a 1,024-point window with
four users takes 6,876 cycles and one of 128 points 837 cycles. It has the
same ports, clocks, resets, modes, budgets and register map as the 1-bin
grade, and register 0x0004 reads 0x00400402. It is made from the wide
grade's top by an ECO on that top's routed layout. It adds the register
``LANE_ENABLE`` (0x0018), with which your software takes a lane out of
dispatch, and reads 0x4D554402 at the identification register, where the
wide grade reads 0x4D554401. The interface specification, section Lane
enable, gives its behaviour. Clear the bit of a lane whose SRAMs fail their built-in
self-test before you start the window traffic. Every lane is the wide lane
of release 1.2, with the same GDS, LEF, Liberty and netlist.

The upper-right quarter of the bounding box, above y = 1,468.8 um and right
of x = 1,540.8 um, is the notch in which you place the channelizer and the
window stager. The lanes are 928.32 x 1,323 um, and the channels between
them are 19.2 um wide. The outline, the pins, their layers and order, the
supply straps, the clocks, the budgets and the modes are those of the wide
grade. The ECO moved no cell, added 248 cells beside the dispatcher and the
register file and removed 178, so you read the revised top's views from
``build/wide/mud_top_eco/handoff/``, and not from the wide grade's
``build/wide/handoff/``. Every folder holds the same files, with the levels
named ``mud_top`` and ``mud_lane``. Top scan chain 18 holds 647 flops
instead of 639, and the shift of a pattern is still set by the lanes' 740
flops.

Revision 2 is signed off. It gave SIGNOFF PASS at the release bars in the
release run of 1.7, ``make signoff`` once on a clean clone of commit
1bdeb47, with the wide lane's PASS of the same run. In that run, flat
timing across revision 2 and the wide lanes gave functional setup
+0.294 ns at the slow corner and hold +0.082 ns at the fast corner, shift
setup +6.002 ns and a skew of 0.172 ns at the lane boundaries. The block
takes 108.37 mW on the workload at the typical corner, and the top's static
drop is 0.087% on VDD and 0.079% on VSS.

The table compares revision 2 with the wide grade's top, from which it was
made, and with the 1-bin grade. Every figure comes from the release run of
1.7 (``make signoff`` on a clean clone of 1bdeb47) and from ``make handoff``
on the same clone, which
writes the wide grade's views into ``build/wide/handoff/``.

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - Figure
     - Revision 2
     - Wide grade
     - 1-bin grade
   * - bounding box
     - 3,094.56 x 2,940.84 um (9.10 mm2)
     - the same
     - 2,943.36 x 2,714.04 um
   * - notch, the part above and right of
     - (1,540.8, 1,468.8) um
     - the same
     - (1,468.8, 1,353.6) um
   * - L
     - 6.813 mm2
     - the same
     - 5.98 mm2
   * - lane outline
     - 928.32 x 1,323 um
     - the same
     - 878.4 x 1,209.6 um
   * - lanes 2, 1 and 0 (``MX``), lower left x
     - 268.8, 1,216.32 and 2,163.84 um
     - the same
     - 268.8, 1,165.92 and 2,063.04 um
   * - lane 3 (``R0``), lower left
     - (0, 1,617.84) um
     - the same
     - (0, 1,504.44) um
   * - notch pins, x on the notch's edge
     - 1,571.04 to 1,802.4 um
     - the same
     - 1,499.04 to 1,730.4 um
   * - bottom pins, x
     - 10.08 to 258.72 um
     - the same
     - 10.08 to 258.72 um
   * - identification register (0x0000)
     - 0x4D554402
     - 0x4D554401
     - 0x4D554401
   * - register 0x0004
     - 0x00400402
     - 0x00400402
     - 0x00400401
   * - ``LANE_ENABLE`` (0x0018)
     - present
     - none
     - none
   * - lane scan chains
     - 740, 740, 740 and 738 flops
     - the same
     - 665, 665, 665 and 662 flops
   * - top scan chain 18
     - 647 flops
     - 639 flops
     - 639 flops
   * - shift of a pattern at 25 MHz
     - 740 cycles, 29.6 us
     - the same
     - 665 cycles, 26.6 us
   * - power on the workload, typical corner
     - lane 22.12 mW, block 108.37 mW
     - lane 22.12 mW, block 108.30 mW
     - lane 18.54 mW, block 93.53 mW
   * - static IR drop, VDD, lane and top
     - 0.085% and 0.087%
     - 0.085% and 0.086%
     - 0.062% and 0.087%
   * - static IR drop, VSS, lane and top
     - 0.078% and 0.079%
     - 0.078% and 0.078%
     - 0.061% and 0.080%
   * - flat timing, functional setup (slow) and hold (fast)
     - +0.294 and +0.082 ns
     - +0.852 and +0.077 ns
     - +0.713 and +0.077 ns
   * - flat timing, shift setup (slow)
     - +6.002 ns
     - +6.002 ns
     - +6.083 ns
   * - skew at the lane boundaries
     - 0.172 ns
     - 0.173 ns
     - 0.148 ns
   * - sign-off
     - PASS
     - PASS
     - OPEN

The supply straps, the pin layers and their order along each edge follow
the same rules as in the 1-bin grade, on the wide grade's outline. Where a
section below gives a figure of the 1-bin grade only, read revision 2's from
its own hand-off folder: positions from its ``pin_map.csv`` and abstract,
the clock arrivals from the headers of its resolved constraints, and the
lane slacks from its ``lane_budgets.csv``.

The 150 MHz grade
-----------------

The 150 MHz grade has revision 2's function, ports, register map and values, and runs
``clk`` at 6.666 ns (150 MHz) instead of 7.692 ns, so each lane takes 15% more windows a
second. Your software cannot tell it from revision 2 except by speed: the identification
register reads 0x4D554402 and register 0x0004 reads 0x00400402 in both. Build its views
with::

    make GRADE=fast grade-handoff

This writes them into ``build/fast/handoff/``, with the same files as every other folder,
and reads each one back. What differs for you:

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Item
     - Revision 2
     - 150 MHz grade
   * - ``clk``
     - 7.692 ns, 0.23 ns setup uncertainty
     - 6.666 ns, 0.23 ns setup uncertainty
   * - bounding box
     - 3,094.56 x 2,940.84 um
     - 3,094.56 x 2,955.96 um (9,147,396 um2)
   * - notch
     - above y = 1,468.8 um, right of x = 1,540.8 um
     - above y = 1,476.0 um, right of x = 1,540.8 um
   * - L
     - 6.813 mm2
     - 6.848 mm2
   * - lanes
     - 928.32 x 1,323 um
     - 928.32 x 1,330.56 um, built from the same RTL at 6.666 ns
   * - window pins
     - along the notch's inner edge at y = 1,468.8 um
     - along the notch's inner edge at y = 1,476.0 um
   * - top scan chains 16 to 21
     - 639 or 640, chain 18 647
     - 640 or 641
   * - minimum reset
     - 80 ns, ten ``clk`` cycles
     - 80 ns, twelve ``clk`` cycles
   * - power on the workload
     - 108.37 mW
     - at most 173.8 mW (see below)

The port budgets at the block's edges are the specification's at both speeds: 3.1 ns on the
window input and ``win_ready``, 3.8 ns on the results, 9 ns on the register port. At 6.666 ns
your stager and fabric therefore keep the same time outside the block, and the block keeps
1.026 ns less inside. Read the pin positions of this grade from its own ``pin_map.csv``, since
the taller lanes move the window pins and the spine.

The sign-off counts each lane at the power of the lane's own sign-off run, which at this
grade is the lane testbench's sustained workload with the lane busy throughout (37.79 mW a
lane). The 173.8 mW of the bank is therefore an upper bound on the top testbench's workload,
and the static drops that follow from it, 0.155% in the lane and 0.122% at the top on
``VDD`` and 0.083% and 0.104% on ``VSS``, are upper bounds too.

The 1-bin grade
---------------

The 1-bin grade runs each lane at 1 bin per cycle, so a 1,024-point window
with four users takes 13,554 cycles, and the block is smaller. It has no
register at 0x0018, which reads 0 and ignores writes. Its views are built by
``make handoff``, or by ``make GRADE=1bin grade-handoff`` alone, into
``build/handoff/``. The 1-bin grade is not signed off, and the open items
are listed at the end.

Every figure of the 1-bin grade below comes from the release run of 1.7,
``make signoff`` on a clean clone of commit 1bdeb47, and from ``make
handoff`` run on its routed databases. The 1-bin layouts are those of
release 1.6, rebuilt with the same DEFs.

Outline and pins
----------------

The block is an L inside its bounding box. The upper-right quarter of the
box is not part of the block: it is the notch in which you place the
channelizer and the window stager. The abstract ``mud_top.lef`` gives the
outline as a polygon on the ``OVERLAP`` layer and blocks every layer from
Metal1 to TopMetal2 over the L only, so the notch is free for your cells and
wires. The layout tool reads the polygon as two rectangles that cover the L
and nothing of the notch. The GDS's boundary layer (189/4) holds the same L.

In the 1-bin grade the bounding box is 2,943.36 x 2,714.04 um (7.99 mm2).
The notch lies above y = 1,353.6 um and right of x = 1,468.8 um, and the L
covers 5.98 mm2.

.. list-table::
   :header-rows: 1
   :widths: 34 10 56

   * - Edge
     - Pins
     - Ports
   * - notch's inner horizontal edge, at y = 1,468.8 um from x 1,571.04 to
       1,802.4 um in revision 2, and at y = 1,353.6 um from x 1,499.04 to
       1,730.4 um in the 1-bin grade
     - 70
     - ``clk``, ``rst_n``, ``win_valid``, ``win_first``, ``win_last``,
       ``win_data[63:0]``, ``win_ready``
   * - bottom edge, x 10.08 to 258.72 um
     - 167
     - results, register port, ``reg_clk``, ``reg_rst_n``, ``scan_en``,
       ``test_mode``, ``scan_in[22:0]``, ``scan_out[22:0]``

Pin positions are the centres of the pin shapes. Signal pins are on Metal2
and Metal4, alternating. ``pin_map.csv`` in the hand-off folder gives every
pin of the top and of the lane with its edge, position, layer, clock and
budget. Every shape and label of the GDS lies inside the outline, since the
cell rows are inset from it, so the block can abut its neighbours. In the
1-bin grade the rows are inset by one row at the bottom and top, by 4.14 um
below the notch and by 1.92 um at the sides.

You need the lane only to time the top flat or to read its GDS. Lanes 2, 1
and 0 are placed mirrored (``MX``) with their lower left corners on the
bottom edge, so their pins face up into the spine, and lane 3 is placed
unmirrored with its pins down. In revision 2 the lane is 928.32 x 1,323 um
with the 1-bin lane's pins on its bottom edge, placed as the table above
gives. In the 1-bin grade the lane is 878.4 x 1,209.6 um with all 233 pins
on its bottom edge, between x 40.32 and 504.0 um. Its lanes 2, 1 and 0 stand
at x = 268.8, 1,165.92 and 2,063.04 um, and lane 3 at (0, 1,504.44) um.

Power
-----

The block has one supply pair, ``VDD`` and ``VSS`` at 1.2 V nominal.
TopMetal2 carries power only. Its straps run horizontally, 5 um wide, VDD and
VSS alternating at a pitch of 75.6 um for each net. The abstract gives every
strap as a pin shape of its net. You connect the block by continuing your
own TopMetal2 straps onto the strap ends on the same pitch, because no metal
lies above TopMetal2 to reach the straps from inside the outline. Below
TopMetal2 the top has TopMetal1 straps outside the lanes, with straps at a
12 um pitch for each net over its three SRAMs, and joins each lane's
TopMetal1 supply pins.

In the 1-bin grade there are 36 VDD and 36 VSS straps, 18 of each in each
arm. In the lower arm they run from x = 1.92 um to x = 2,941.44 um. In the
upper arm they run from x = 1.92 um to x = 1,466.8 um, which is 2 um short
of the notch's vertical edge. Revision 2 follows the same rules on its own
outline, and its abstract gives the strap ends.

The specification allows a static IR drop of 3% of each rail. The drops of
the two levels add, so the budget is shared between them, and each level is
held to 1.5% in its own sign-off. Both analyses assume ideal supplies at the
level's own supply pins, and the top's analysis draws each lane's power at
that lane's pins. The rest of the 3% is left to your grid and package. In
revision 2 the wide lane drops 0.085% on VDD and 0.078% on VSS and the top
0.087% and 0.079%, which makes 0.172% and 0.157% for both levels. The 1-bin
grade drops:

.. list-table::
   :header-rows: 1
   :widths: 12 22 22 22 22

   * - Rail
     - Lane
     - Top
     - Both levels
     - Left to the SoC
   * - ``VDD``
     - 0.062% (0.74 mV)
     - 0.087% (1.04 mV)
     - 0.149% (1.79 mV)
     - 2.851% (34.2 mV)
   * - ``VSS``
     - 0.061% (0.74 mV)
     - 0.080% (0.96 mV)
     - 0.141% (1.70 mV)
     - 2.859% (34.3 mV)

Sign-off's power check runs the testbench's sustained workload at the
typical corner in functional mode. In revision 2 one wide lane takes
22.12 mW and the whole bank 108.37 mW. In the 1-bin grade:

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - Part
     - Power (mW)
     - Leakage (uW)
   * - one lane (``mud_lane``)
     - 18.54
     - 6
   * - the top's own logic and its three SRAMs
     - 19.36
     - 7
   * - the whole bank, four lanes and the top
     - 93.53
     -

The top's check counts each lane at the power of the lane's own run, 18.54
mW in the 1-bin grade, so the top's own share is the bank's total less four
lanes. The activity comes from a simulation
without cell delays, so glitch power is not counted.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 16 20 64

   * - Clock
     - Period
     - Notes
   * - ``clk``
     - 7.692 ns
     - enters at the notch edge beside the window pins, 40 ns (25 MHz) in
       scan shift
   * - ``reg_clk``
     - 20 ns
     - asynchronous to ``clk``, enters at the bottom edge, 40 ns in scan
       shift


Every port budget counts from the mean arrival of its clock at the
registers, not from the clock port, so that a port's budget does not depend
on where the tree taps it. The original constraints (``mud_top.func.sdc``,
``mud_top.shift.sdc``) measure that arrival with a procedure of the sign-off
tool. The resolved constraints ``mud_top.MODE.CORNER.sdc`` hold the same
budgets as plain numbers. Each input and output delay is the budget plus the
arrival that it assumes, counted from the edge at the clock port, and the
file's header states that arrival. It is taken at one reference register and
includes the 5% derates. The table gives the 1-bin grade's arrivals, with
the insertion delay that sign-off measured, the mean over the port registers
without derate. Both modes give the same figures. Read revision 2's from
the headers of its own resolved constraints.

.. list-table::
   :header-rows: 1
   :widths: 16 14 24 23 23

   * - Clock
     - Corner
     - Insertion delay, mean (ns)
     - Assumed arrival, early (ns)
     - Assumed arrival, late (ns)
   * - ``clk``
     - slow
     - 1.801
     - 1.757
     - 1.942
   * - ``clk``
     - typical
     - 1.132
     - 1.103
     - 1.219
   * - ``clk``
     - fast
     - 0.756
     - 0.733
     - 0.810
   * - ``reg_clk``
     - slow
     - 0.531
     - 0.547
     - 0.605
   * - ``reg_clk``
     - typical
     - 0.335
     - 0.343
     - 0.379
   * - ``reg_clk``
     - fast
     - 0.229
     - 0.231
     - 0.256

Your clock must allow for these delays at the ports: the stager's and the
fabric's registers see the window and result ports as if they were clocked
at the assumed arrival. In the 1-bin grade, sign-off measured a skew of at
most 0.053 ns among the top's ``clk`` port registers and 0.026 ns among its
``reg_clk`` port registers in functional mode.

Resets
------

``rst_n`` resets the ``clk`` domain and ``reg_rst_n`` the ``reg_clk``
domain. Both are active low, asserted asynchronously and released through a
two-stage synchronizer in their own domain. Each must be held low for at
least 80 ns (four ``reg_clk`` cycles, ten ``clk`` cycles), with both clocks
running. The two may be asserted and released in any order and may overlap
in any way.

While ``rst_n`` is low, ``win_ready`` and ``res_valid`` are low. ``reg_ack``
comes from a ``reg_clk`` register, so it changes only on ``reg_clk`` edges:
it is low from the fourth rising edge of ``reg_clk`` after ``rst_n`` falls.
An access that the ``clk`` side finished just before ``rst_n`` fell can
still be acknowledged on one of the first three edges. While ``reg_rst_n``
is low, ``reg_ack`` is low. After both are released, ``reg_ack`` stays low
until both domains are out of reset. The interface specification, section
Resets, gives the behaviour of a transfer in flight. In revision 2,
``rst_n`` sets ``LANE_ENABLE`` to 0xF and ``reg_rst_n`` leaves it as it is.

``rst_n`` is bounded to one ``clk`` period from the port, so that the lanes
and the top leave reset within about two ``clk`` cycles of each other, inside
the 8 cycles in which ``win_ready`` stays low. Flat timing meets that bound into every lane
with at least 5.639 ns of slack at the slow corner in the 1-bin grade, and
5.538 ns in the wide grade. The lane's timing view carries
``rst_n`` as a recovery check against the lane's clock, so a top timed with
the views also times the lanes' resets.

Scan
----

The block has full scan with chains per clock domain and 23 chains on
``scan_in[22:0]`` and ``scan_out[22:0]``. The scan shift simulation of the
release runs traced every chain through the routed top and shifted and captured
on all 23.

.. list-table::
   :header-rows: 1
   :widths: 16 14 14 56

   * - Chains
     - Owner
     - Clock
     - Flops in each chain
   * - 0 to 15
     - lanes
     - ``clk``
     - lane ``L`` owns ``4L`` to ``4L+3``, with 740, 740, 740 and 738 in
       revision 2, and 665, 665, 665 and 662 in the 1-bin grade
   * - 16 to 21
     - top
     - ``clk``
     - 639, and 640 in chain 21, except chain 18 of revision 2 with 647
   * - 22
     - top
     - ``reg_clk``
     - 72

A pattern therefore shifts in 740 cycles in revision 2, 29.6 us at 25 MHz,
and in 665 cycles, 26.6 us, in the 1-bin grade. To shift, hold
``test_mode`` at 1, which makes the reset synchronizers pass ``rst_n`` and
``reg_rst_n`` straight through, raise ``scan_en`` and clock ``clk`` and
``reg_clk`` at 25 MHz (40 ns). ``scan_en`` is timed as an input on both
shift clocks, with a buffer tree inside the block. In functional mode hold
``scan_en`` and ``test_mode`` at 0.

Timing
------

The block is signed off in two modes, ``func`` and ``shift``, at three
corners, with 5% OCV derates early and late and parasitics extracted from the
routed layout at sign-off's RC corners.

.. list-table::
   :header-rows: 1
   :widths: 20 30 25 25

   * - Corner
     - Library
     - RC
     - Checks
   * - slow
     - 1.08 V, 125 C
     - 12% over nominal capacitance
     - setup, hold
   * - typical
     - 1.20 V, 25 C
     - nominal
     - setup, hold, power
   * - fast
     - 1.32 V, -40 C
     - 12% under nominal capacitance
     - setup, hold

Clock uncertainty is 0.23 ns for setup and 0.05 ns for hold on ``clk``,
0.6 ns and 0.05 ns on ``reg_clk``. Each port is driven by ``sg13g2_buf_4``
and loaded with 10 fF in the budgets. Both grades have the same budgets.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Ports
     - Clock
     - Input delay, max / min (ns)
     - Output delay, max / min (ns)
   * - ``win_valid``, ``win_first``, ``win_last``, ``win_data``;
       ``win_ready``
     - ``clk``
     - 3.1 / 0
     - 3.1 / 0
   * - ``res_ready``; ``res_valid``, ``res_data``
     - ``clk``
     - 3.8 / 0
     - 3.8 / 0
   * - ``reg_req``, ``reg_we``, ``reg_addr``, ``reg_wdata``; ``reg_ack``,
       ``reg_rdata``
     - ``reg_clk``
     - 9.0 / 0
     - 9.0 / 0
   * - ``scan_in[21:0]``; ``scan_out[21:0]``
     - ``clk``
     - 1.0 / 0 in ``func``, 8.0 / 0 in ``shift``
     - 1.0 / 0 in ``func``, 8.0 / 0 in ``shift``
   * - ``scan_in[22]``; ``scan_out[22]``
     - ``reg_clk``
     - 1.0 / 0 in ``func``, 8.0 / 0 in ``shift``
     - 1.0 / 0 in ``func``, 8.0 / 0 in ``shift``
   * - ``scan_en``
     - ``clk`` and ``reg_clk``
     - 8.0 / 0 in ``shift``, held at 0 in ``func``
     -

In revision 2, sign-off gave the top +0.342 ns of setup at the slow corner
and +0.087 ns of hold at the fast corner, and the wide lane +0.857 ns and
+0.105 ns, with +12.014 ns of shift setup. Flat timing across both levels
gave the figures of the table under Revision 2 of the wide grade. Its worst
functional setup path, as sign-off's, runs from lane 0's status relay into
the dispatcher's lane enable register ``enabled[3]``. The worst slacks of each level's sign-off in
the 1-bin grade, and of the flat timing across both levels with the lanes
as netlists, are:

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Check
     - ``mud_lane`` (ns)
     - ``mud_top`` (ns)
     - Flat (ns)
   * - ``func`` setup, slow
     - 0.793
     - 1.263
     - 0.713
   * - ``func`` hold, fast
     - 0.082
     - 0.102
     - 0.077
   * - ``shift`` setup, slow
     - 13.841
     - 6.074
     - 6.083
   * - ``shift`` hold, fast
     - 0.082
     - 0.102
     - 0.077

Sign-off times the top with the lanes by their timing views, and flat timing
reads every lane's netlist and parasitics, so the flat figures are the ones
to trust where the two differ. For the top's port slacks in each mode, read
the top's Liberty view ``mud_top_CORNER.lib`` (``mud_top_shift_CORNER.lib``
in shift) with the resolved constraints of that mode and corner. The flat
timing report ``flat/flat_timing.rpt`` covers both modes at the slow and
fast corners.

Lane budgets
------------

Every lane pin is registered next to the pin inside the lane, and its partner
register sits in the top's spine beside the lane. The top gets 5.0 ns of the
period for its side of each hop, and the lane keeps 2.46 ns after the setup
uncertainty. The minimum input delay of 0.1 ns is the hold that the lane
counts on. Every lane pin keeps these budgets in both grades. The table
gives, for each lane and pin group of the 1-bin grade, the worst slack that
flat timing measured on the paths through those pins, setup at the slow
corner and hold at the fast corner in ``func`` mode (``lane_budgets.csv``).
Each group's budget is the top's 5.0 ns in each direction that the group
has. Revision 2's ``lane_budgets.csv`` gives the slacks that flat timing
measured for it.

=====  ========  ====  ====================  ===================
Lane   Group     Pins  Setup slack, slow     Hold slack, fast
=====  ========  ====  ====================  ===================
0      ``win_``  67    5.632                 0.186
0      ``rpt_``  58    4.208                 0.204
0      ``ans_``  33    4.497                 0.184
0      ``cfg_``  20    3.999                 0.516
0      ``sts_``  43    5.214                 0.210
0      scan      9     3.293                 0.637
1      ``win_``  67    5.959                 0.188
1      ``rpt_``  58    5.190                 0.251
1      ``ans_``  33    5.930                 0.184
1      ``cfg_``  20    4.584                 0.378
1      ``sts_``  43    6.013                 0.212
1      scan      9     3.450                 0.525
2      ``win_``  67    5.147                 0.184
2      ``rpt_``  58    6.057                 0.204
2      ``ans_``  33    6.018                 0.202
2      ``cfg_``  20    4.870                 0.338
2      ``sts_``  43    6.058                 0.207
2      scan      9     4.044                 0.415
3      ``win_``  67    5.416                 0.176
3      ``rpt_``  58    6.066                 0.180
3      ``ans_``  33    6.031                 0.186
3      ``cfg_``  20    4.873                 0.340
3      ``sts_``  43    6.016                 0.215
3      scan      9     4.196                 0.280
=====  ========  ====  ====================  ===================

Slacks are in ns. The ``win_`` and ``rpt_`` groups each hold one pin of the
other direction (``win_ready``, ``rpt_ready``). The scan group holds
``scan_in[3:0]``, ``scan_out[3:0]`` and ``scan_en``.

Hand-off views
--------------

``make handoff`` builds one folder for each grade and one for revision 2,
each from that build's routed databases: ``build/handoff/`` from
``build/mud_lane`` and ``build/mud_top``, ``build/wide/handoff/`` from the
wide grade's, and ``build/wide/mud_top_eco/handoff/`` from revision 2's top
and the wide lane. Each input is a make variable (``HANDOFF_LANE_RESULTS``,
``HANDOFF_LANE_VIEWS``, ``HANDOFF_TOP_RESULTS``, ``HANDOFF_FLAT``,
``HANDOFF_CONSTRAINTS``), so you can build a folder from another release.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - File
     - Contents
   * - ``mud_top/mud_top.gds``, ``mud_lane/mud_lane.gds``
     - layout, the top with the lanes merged
   * - ``mud_top/mud_top.lef``, ``mud_lane/mud_lane.lef``
     - abstracts
   * - ``LEVEL/LEVEL_CORNER.lib``, ``LEVEL/LEVEL_shift_CORNER.lib``
     - timing views of ``func`` and ``shift`` at slow, typ and fast, one
       corner a session, the top's with its lanes by their own views
   * - ``LEVEL/LEVEL.v``
     - netlist without supply nets or physical cells
   * - ``LEVEL/LEVEL_CORNER.spef``
     - parasitics at the RC corner of each corner
   * - ``LEVEL/LEVEL.MODE.sdc``, ``LEVEL/LEVEL.MODE.CORNER.sdc``
     - constraints as signed off, and resolved for each corner
   * - ``pin_map.csv``, ``lane_budgets.csv``
     - pins with edge, position, layer, clock and budget, and the lane
       budgets against flat timing
   * - ``flat/``
     - the flat timing report of both modes at slow and fast
   * - ``readback.rpt``
     - the read-back of every view

Each view is read back once, and ``make handoff`` fails when one does not
read back as expected. On the layouts of the release run of 1.7 every
read-back passed for the 1-bin, wide and 150 MHz grades and for revision 2,
24 of 24 each. In revision 2 every port of the top's timing views lies
within 0.017 ns of flat timing. On the 1-bin grade every check passed with
these figures:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Check
     - Result
   * - Resolved constraints against the originals, both levels, both modes,
       three corners, on the routed database. Without clock reconvergence
       credit every port slack must agree within 1 ps. With it, inputs must
       still agree, and outputs may only lose the credit that the launching
       register shared with the reference register.
     - 12 of 12 pass. The largest difference without credit is 0.000 ns.
       With credit, outputs are lower by up to 0.098 ns in the lane and
       0.122 ns in the top, both at the slow corner.
   * - Timing views of both levels in both modes at slow and fast, read into
       OpenSTA with the resolved constraints. The lane's port slacks are
       compared with the routed lane's, the top's with flat timing. Every
       slack must lie within 0.030 ns.
     - 8 of 8 pass, with 446 (``func``) and 448 (``shift``) checks in the
       lane and 432 and 434 in the top, none beyond the tolerance. The
       largest difference is 0.007 ns for setup and 0.005 ns for hold.
   * - Both abstracts and all twelve Liberty views in the layout tool. Every
       signal pin must lie on the outline's edge, every layer from Metal1 to
       Metal5 must be blocked, and both supplies must have pins.
     - Pass. Lane 878.4 x 1,209.6 um with 233 pins on its bottom edge, top
       an L of 5.982 mm2 with 167 pins on the bottom edge and 70 on the
       notch's edge.
   * - Each GDS against its abstract with KLayout's Python module. The top
       cell must be the block alone, every polygon and label on every layer
       must lie inside the abstract's outline (the L for the top), and every
       signal pin must have its shape and label.
     - Pass. No shape or label of either GDS lies outside its outline. The
       lane's box is 878.4 x 1,209.6 um, the top's 2,943.36 x 2,714.04 um,
       with 233 of 233 and 237 of 237 pins.
   * - The top's merged GDS against its sources, shape by shape. Every cell
       below a lane or an SRAM must hold exactly the shapes of its cell in
       that macro's own GDS, every other cell those of the top's stream, and
       the top cell's drawn metal in addition exactly the pin shapes of the
       top and of the lanes.
     - Pass. The merged GDS holds 434 cells. The lane's 216 cells, the
       SRAMs' 124 and 135, and the top's own cells match their sources.

``make handoff-bad`` shows the abstract check refusing a lane abstract with a
pin in the middle of the block (``tests/cases/handoff_bad_lane.lef``), the
GDS check refusing the lane's GDS with one Metal1 shape added below its bottom
edge, and the merge check refusing the top's GDS with the Metal2 of one via
cell that the lanes and the top share widened by 50 nm.

In the top's GDS each lane and SRAM refers to its own layout. The GDS step
copies every cell of a macro's GDS once. Where the top already holds a cell of
the same name and content, that cell serves. Where the content differs, the
macro's cell is copied under the name ``MACRO__CELL`` (83 cells in the 1-bin
grade, all inside the SRAMs, whose kit files define some leaf
cells of one name with different texts or child cells). The lane's standard
cells and vias are the top's.

The setup checks of ``rst_n`` and ``reg_rst_n`` are not compared, because a
view cannot hold their bounds that ignore clock latency. The views are
optimistic there, in the 1-bin grade by up to 1.66 ns (the top's ``rst_n``
at the slow corner), so time the reset inputs from the netlists and
parasitics, as flat timing does. ``scan_en`` and ``test_mode`` are not
compared in a mode that holds them constant.

Fill and DRC
------------

The GDS carries no metal, active or poly fill, and its density was not
checked. Fill the block with the rest of the SoC, keeping the kit's density
rules over the whole die. The lanes' and the top's rows are closed with
filler cells without decaps.

The release sign-off runs the kit's main DRC deck on both levels. The kit's
extra rules, which the release sign-off leaves out for a block of over
10,000 cells, pass on revision 2's top (``make GRADE=wide ECO=lane_enable
top-full-drc``, release 1.3), on the wide grade's top of release 1.2 and on
the 1-bin grade's top of release 1.1 (``make top-full-drc``). A stricter
copy of the kit's antenna deck, in which a diode protects a gate only once
the metals below the one being judged join it, finds no violation in the
lane's GDS or in the top's with the lanes merged, in revision 2 and in both
grades (``make lane-strict-antenna``, ``make top-strict-antenna``).

Sign-off reads each lane of the top as a black box and checks spacing to the
lane's metal by its edge. Its own copy of the GDS keeps some of the lane's
wires there but not the lane's via cells, so its drc lists Metal2 slivers of
5 nm inside the lanes, which it does not count: 8 in revision 2 and in the
wide grade, and 24 in the 1-bin grade. They are not in the GDS that you
receive. ``make top-window-drc`` runs the kit's deck on the merged GDS round
each of them and finds none.

Open items
----------

Revision 2 and the wide lane are signed off: the release run of 1.7 on a
clean clone of commit 1bdeb47 gave SIGNOFF PASS for ``mud_top_wide_eco`` and for
``mud_lane_wide``. Revision 2 passes the sign-off command's release bars
(``--release``). The wide lane misses them on mutants only, because the top
testbench by itself catches 25 of its 30 mutants, below the 85% required.
``signoff/pending`` lists that miss, and the lane's run without the release
bars, in which its own testbench counts too, passes with 26 of 30.

The 1-bin grade is not signed off at 1bdeb47. The two sign-off reports give
these verdicts:

* ``mud_lane``: SIGNOFF OPEN. Every check passes except mutants, where the
  benches catch 25 of 30 against the 85% required. The sign-off's proof
  leaves the five survivors undecided. Formal runs in ``tests/mutants/``
  prove that none of them changes a lane output (run record Formal runs of
  mutant survivors), and ``signoff/pending`` lists them with that evidence.
* ``mud_top``: SIGNOFF OPEN. Every check passes except levels, which is open
  while the lane is open, as ``signoff/pending`` lists.

The same run gave SIGNOFF PASS at the release bars for the wide grade's
top, ``mud_top_wide``.

Global route of the 1-bin top ends with 2 tracks of overflow on 2 gcell
edges of Metal4, counted against the capacity that the layer adjustments
leave, and both edges still have free tracks. Detailed routing ends without
a violation, and sign-off's routing check passes.

Chickadee-MUD integration notes
===============================

``mud_top`` is a hard macro in IHP SG13G2 that you place once in the SoC. It
contains four copies of the hardened lane ``mud_lane`` and the top's own
logic, and it is routed to GDS with the lanes merged. These notes tell you
how to place it, supply it, clock and reset it, hook up its scan chains and
time it. The ports and their behaviour are specified in the interface
specification. ``make handoff`` writes every view into ``build/handoff/``
and reads each one back, as described at the end.

The design is not signed off. The figures below come from the last complete
rebuild, ``make signoff`` at commit 9121cf6 (the lane's run of be0d874, same
lane layout), unless a row names another run. The open items are listed at
the end.

Outline and pins
----------------

The block is an L inside a bounding box of 2,916.48 x 2,925.72 um (6.40 mm2).
The upper-right quarter of the box, above y = 1,462.86 um and right of
x = 1,458.24 um, is not part of the block: it is the notch in which you place
the channelizer and the window stager. The abstract ``mud_top.lef`` gives the
outline as a polygon on the ``OVERLAP`` layer and blocks every layer from
Metal1 to TopMetal2 over the L only, so the notch is free for your cells and
wires. The layout tool reads the polygon as two rectangles that cover the L
and nothing of the notch.

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - Edge
     - Pins
     - Ports
   * - notch's inner horizontal edge, y = 1,462.86 um, x from 1,488 um
     - 70
     - ``clk``, ``rst_n``, ``win_valid``, ``win_first``, ``win_last``,
       ``win_data[63:0]``, ``win_ready``
   * - bottom edge, x 0 to 200 um
     - 159
     - results, register port, ``reg_clk``, ``reg_rst_n``, scan

Signal pins are on Metal2 and Metal4, alternating. ``pin_map.csv`` in the
hand-off folder gives every pin of the top and of the lane with its edge,
position, layer, clock and budget. The GDS carries a few shapes of the cell
rows up to 0.63 um beyond the outline at its outer edges, so keep 1 um of
halo around the block. The GDS's boundary layer (189/4) is a rectangle over
the whole bounding box, notch included, so exclude that layer where your
flow checks overlaps.

The lane, which you need only to time the top flat or to read its GDS, is
878.4 x 1,209.6 um with all 233 pins on its bottom edge between x 40 and
640 um.

Power
-----

The block has one supply pair, ``VDD`` and ``VSS`` at 1.2 V nominal.
TopMetal2 carries power only. Its straps run horizontally, 5 um wide, VDD and
VSS alternating at a pitch of 75.6 um for each net, from the left edge
(x = 0) to the right edge of each arm: x = 2,916.48 um in the lower arm and
the notch's vertical edge in the upper arm. The abstract gives every strap as
a pin shape of its net. You connect the block by continuing your own
TopMetal2 straps onto the strap ends at the left edge and at the right edges,
on the same pitch, because no metal lies above TopMetal2 to reach the straps
from inside the outline. Below TopMetal2 the top has TopMetal1 straps
outside the lanes and joins each lane's TopMetal1 supply pins.

The specification allows a static IR drop of 3% of each rail, shared between
the levels because their drops add. Sign-off measured 0.06% (0.71 mV) in the
lane and 0.21% (2.57 mV) in the top, fed over all top straps, so 0.27% is
used and 2.73% (32.8 mV) of each rail is left to your grid and package.
The top's figure rests on the lanes' power from their Liberty views and is
an estimate.

Sign-off's power check, on the testbench's sustained workload at the typical
corner, gave these figures:

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Part
     - Power (mW)
     - Run
   * - one lane (``mud_lane``)
     - 18.61
     - lane sign-off, be0d874
   * - the top's own logic and its three SRAMs
     - 19.80
     - top sign-off, 9121cf6
   * - the whole bank, four lanes and the top
     - 94.25
     - top sign-off, 9121cf6

Leakage is 6 uW in a lane and 7 uW in the top's own logic. The activity
comes from a simulation without cell delays, so glitch power is not counted.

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
     - enters at the notch edge beside the window pins; 25 MHz (40 ns) in
       scan shift
   * - ``reg_clk``
     - 20 ns
     - asynchronous to ``clk``, enters at the bottom edge; 40 ns in scan
       shift

Every port budget counts from the mean arrival of its clock at the
registers, not from the clock port, so that a port's budget does not depend
on where the tree taps it. The original constraints (``mud_top.func.sdc``,
``mud_top.shift.sdc``) measure that arrival with a procedure of the sign-off
tool. The resolved constraints ``mud_top.MODE.CORNER.sdc`` hold the same
budgets as plain numbers: each input and output delay is the budget plus
the arrival that it assumes, counted from the edge at the clock port, and the
file's header states the arrival. For the routed top these are:

.. list-table::
   :header-rows: 1
   :widths: 20 20 30 30

   * - Clock
     - Corner
     - Early arrival (ns)
     - Late arrival (ns)
   * - ``clk``
     - slow
     - 2.369
     - 2.619
   * - ``clk``
     - fast
     - 0.942
     - 1.041
   * - ``reg_clk``
     - slow
     - 0.363
     - 0.401
   * - ``reg_clk``
     - fast
     - 0.149
     - 0.164

Late and early include the 5% derates. These are the insertion delays that
your clock must allow for at the ports: the stager's and fabric's registers
see the window and result ports as if clocked at that arrival.

Resets
------

``rst_n`` resets the ``clk`` domain and ``reg_rst_n`` the ``reg_clk``
domain. Both are active low, asserted asynchronously and released through a
two-stage synchronizer in their own domain. Each must be held low for at
least 80 ns (four ``reg_clk`` cycles, ten ``clk`` cycles), with both clocks
running. The two may be asserted and released in any order and may overlap
in any way. While ``rst_n`` is low, ``win_ready``, ``res_valid`` and
``reg_ack`` are low; while ``reg_rst_n`` is low, ``reg_ack`` is low. After
both are released, ``reg_ack`` stays low until both domains are out of reset.
The interface specification, section Resets, gives the behaviour of a
transfer in flight. ``rst_n`` is bounded to one ``clk`` period from the port,
so that every lane leaves reset on the same edge.

Scan
----

The block has full scan with chains per clock domain. In the database handed
off, there are 19 chains on ``scan_in[18:0]`` and ``scan_out[18:0]``: chains
0 to 15 are the lanes' (lane ``L`` owns ``4L`` to ``4L+3``), 16 and 17 the
top's ``clk`` flops and 18 its ``reg_clk`` flops. A change that splits the
top's ``clk`` flops into more chains is in progress in the constraints, so
read the chain count from the interface specification of the release that you
integrate. The split was not checked against a layout here.

To shift, hold ``test_mode`` at 1, which makes the reset synchronizers pass
``rst_n`` and ``reg_rst_n`` straight through, raise ``scan_en`` and clock
``clk`` and ``reg_clk`` at 25 MHz (40 ns). ``scan_en`` is timed as an input
on the shift clocks, with a buffer tree inside the block. In functional mode
hold ``scan_en`` and ``test_mode`` at 0.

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
     - setup, hold
   * - fast
     - 1.32 V, -40 C
     - 12% under nominal capacitance
     - setup, hold

Clock uncertainty is 0.23 ns for setup and 0.05 ns for hold on ``clk``,
0.6 ns and 0.05 ns on ``reg_clk``. Each port is driven by ``sg13g2_buf_4``
and loaded with 10 fF in the budgets.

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
   * - ``scan_in``; ``scan_out`` (chain 18 on ``reg_clk``)
     - ``clk``
     - 1.0 / 0 in ``func``, 8.0 / 0 in ``shift``
     - 1.0 / 0 in ``func``, 8.0 / 0 in ``shift``

For the top's port slacks in each mode, read the top's Liberty view
``mud_top_CORNER.lib`` (``mud_top_shift_CORNER.lib`` in shift) with the
resolved constraints of that mode and corner. The flat timing report
``flat/flat_timing.rpt`` covers both levels in both modes at the slow and
fast corners.

Lane budgets
------------

Every lane pin is registered next to the pin inside the lane, and its partner
register sits in the top's spine beside the lane. The lane keeps 2.46 ns of
the period for its side of each hop, and the top gets 5.0 ns; the minimum
input delay of 0.1 ns is the hold that the lane counts on. The table gives,
for each lane instance and pin group, the worst slack that flat timing
measured on the paths through those pins (setup at the slow corner, hold at
the fast corner, ``func`` mode). It is the hand-off's own flat session on the
routed databases of 9121cf6 and be0d874, with parasitics at sign-off's RC
corners.

.. list-table::
   :header-rows: 1
   :widths: 12 12 12 22 21 21

   * - Lane
     - Group
     - Pins
     - Budget, top's share (ns)
     - Setup slack, slow (ns)
     - Hold slack, fast (ns)
   * - 0
     - ``win_``
     - 67
     - 5.0 in, 5.0 out
     - 4.027
     - 0.272
   * - 0
     - ``rpt_``
     - 58
     - 5.0 in, 5.0 out
     - 5.960
     - 0.165
   * - 0
     - ``ans_``
     - 33
     - 5.0 in
     - 4.828
     - 0.310
   * - 0
     - ``cfg_``
     - 20
     - 5.0 in
     - 3.376
     - 0.609
   * - 0
     - ``sts_``
     - 43
     - 5.0 out
     - 5.530
     - 0.161
   * - 1
     - ``win_``
     - 67
     - 5.0 in, 5.0 out
     - 4.795
     - 0.157
   * - 1
     - ``rpt_``
     - 58
     - 5.0 in, 5.0 out
     - 5.568
     - 0.171
   * - 1
     - ``ans_``
     - 33
     - 5.0 in
     - 5.781
     - 0.297
   * - 1
     - ``cfg_``
     - 20
     - 5.0 in
     - 4.401
     - 0.406
   * - 1
     - ``sts_``
     - 43
     - 5.0 out
     - 5.904
     - 0.085
   * - 2
     - ``win_``
     - 67
     - 5.0 in, 5.0 out
     - 4.469
     - 0.294
   * - 2
     - ``rpt_``
     - 58
     - 5.0 in, 5.0 out
     - 4.351
     - 0.218
   * - 2
     - ``ans_``
     - 33
     - 5.0 in
     - 5.337
     - 0.254
   * - 2
     - ``cfg_``
     - 20
     - 5.0 in
     - 4.294
     - 0.457
   * - 2
     - ``sts_``
     - 43
     - 5.0 out
     - 5.548
     - 0.190
   * - 3
     - ``win_``
     - 67
     - 5.0 in, 5.0 out
     - 4.249
     - 0.244
   * - 3
     - ``rpt_``
     - 58
     - 5.0 in, 5.0 out
     - 4.415
     - 0.308
   * - 3
     - ``ans_``
     - 33
     - 5.0 in
     - 4.547
     - 0.287
   * - 3
     - ``cfg_``
     - 20
     - 5.0 in
     - 3.714
     - 0.663
   * - 3
     - ``sts_``
     - 43
     - 5.0 out
     - 4.555
     - 0.230

The ``win_`` and ``rpt_`` groups hold one pin of the other direction each
(``win_ready``, ``rpt_ready``). ``lane_budgets.csv`` in the hand-off folder
holds the same table with the scan pins.

Hand-off views
--------------

``make handoff`` builds the folder below from the routed databases in
``build/mud_lane`` and ``build/mud_top``. Each input is a make variable
(``HANDOFF_LANE_RESULTS``, ``HANDOFF_LANE_VIEWS``, ``HANDOFF_TOP_RESULTS``,
``HANDOFF_FLAT``, ``HANDOFF_CONSTRAINTS``), so you can build it from another
release.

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
       corner a session; the top's with its lanes by their own views
   * - ``LEVEL/LEVEL.v``
     - netlist without supply nets or physical cells
   * - ``LEVEL/LEVEL_CORNER.spef``
     - parasitics at the RC corner of each corner
   * - ``LEVEL/LEVEL.MODE.sdc``, ``LEVEL/LEVEL.MODE.CORNER.sdc``
     - constraints as signed off, and resolved for each corner
   * - ``pin_map.csv``, ``lane_budgets.csv``
     - pins with edge, position, layer, clock and budget; the lane budgets
       against flat timing
   * - ``flat/``
     - the flat timing report of both modes at slow and fast
   * - ``readback.rpt``
     - the read-back of every view

Each view is read back once, and ``make handoff`` fails when one does not
read back as expected:

* Both abstracts and all twelve Liberty views are read into the layout tool.
  Every signal pin must lie on the outline's edge and inside it, every layer
  from Metal1 to Metal5 must be blocked, and both supplies must have pins.
  ``make handoff-bad`` shows the check refusing a lane abstract with a pin in
  the middle of the block (``tests/cases/handoff_bad_lane.lef``).
* Each GDS is read with KLayout's Python module: its top cell must be the
  block alone, its box must match the abstract within 1 um, no shape may lie
  more than 1 um into the notch, and every signal pin of the abstract must
  have its pin shape and label there.
* The resolved constraints are read on the routed database at their corner.
  Without clock reconvergence credit, every port slack must equal the
  original's within 1 ps. With it, inputs must still agree, and outputs may
  only lose the credit that the launching register shared with the
  reference register in the original, up to 0.052 ns in the lane and
  0.228 ns in the top at the slow corner.
* Each Liberty view of the lane and of the top, of both modes at the slow
  and fast corners, is read into OpenSTA with the resolved constraints and
  the cell library. The lane's port slacks are compared with those of the
  routed lane, and the top's with flat timing of the same constraints, with
  the lanes as netlists. A port slack of a view must lie within 0.030 ns of
  the layout's. The setup check of ``rst_n`` and ``reg_rst_n`` is not
  compared, because a view cannot hold their bounds that ignore clock
  latency.

Open items
----------

* The design is not signed off: the top misses setup by 0.197 ns on two
  matcher endpoints at the slow corner, and the lane's mutation score is
  below its limit. ``signoff/pending`` lists both with their figures.
* The timing views do not yet read back within their tolerance, so
  ``make handoff`` fails. The lane's views are extracted by the lane flow at
  nominal RC instead of sign-off's RC corners, and at the slow corner they
  give the lane's clock insertion about 0.07 to 0.09 ns less than the routed
  lane has. Every port of the lane's slow views misses by up to 0.116 ns
  (0.35 ns for ``scan_en`` in ``shift``); at the fast corner 37 of 446 port
  checks miss, by up to 0.039 ns. Input hold is up to 0.07 ns optimistic in
  the lane's slow views. The top's views hold the lanes' views, so 64 of 416
  port checks miss at the slow corner (up to 0.116 ns, 0.36 ns for
  ``scan_en`` in ``shift``) and 11 at the fast corner (up to 0.038 ns), all
  on the lanes' scan ports, whose paths end inside a lane. Until
  the lane's views are written from its parasitics at each RC corner, time
  the block from the netlists and parasitics.
* The view of ``reg_rst_n`` is 0.30 ns optimistic on setup at the slow
  corner, because of the bound that it does not hold. Time the reset inputs
  from the netlist and parasitics.
* The parasitics are extracted by the hand-off's own session. They were not
  compared net by net with sign-off's.
* Pictures of the units on the floorplan are not yet generated.
* The read-back figures above come from the hand-off built on the routed
  databases of 9121cf6 and be0d874 with the constraints that they were
  signed off with.

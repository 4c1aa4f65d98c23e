150 MHz grade: trial
====================

Revision 2's RTL was taken through synthesis, placement and the clock tree at both levels at
6.666 ns (``make GRADE=fast lane-report lane-cts`` and ``make GRADE=fast
LANE_VIEW_STAGE=3_place top-report top-cts``, with the lane's views written from its placed
database). Scan flops, clock gates, 5% OCV and 0.23 ns of setup uncertainty were in. All
figures are at the slow corner, with wires estimated from placement.

Synthesis
---------

The lane synthesized to 31,309 cells, 2,960 of them registers, against 30,829 at 7.692 ns.
Synthesis reported a WNS of -1.07 ns in the lane and -1.21 ns in the top, and its estimate of
the layout put the lane's miss at 0.02 ns, on the read of spectrum SRAM B.

Lane
----

Placement, with repair but ideal clocks, left -0.772 ns of WNS and -139.1 ns of TNS. The
endpoints fall into four classes:

.. code-block:: text

    -0.770   192  u_spectrum_a/b.rdata, u_window_memory.rdata   SRAM read
    -0.280    55  u_dechirp.g_lane[].u_*.partial_*              dechirp multipliers
    -0.110    29  u_fft.g_product_wide                          twiddle products
    -0.040     7  u_cancel.u_im                                 cancellation multiplier

The SRAM reads are short of the 512x64's clock-to-output (6.85 ns with derate on this path)
and the capture register's setup of 0.35 ns. The dechirp paths spend up to 1.9 ns in buffers
between the window's read register, which stands at the SRAM's pins, and the multipliers,
and 24 levels of logic after that. The other two classes are logic depth alone.

The lane's clock tree clocks each SRAM from a branch of its own at the clock pin (0.46 to
0.50 ns) while its read registers are clocked at about 1.59 ns, so each SRAM is clocked 1.1 ns
early. After the tree and its repair, every class met timing:

.. code-block:: text

    utilization 63.3% (488814 um2 of cells over 1223087 um2 of core less 450307 um2 of SRAMs)
    wns 0.115
    tns 0.000
    worst hold 0.200
      0.110    76 u_spectrum_b.rdata[]
      0.150     8 u_dechirp.result_im[][]
      0.230   172 u_dechirp.g_lane[]
      0.310    71 u_window_memory.rdata[]
      0.330    26 u_fft.g_product_wide

The lane's ports kept at least 1.14 ns of slack against the budget of 4.2 ns for the top.

Top
---

The top's flow repairs timing only once its tree is built, so placement showed the raw
netlist: -1.953 ns of WNS and -49.7 ns of TNS, on the register read multiplexer
(``u_reg_port.access_addr`` to ``u_regs.access_rdata``, -1.95 ns, with an ``and4_1`` driving
0.2 pF at 1.28 ns of slew), the matcher's path into the tracker (``s3_user`` to
``s4_symbol``, -1.47 ns), the matcher's group compare (-0.94 ns) and the loop steps (-0.81
ns). After the tree, repair met every path:

.. code-block:: text

    corner slow, stage 4_cts
    setup wns 0.541 tns 0.000
    hold wns 0.314 tns 0.000
    lane 0: clock pin 1.620 ns, boundary registers 1.546 to 1.634 ns
    corner fast, stage 4_cts
    hold wns 0.096 tns 0.000

The worst paths were then the user-state SRAMs' reads (+0.54 ns, the 64x64's clock-to-output
of 5.15 to 5.29 ns) and the matcher to the tracker (+0.64 ns). Lane 0's report, the farthest
from the matcher, kept +3.69 ns from the lane's pins to its boundary registers and +1.45 ns
from there to the matcher, through the lane's placed views.

Diagnosis and fix
-----------------

No path needs a change of the RTL or of the floorplan. The SRAM reads are met by the lane's
early SRAM clocks, which already give more than the 0.8 ns that the read needs at 6.666 ns,
and the other classes by the flows' repair. The grade therefore keeps every pipeline depth of
revision 2, and the lane keeps the wide lane's outline, which the trial filled to 62.1%.

.. list-table::
   :header-rows: 1
   :widths: 30 14 14 14 14 14

   * - Stage
     - Lane WNS (ns)
     - Lane TNS (ns)
     - Top WNS (ns)
     - Top TNS (ns)
     - Top hold, fast (ns)
   * - placed, ideal clocks
     - -0.772
     - -139.1
     - -1.953 (before repair)
     - -49.7
     -
   * - after the tree and repair
     - +0.115
     - 0
     - +0.541
     - 0
     - +0.096

Not checked in the trial: global route, the fast corner in the lane, and flat timing across
the levels, which need the routed layouts.

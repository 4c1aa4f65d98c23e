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
revision 2. The lane's floorplan script sized the lane from the 150 MHz netlist for 62%, as
in the wide grade: 928.32 x 1,330.56 um, two rows taller than the wide lane, which the trial
filled to 62.1%.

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

Full pass
---------

Both levels then went through scan, clock trees, routing and GDS with the grade's RTL as it
stands (``make GRADE=fast lane-final lane-views top-final``), and through the project's checks
and the whole sign-off of each level. The routers ended with no violation at either level, and
the flows' own routed timing at the slow corner was +0.165 ns in the lane and +0.637 ns at the
top. The lane came out 928.32 x 1,330.56 um, and the top's box 3,094.56 x 2,955.96 um.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Check
     - Lane
     - Top
   * - setup, slow corner, ``func``
     - +0.170 ns, spectrum B's read
     - +0.634 ns, the count SRAM's read
   * - hold, fast corner
     - +0.091 ns, into spectrum B's data
     - +0.104 ns, into a count SRAM read register
   * - setup, ``shift``
     - +12.249 ns
     - +4.690 ns
   * - DRC, LVS, antennas, routing
     - pass
     - pass; 8 Metal2 markers inside the lanes' black boxes, not counted
   * - static IR drop, VDD and VSS
     - not run (see below)
     - 0.126% and 0.081%, with each lane at no power (see below)
   * - cells at synthesis
     - 31,306
     - 22,279
   * - sign-off verdict
     - FAIL: gatesim, power, ir and record
     - FAIL: levels and record

Flat timing across both levels (``make GRADE=fast flat-timing`` with propagated clocks and
extracted wires) gave:

.. code-block:: text

    view          setup wns  setup tns  failing   hold wns   hold tns  failing    rst_n     skew
    func_slow         0.176      0.000        0      0.263      0.000        0    3.948    0.108
    func_fast         1.873      0.000        0      0.090      0.000        0    5.620    0.064
    shift_slow        4.687      0.000        0      0.263      0.000        0   32.672    0.108
    shift_fast        5.923      0.000        0      0.090      0.000        0   37.127    0.064

The scan simulation shifted and captured through all 23 chains (the lane's 740, 740, 740 and
738 flops, the top's six ``clk`` chains of 640 or 641 and its 71 ``reg_clk`` flops). The
four-state reset simulation left no control output unknown. Both routed netlists were proved
equivalent to their RTL, every SRAM read was registered at once (192 lane outputs, 88 used top
outputs), the floorplan and scan check passed 58 items (lane utilization 62.1%, channels 19.2
um, L 6.848 mm2 of the 7 mm2 slot), and both flow checks passed.

The lane's run used the lane testbench as its main bench while that change was being made, and
the testbench then checked ``scan_out`` low on the netlists as it does on the RTL. The netlists
drive ``scan_out`` from the last flop of each chain, so every gate-level run failed, and the
power and IR checks, which run the workload on the final netlist, could not run. The top's
level check failed because the lane's run failed, and the top's power counted no power inside
the lanes for the same reason. Neither level had a recorded row in ``runs/signoff.csv`` yet.
Everything else passed at both levels: bench, coverage and mutants, equivalence, crossings,
corners, parasitics, slack, electrical, clocks, constraints, placement, grid and goals.

Sign-off
--------

The lane testbench became the lane's main bench (commit 6a6180f), without the check of
``scan_out``, which the specification leaves free in functional mode. Both levels were then
signed off on the full pass's layouts, first with ``--record``, which wrote their figures to
``runs/signoff.csv``, and then at the release bars at commit 795ff61, which compared every
figure with those rows.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Run
     - ``mud_lane_fast``
     - ``mud_top_fast``
   * - with ``--record``
     - SIGNOFF PASS, 29 passed
     - SIGNOFF PASS, 30 passed
   * - at the release bars
     - SIGNOFF PASS, 30 passed
     - SIGNOFF PASS, 31 passed
   * - mutants, main bench
     - 26 of 30, 18 of 20 (lane testbench)
     - 29 of 30, 18 of 20 (top testbench)
   * - coverage, lines and branches
     - 99.7%, 97.7%
     - 99.7%, 98.5%
   * - power on the workload, typical corner
     - 37.79 mW, the lane busy throughout
     - 174.0 mW, every lane at the lane's figure
   * - static IR drop, VDD and VSS
     - 0.155%, 0.083%
     - 0.126%, 0.081%

The lane's survivors are mutants 24, 26, 28 and 31 of the default draw and 93 and 111 of the
control draw. Each is proved equivalent on the same lane RTL in ``tests/mutants/``
(``runs/mutant_proofs.rst``). The top's drc lists 8 Metal2 markers inside the lanes' black
boxes (4 M2.a, 4 M2.b), which it does not count; ``make GRADE=fast top-window-drc`` found none
of them in the merged GDS and all 8 in the sign-off's own copy, as in the other grades.
``make GRADE=fast grade-handoff`` built the views and read back 24 of 24.

The release run of 1.5 rebuilt both levels from a clean clone of 2edc910 with the same DEF
MD5 sums, and signed them off at the release bars again (``runs/release_1_5.rst``).

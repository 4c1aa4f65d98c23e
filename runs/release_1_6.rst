Release 1.6
===========

Release 1.6 repairs the register port in every grade. A request that the master still held
after its acknowledgement, through ``rst_n`` alone or ``reg_rst_n`` alone, was taken as a new
transfer once both domains were out of reset. If the master then lowered it and at once
wrote again, the repeated transfer's completion raised ``reg_ack``, the master took it for
the new write's acknowledgement, and that write was lost. The testbench's ``reset_min`` run
now holds the case. On the RTL of release 1.5 it failed on seeds 1 to 4, for example::

    BENCH FAIL reset_min: held request, reset kind 0, lowered 4 cycles after the reset: the
    next write was acknowledged but tau reads 0ff, not 8ff (at 237397000, cycle 30863)

The ``reg_clk`` side of ``mud_reg_port`` now notes that ``reg_req`` fell while a transfer
was in ``BUSY`` and returns through ``WAIT_IDLE`` at its completion without raising
``reg_ack`` (commit a5227ee). That adds one flop to the ``reg_clk`` scan chain, which now
holds 72. The comments of the reset bounds in the functional constraints give the bound's
true reason, with no value changed (e5b2c05). The lanes' RTL and constraint values did not
change, and their routed DEFs keep the MD5 sums of release 1.5.

Every top was laid out again from its RTL, and revision 2 was made again by its ECO on the
new wide top. The new wide top showed three faults of the ECO's scripts, which are mended in
f96ba22:

* The scan stitching stopped at a hold repair's delay cell (``sg13g2_dlygate4sd2_1``) on
  ``scan_in[16]``, because it matched delay cells only with an underscore after
  ``dlygate``.
* The netlist patch passed back through ``win_data[21]``'s port buffer, took it from its
  port and fed it from ``u_dispatch.beat_data[21]``, while another gate of the patch read
  that buffer's output as the port. The equivalence check of the ECO'd top found the
  difference at lane 0's ``win_data[63]``, and the power check's workload failed on the
  final netlist (user 24 for 25). The patch now keeps the routed nets that it reads apart
  from those whose driver it rewires.
* Timing repair aimed at zero setup slack on global-route wires. The path from lane 0's
  status relay into ``u_dispatch.enabled[3]`` ended at -0.092 ns routed, -0.196 ns at
  sign-off. The repair now keeps a setup margin of 0.3 ns and ends at +0.263 ns routed with
  the same 249 new cells, +0.346 ns at sign-off.

How it was built
----------------

``make signoff SIGNOFF_ARGS=--record`` ran in the working tree at e5b2c05 from empty build
folders, with the 1-bin, wide and 150 MHz grades side by side. Every lane and top was
rebuilt to GDS and every level signed off, one sign-off run at a time.

* The 1-bin grade's part passed 13 of 13 checks, and ``--record`` wrote its figures.
* The 150 MHz top failed at the release bars on the record check alone (30 passed), since
  its figures moved with the layout (for example ``excepted_endpoints`` 11,884 to 11,890).
  Its figures were recorded by ``signoff run signoff/mud_top_fast.toml --only
  size,placement,routing,power,slack,constrained,exceptions,sdc --record``, and ``make
  GRADE=fast top-signoff`` then gave SIGNOFF PASS at the release bars.
* The wide top's figures were recorded in the same way before its release run, which passed.
* The ECO stopped on the scan stitching. After the three fixes above, its figures were
  recorded with ``--only size,placement,routing,power,ir,slack,constrained,exceptions,sdc,frozen
  --record``, and ``make GRADE=wide eco-signoff`` rebuilt the ECO from an empty folder and
  ran its checks and its sign-off at the release bars.

Verdicts
--------

::

    SIGNOFF OPEN mud_lane (not signed off): 28 passed; open: mutants
    SIGNOFF OPEN mud_top (not signed off): 29 passed; open: levels
    SIGNOFF FAIL mud_lane_wide (not signed off): 29 passed; failed: mutants   (release bars)
    release-miss: every failed item of mud_lane_wide is a listed release miss; its run without the release bars stands
    SIGNOFF PASS mud_lane_wide: 29 passed
    SIGNOFF PASS mud_top_wide: 31 passed   (release bars)
    SIGNOFF PASS mud_top_wide_eco: 32 passed   (release bars)
    SIGNOFF PASS mud_lane_fast: 30 passed   (release bars)
    SIGNOFF PASS mud_top_fast: 31 passed   (release bars)

The lines are condensed from each run's ``report.json``; the checks left are not applicable
(frozen, rebuilt, levels, faults, record as the level has them). The lock check passed in
every run, since the runs were made in the working tree. Every level keeps the verdict that
it had in release 1.5. The mutant scores are those of 1.5: 29 of 30 and 18 of 20 at every
top, 25 of 30 at the 1-bin lane, 26 of 30 at the wide lane with its own testbench (25 at the
release bars) and at the 150 MHz lane.

The project's own checks passed 13 of 13 for the 1-bin and wide grades in the run above
(floorplan and scan check, scan shift and capture of every chain, flat timing, four-state
reset, equivalence of both levels, flow checks, SRAM reads and both sign-offs). The 150 MHz
grade passed 12 of 13 there, the top's sign-off failing on its record alone, and ``make
GRADE=fast top-signoff`` then passed. Revision 2 passed 10 of 10 in ``make GRADE=wide
eco-signoff``. The
tops' drc again lists 24 Metal2 markers inside the lanes in the 1-bin grade and 8 in each
other top, and ``make top-window-drc`` found none of them in the merged GDS of any grade or
of revision 2.

Routed DEFs
-----------

The lanes' DEFs keep the MD5 sums of release 1.5. The four tops' are new::

    e5dc57b6c526cf61f386fc788a91a79c  build/mud_lane/results/6_final.def
    a34f04c87c72e2fc6886ae586e286554  build/mud_top/results/6_final.def
    4f56c163595e906659e3fac4d5a333f4  build/wide/mud_lane/results/6_final.def
    2e7c929ccb8fb3013a4f144ef1d3d925  build/wide/mud_top/results/6_final.def
    853c3263bf8bc1d3a7e5442f41cebc0d  build/wide/mud_top_eco/mud_top/results/6_final.def
    90dc3c9fc9e0a219a6c03c12cab8ab85  build/fast/mud_lane/results/6_final.def
    2fb124b74390c82bde1843449f235b92  build/fast/mud_top/results/6_final.def

``make GRADE=wide eco-signoff`` rebuilt revision 2 from an empty folder with the same DEF as
the ECO run before it, whose figures were recorded.

Before and after
----------------

Sign-off's figures of each top, from ``runs/signoff.csv`` before and after. Setup is at the
slow corner, hold at the fast corner, power on the workload at the typical corner.

.. list-table::
   :header-rows: 1
   :widths: 22 13 13 13 13 13 13

   * - Top
     - setup 1.5
     - setup 1.6
     - hold 1.5
     - hold 1.6
     - cells 1.5 / 1.6
     - power 1.5 / 1.6 (mW)
   * - ``mud_top``
     - +1.253
     - +1.263
     - +0.089
     - +0.102
     - 22,270 / 22,257
     - 93.52 / 93.53
   * - ``mud_top_wide``
     - +1.602
     - +0.909
     - +0.102
     - +0.085
     - 22,358 / 22,359
     - 108.48 / 108.30
   * - ``mud_top_wide_eco``
     - +0.452
     - +0.346
     - +0.096
     - +0.087
     - 22,259 / 22,342
     - 108.56 / 108.37
   * - ``mud_top_fast``
     - +0.634
     - +0.579
     - +0.104
     - +0.100
     - 22,279 / 22,360
     - 174.00 / 173.81

The wide top's setup is now set by ``res_ready`` into the result FIFO's output register
(+0.909 ns), a port path. Revision 2's is the path from lane 0's status relay into
``u_dispatch.tag[3]`` (+0.346 ns). Revision 2's ECO added 249 cells (200 gates, 8 flops,
1 clock buffer, 40 repair buffers) against 244, removed 178 against 187, and rerouted 646
nets against 680, with no frozen cell moved. Flat timing, functional setup at the slow
corner and hold at the fast corner:

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Grade
     - setup 1.5
     - setup 1.6
     - hold 1.5
     - hold 1.6
   * - 1-bin
     - +0.713
     - +0.713
     - +0.087
     - +0.077
   * - wide
     - +1.048
     - +0.852
     - +0.090
     - +0.077
   * - revision 2
     - +0.370
     - +0.263
     - +0.081
     - +0.088
   * - 150 MHz
     - +0.176
     - +0.176
     - +0.090
     - +0.081

Global route of the 1-bin top ends with 2 tracks of overflow on 2 edges, both with free
tracks, and that of the wide and 150 MHz tops without overflow. Detailed routing ends without
a violation at every top.

Not checked or open
-------------------

* The 1-bin grade is not signed off: its lane is open on mutants (25 of 30, every survivor
  proved equivalent, a ``tool:`` row) and its top on the level check.
* The wide lane's release miss stands (25 of 30 with the top testbench).
* The tops' Metal2 markers inside the lanes' black boxes stand as a ``tool:`` row
  (``top-gds-lane-pin-slivers``).
* Not run on the new top layouts: the kit's extra DRC rules (``make top-full-drc``), the
  strict antenna deck, metal density (the GDS carries no fill), and placement with other
  seeds.
* ``make mutant-proofs`` was not run again, and the mutant draws with seeds 2 and 3 were not
  run at the new RTL. The survivors of the default draws are the mutants that the proofs
  answer, by number and change.
* Revision 2's hand-off views read back 24 of 24 but for its timing views: ``make GRADE=wide
  ECO=lane_enable grade-handoff`` passes 22 of 24 and fails. At the slow corner, in both
  modes, the view gives ``win_valid`` 0.064 ns less setup slack than flat timing of the same
  constraints (1.816 against 1.880 ns in ``func``), against a tolerance of 0.030 ns. Flat
  timing's worst path from ``win_valid`` ends at ``u_dispatch.enabled[3]``, clocked from the
  ECO's own leaf buffer. The view is on the safe side, and every other port of every view
  lies within 0.017 ns. Timed in the view's own session, which leaves out the port drivers,
  the path has +1.781 ns. Flat timing counts the drivers on ``clk`` and ``win_valid``, and its
  capture clock arrives 0.124 ns later (0.066 ns at the port and 0.057 ns more in the first
  tree buffer), which gives +1.880 ns. The view's tables, read with the drivers, give
  +1.816 ns. Why they take in only part of the drivers' effect on this path was not found. The 1-bin, wide and 150 MHz grades read
  back 24 of 24. Release 1.7 found the cause (``runs/release_1_7.rst``): the patch read
  ``win_ready`` from the port's own net behind its buffer, so the path depended on the load
  on ``win_ready``. The view's arc matches that timing with about 0.3 pF on ``win_ready``,
  the largest load in the view's tables, where the constraints give 10 fF.
* This run was made in the working tree from empty build folders, not in a clean clone.

CI trial
--------

``.ci/run`` with an empty environment on a clean clone of ad31f7b, which holds every source,
script and recorded figure of this release, passed 39 of 39 checks in 2,255 seconds (37.6
minutes), the first six of them beside the hand-off and picture runs of revision 2. It
rebuilt all seven routed DEFs of this release, and each has the MD5 sum given above.

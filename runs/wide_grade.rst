Wide grade
==========

.. image:: mud_top_wide_routed.png
   :width: 360

The wide grade runs each lane at 2 bins per cycle. It is built with ``make GRADE=wide``
into ``build/wide/``, from ``rtl/mud_pkg_wide.sv`` and the shared sources, and judged by
``signoff/mud_lane_wide.toml`` and ``signoff/mud_top_wide.toml``. The plan's section Wide
grade derives its outline; this record holds the runs that decided it. Figures are at the
slow corner with 5% derates and 0.23 ns of setup uncertainty unless a line says otherwise.

Testbench
---------

``signoff run signoff/mud_lane_wide.toml --only lock,design,bench,coverage,mutants`` passed
every item on the RTL at 2 bins per cycle::

    PASS  bench        15 of 15 items passed, 53 s
    PASS  coverage     3 of 3 items passed, 54 s
    PASS  mutants      2 of 2 items passed, 289 s
    figures: bench_lane_window_cycles=6876 bench_sf7_window_cycles=837 bench_match_round_trip_cycles=8 bench_bins_per_cycle=2

The mutants' draw differs from the 1-bin grade's, because the netlist does. The benches
caught 26 of 30, and the survivors are 24 (the clip at ``lane_search.sv:294`` stuck off),
26 (``scan_en`` of a clock gate stuck high), 28 and 31 (``u_cancel.p_re`` and
``u_cancel.read_word`` without reset). The control draw left 93, 94 and 111.

Survivor 94 of the control draw let ``sts_tag`` follow the window in processing, which the
lane's testbench did not see, because it read ``sts_tag`` only on ``sts_done``. The lane
testbench now checks ``sts_tag`` in every cycle and has a case, ``lane_tags``, that changes
the tag and cuts a window by a reset. It catches 94 at both grades, and the control draw
then gave 18 of 20. The other survivors were each simulated against the unmutated lane in a
scratch testbench outside the repository, which compared every lane output in every cycle
over random windows of SF7 to SF10, random answers, stalls and resets (90 runs a mutant at
each grade), and none of them ever differed. A formal run on ``lane_ctrl`` alone found 111
equivalent; a run on ``lane_cancel`` for 28 did not finish in 300 s, so 24, 26, 28, 31 and 93
rest on simulation and reading:

* 24 can act only if the quotient exceeds 8, and the peak's magnitude is at least both of
  its neighbours', so the quotient is at most 8, where clipped and unclipped fractions agree.
* 26 forces the FFT's clock gate open. Every register on that clock has its own enable or is
  a pipeline stage whose value is used only in step with pipelines on the ungated clock.
* 28 and 31 are loaded at the start of each cancellation pass before any write uses them,
  and a reset clears the write and read pipelines, as in the 1-bin grade.
* 93 is cleared by the first clock edge in reset, because the first issue is held low then.

The scratch testbench and the formal runs above were not kept in the repository. Release
1.4 replaces them by committed evidence: a patch and a formal run for each survivor in
``tests/mutants/`` (``make mutant-proofs``), with the verdicts in ``runs/mutant_proofs.rst``
and the scores at the release bars in ``runs/release_1_4.rst``. All five survivors (24, 26,
28, 31 and 93) are PROVED there to change no output of the lane, 24 with the proved lemma
that no neighbour of the peak is larger than the peak, and 28, 31 and 93 in the sign-off
command's form of the mutant.

The wide top's sign-off passed its mutants check (28 of 30, and 18 of 20 in the control
draw). Its survivors were looked at in the same way, on patched copies of the RTL:

* 4 flips bit 2 of the second dechirp lane's cosine, which moves a report's magnitude by one
  or two. The top keeps only bits 38:0 of a report, so its testbench cannot see the
  magnitude, but the lane's own testbench fails on this mutant in three cases. A magnitude
  one below the threshold would change the top's results as well.
* 9 (``u_dispatch.oldest[3]`` stuck at 1) changes the lane choice only when no lower lane is
  the oldest. A formal run of the dispatcher against its mutant found every output equal
  after reset, under the assumption that a lane is busy only after a window was sent to it,
  which the common reset gives but which was not itself proved.
* 104 (spectrum B's enable stuck high in lane 3) adds only reads that no unit uses; side by
  side with the unmutated lane over 80 random runs no lane output differed.
* 108 (the second reset stage of lane 3 without reset) lets the lane enter reset one clock
  late. The lane's testbench fails on it, but the top's relays reset at once through the
  top's own synchronizer, so no top output changes.

Release 1.4 replaces the side-by-side runs by committed formal runs: 9 in
``dispatch_oldest3``, 104 in ``spectrum_b_enable`` and 108 in ``lane_reset_second_stage``,
each PROVED (``runs/mutant_proofs.rst``). Survivor 4 is caught by the top testbench since
release 1.4.

Lane floorplan
--------------

The first floorplan was the 1-bin lane's, stretched to the wide netlist at 62%: 878.4 x
1,398.6 um, with the bands split in the ratio of their registers. Global route failed::

    [INFO GRT-9011] Tightest area (28.8, 331.2) (57.6, 360.0) um: 149% of what detailed routing can fill; 2.3% of the die is above 100%.
    [WARNING GRT-1285] 397 nets must cross the edge of the area from (0.0, 0.0) to (878.4, 331.2) um, but at these settings the router counts 225 tracks across it, so the route can't finish.
    [ERROR GRT-0116] Global routing finished with congestion.

A picture of the placed cells by unit showed dechirp, with 9,536 cells the largest unit at
this grade, spilled from the logic band into the datapath band and into the side channels
beside the SRAM strips, and the congestion report put the overflow in those channels,
mostly the left one. Each trial below changed one thing more and ran through global route:

==========================================  ==================  =========  ================
Trial                                       Lane, um            Overflow   Short edges
==========================================  ==================  =========  ================
1-bin floorplan                             878.4 x 1,398.6     5,013      49, failed
bands split by area, channels 44.64 um      878.4 x 1,398.6     7,155      failed
the same, channels 60 um                    908.64 x 1,353.24   4,856      failed
channels cleared of cells, 44.64 um         878.4 x 1,398.6     3,309      none
channels cleared, 60 um                     908.64 x 1,353.24   2,406      none
channels cleared, 89.76 and 45.44 um        923.52 x 1,330.56   891        none
channels cleared, 79.68 and 60.32 um        928.32 x 1,323      254        none
the same, port registers at the pins        928.32 x 1,323      759        none
==========================================  ==================  =========  ================

Overflow is counted against the capacity that the layer adjustments leave. Widening the
channels alone let the placer fill them, and more nets crossed (523 against 397). Kept free
of cells, they carry only the wires between the bands. A region adjustment that would have
given Metal2 its pin-access reserve back inside the cleared channels did not change the
router's capacity at all, so it was dropped.

The first routed lane on this floorplan had four report outputs over their slew limit at
the top's load. The report registers and their port buffers stood in the datapath band,
0.8 mm from their pins::

    eco: g_lane[0].u_lane (mud_lane) drives g_lane[0].u_lane/rpt_data[26] over its slew limit

The wide lane now moves every register and port buffer on a port's net into the rows along
the pin edge after global placement (``flow/mud_lane/port_registers.tcl``). The farthest
port cell then stood 54 um from its pin, against 912 um before, and the global route's
overflow rose to 759 tracks, all with free tracks.

Routed layouts
--------------

==================================  =====================  =====================
Flow's own figures                  ``mud_lane``           ``mud_top``
==================================  =====================  =====================
Outline                             928.32 x 1,323 um      3,094.56 x 2,940.84 um
Utilization placed, after the tree  62.7%, 64.0%
Setup after the tree                +0.589 ns              +1.153 ns
Global route overflow               759, free tracks       none
Router violations                   0                      0
Setup and hold, routed              +0.728, +0.107 ns      +1.601, +0.104 ns
==================================  =====================  =====================

The top's floorplan check passed every item, among them the L of 6.813 mm2, the notch on
the upper-right quarter, channels of 19.2 um and the lane's utilization of 62.7%. Flat timing
across both levels with extracted parasitics passed in both modes::

    view          setup wns  setup tns  failing   hold wns   hold tns  failing    rst_n     skew
    func_slow         1.048      0.000        0      0.269      0.000        0    5.681    0.099
    func_fast         2.852      0.000        0      0.090      0.000        0    6.897    0.043
    shift_slow        5.576      0.000        0      0.269      0.000        0   33.425    0.099
    shift_fast        6.919      0.000        0      0.090      0.000        0   37.395    0.043

The scan simulation traced 23 chains, the longest 740 flops, and shifted and captured
through all of them. Equivalence, the four-state reset runs, the flow checks and the SRAM
read checks passed. ``make GRADE=wide handoff`` built the wide grade's views in
``build/wide/handoff/`` and every read-back passed.

Other placement seeds
---------------------

Placement seeds 2 and 3 were run once each on the wide top through global route, with the
lane's routed views::

    seed 2   no GRT-9010 line; tightest area (1195.2, 1915.2) (1224.0, 1944.0) um at 107%
    seed 3   [INFO GRT-9010] 1 gcell edges exceed the adjusted capacity by 1 tracks; all have free tracks.

The flow's fixed seed ends without overflow. The crowded areas lie in the matcher below the
user-state SRAMs, as in the 1-bin grade.

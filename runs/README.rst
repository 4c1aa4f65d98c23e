Runs
====

Each row is a run that decided something, at the slow corner (1.08 V, 125 C) with 5%
derates and 0.23 ns of setup uncertainty. Placement runs time ideal clocks, so their hold
column is empty or marked as before repair; routed runs are timed by the sign-off command
with extracted parasitics. A figure marked CTS is the flow's own after the clock tree, and
one marked flow is the flow's own routed report. Overflow is the global router's count against the capacity
that the layer adjustments leave. The record names the file that tells the cause and the
fix.

.. list-table::
   :header-rows: 1
   :widths: 8 24 10 9 9 12 14 6 10 12

   * - Level
     - Run
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Area
     - Record
   * - lane
     - trial synthesis, 2 bins per cycle
     - synthesis
     - +0.08 est.
     - 0
     -
     -
     -
     - 30,829 cells
     - ``../doc/plan.rst``
   * - lane
     - first placement, 2 bins per cycle
     - placement
     - -0.294
     - -2.179
     -
     -
     -
     - 34,199 cells
     - ``mud_lane_place.rst``
   * - lane
     - scan hops over 80 um buffered
     - placement
     - -0.012
     - -0.012
     -
     -
     -
     -
     - ``mud_lane_place.rst``
   * - lane
     - 1 bin per cycle
     - placement
     - +0.233
     - 0
     -
     -
     -
     - 25,122 cells, 61.8%
     - ``mud_lane_place.rst``
   * - lane
     - SRAM branch as signal wire
     - clock tree
     - +0.728
     - 0
     - -0.182 fast, before repair
     -
     -
     - 25,993 cells
     - ``mud_lane_route.rst``
   * - lane
     - SRAM branch as clock net on Metal4 and Metal5
     - clock tree
     - +0.626
     - 0
     - +0.105 fast, before repair
     -
     -
     -
     - ``mud_lane_route.rst``
   * - lane
     - routed, whole sign-off
     - GDS
     - +0.270
     - 0
     - +0.088 fast
     - adjusted capacity only
     - 0
     - 1.0625 mm2, 64.0%
     - ``mud_lane_route.rst``
   * - top
     - first placement, stand-in lane views
     - placement
     - +0.953
     - 0
     -
     - route did not finish
     -
     - 27,440 cells
     - ``mud_top_place.rst``
   * - top
     - region beside lane 3 kept free
     - placement
     - -0.310
     - -0.310
     -
     - 33 tracks on 31 edges
     -
     - 27,014 cells
     - ``mud_top_place.rst``
   * - top
     - the lane's own views
     - placement
     - +0.856
     - 0
     - -0.61 before repair
     - 146 tracks on 93 edges
     -
     - 27,247 cells, L 6.40 mm2
     - ``mud_top_place.rst``
   * - top
     - result FIFO at the spine's east end, seed 3
     - global route
     - 
     - 0
     - 
     - 122 tracks on 119 edges, all with free tracks
     -
     - L 6.40 mm2
     - ``mud_top_route.rst``
   * - top
     - routed, final layout, failed groups of sign-off run again
     - GDS
     - +0.603
     - 0
     - +0.091 fast
     - as above
     - 70 at the notch
     - L 6.40 mm2
     - ``mud_top_route.rst``
   * - lane
     - make signoff, clean rebuild (be0d874), verdict OPEN on mutants
     - GDS
     - +0.496
     - 0
     - +0.077 fast
     - 2,001 tracks on 807 edges, all with free tracks
     - 0
     - 1.0625 mm2, 63.9%
     - ``signoff.csv``
   * - top
     - make signoff, clean rebuild (be0d874), verdict FAIL: electrical, clock fanout 9 and SRAM output 69.45 fF
     - GDS
     - pass
     - 0
     - pass
     - as above
     - 70 at the notch
     - L 6.40 mm2
     - this table
   * - top
     - SRAM clock feeds within fanout 8, read registers beside their pins (9121cf6), verdict FAIL: slack
     - GDS
     - -0.197
     - -0.220
     - +0.015 fast
     - as above
     - 70 at the notch
     - L 6.40 mm2
     - ``signoff.csv``
   * - top
     - a: no setup margin, estimates at sign-off's RC corners, default seed
     - global route
     - +0.942 CTS
     -
     -
     - 11 tracks
     -
     -
     - ``closure.rst``
   * - top
     - b: Metal3 reserve 0.15; sign-off slack on the routed layout
     - GDS
     - +0.618
     - 0
     - +0.067 fast
     - 1 track
     - 0
     - L 6.40 mm2
     - ``closure.rst``
   * - top
     - c: match flag change, read registers moved, not fixed
     - GDS
     - +0.760
     - 0
     - -0.014 fast
     - 67 tracks
     - 0
     -
     - ``closure.rst``
   * - top
     - e: placement density 0.58
     - global route
     - +0.334 CTS
     -
     -
     - 1,021 tracks
     -
     -
     - ``closure.rst``
   * - top
     - f: read registers fixed beside their pins
     - GDS
     - -0.167 flow
     - -0.546 flow
     -
     - 611 tracks
     - 0
     -
     - ``closure.rst``
   * - top
     - g: corridor's sparse region up to the waist
     - global route
     - -2.800 CTS
     -
     -
     - 660 tracks
     -
     -
     - ``closure.rst``
   * - top
     - i: fence for the matcher's registers
     - global route
     - -6.895 CTS
     -
     -
     - failed
     -
     -
     - ``closure.rst``
   * - top
     - j: spine's west end at most 55% dense
     - global route
     - -3.054 CTS
     -
     -
     - 2,792 tracks
     -
     -
     - ``closure.rst``
   * - top
     - k: LEF via resistance in estimates
     - GDS
     - +0.120
     - 0
     - +0.064 fast
     - 375 tracks
     - 0
     -
     - ``closure.rst``
   * - top
     - l: corridor 238.56 um, channels 18.72 um, scan enable repaired
     - GDS
     - -0.015 flow
     - -0.017 flow
     - -0.075 flow
     - 196 tracks
     - 0
     -
     - ``closure.rst``
   * - lane
     - bcd55df, make signoff, verdict FAIL: record (figures moved), mutants open
     - GDS
     - +0.793
     - 0
     - +0.082 fast
     -
     - 0
     - 1.0625 mm2
     - ``closure.rst``
   * - top
     - bcd55df, make signoff, verdict FAIL: routing (4 markers at the notch's edge), record
     - GDS
     - +0.378
     - 0
     - +0.087 fast
     - 196 tracks
     - 0
     - L 6.39 mm2
     - ``closure.rst``
   * - top
     - y: placement without timing-driven spreading, notch on the router's grid, slews repaired on routed wires
     - GDS
     - +0.473
     - 0
     - +0.087 fast
     - 1 track
     - 0
     - L 6.38 mm2
     - ``closure.rst``
   * - lane
     - 3c95129, make signoff --record, verdict OPEN on mutants
     - GDS
     - +0.793
     - 0
     - +0.082 fast
     - 1,563 tracks on 679 edges, all with free tracks
     - 0
     - 1.0625 mm2, 64.7%
     - ``signoff.csv``
   * - top
     - 3c95129, make signoff --record, verdict OPEN on levels
     - GDS
     - +0.468
     - 0
     - +0.087 fast
     - 1 track on 1 edge, with free tracks
     - 0
     - L 6.38 mm2
     - ``signoff.csv``
   * - top
     - afa2801, make signoff, core inset from the L, verdict FAIL: electrical (one SRAM input at 1.26 ns of slew)
     - GDS
     - +0.891
     - 0
     - +0.089 fast
     - 1 track on 1 edge, with free tracks
     - 0
     - L 6.38 mm2
     - ``release_1_0_1.rst``
   * - lane
     - e1f1b87, make signoff --record, release 1.0.1, verdict OPEN on mutants (layout as at 3c95129)
     - GDS
     - +0.793
     - 0
     - +0.082 fast
     - 1,563 tracks on 679 edges, all with free tracks
     - 0
     - 1.0625 mm2, 64.7%
     - ``signoff.csv``
   * - top
     - e1f1b87, make signoff --record, release 1.0.1, verdict OPEN on levels
     - GDS
     - +0.891
     - 0
     - +0.089 fast
     - 1 track on 1 edge, with free tracks
     - 0
     - L 6.38 mm2
     - ``signoff.csv``, ``release_1_0_1.rst``
   * - lane
     - 6d0674b, make signoff --record, release 1.0.2, verdict OPEN on mutants (layout as at 3c95129)
     - GDS
     - +0.793
     - 0
     - +0.082 fast
     - 1,563 tracks on 679 edges, all with free tracks
     - 0
     - 1.0625 mm2, 64.7%
     - ``signoff.csv``, ``release_1_0_2.rst``
   * - top
     - 6d0674b, make signoff --record, release 1.0.2, macros merged once each, verdict OPEN on levels (layout as at e1f1b87)
     - GDS
     - +0.891
     - 0
     - +0.089 fast
     - 1 track on 1 edge, with free tracks
     - 0
     - L 6.38 mm2
     - ``signoff.csv``, ``release_1_0_2.rst``
   * - top
     - 1c6b48d to b58fc34, trials of the floorplan of release 1.1 (fixed seed, seeds 2 and 3 on 854ddb7)
     - global route
     - +0.648 to +1.348 flow
     - 0
     - +0.100 to +0.104 flow
     - 0 to 6 tracks; 2 trials failed
     -
     - L 5.94 to 6.38 mm2
     - ``floorplan_1_1.rst``
   * - top
     - 854ddb7, proposed floorplan of release 1.1, flow only
     - GDS
     - +1.526 flow
     - 0
     - +0.104 fast, flow
     - 0
     - 0
     - L 5.97 mm2
     - ``floorplan_1_1.rst``
   * - top
     - ecfd2e2, make signoff, floorplan of release 1.1, verdict FAIL: routing (16 via cuts beside the notch)
     - GDS
     - not read
     - 0
     -
     - 0
     - 16 cut spacing
     - L 5.98 mm2
     - ``release_1_1.rst``
   * - top
     - d6a8304, make signoff and make handoff, verdict OPEN on levels; hand-off GDS check FAIL (one pSD shape 0.03 um past the notch's edge)
     - GDS
     - not read
     - 0
     -
     - 0
     - 0
     - L 5.98 mm2
     - ``release_1_1.rst``
   * - lane
     - c17ed8e, make signoff --record, release 1.1, verdict OPEN on mutants (layout as at 3c95129)
     - GDS
     - +0.793
     - 0
     - +0.082 fast
     - 1,563 tracks on 679 edges, all with free tracks
     - 0
     - 1.0625 mm2, 64.7%
     - ``signoff.csv``, ``release_1_1.rst``
   * - top
     - c17ed8e, make signoff --record, release 1.1, verdict OPEN on levels
     - GDS
     - +1.253
     - 0
     - +0.089 fast
     - 0
     - 0
     - L 5.98 mm2
     - ``signoff.csv``, ``release_1_1.rst``
   * - lane
     - 1ada393, make signoff --record on a replaced machine, repeat of release 1.1, verdict OPEN on mutants; DEF and figures unchanged
     - GDS
     - +0.793
     - 0
     - +0.082 fast
     - 1,563 tracks on 679 edges, all with free tracks
     - 0
     - 1.0625 mm2, 64.7%
     - ``release_1_1.rst``
   * - top
     - 1ada393, make signoff --record on a replaced machine, repeat of release 1.1, verdict OPEN on levels; DEF and figures unchanged
     - GDS
     - +1.253
     - 0
     - +0.089 fast
     - 0
     - 0
     - L 5.98 mm2
     - ``release_1_1.rst``
   * - lane
     - wide grade, 1-bin floorplan stretched to 878.4 x 1,398.6 um, bands by registers
     - global route
     -
     -
     -
     - 5,013, 49 edges short; failed
     -
     - 30,829 cells
     - ``wide_grade.rst``
   * - lane
     - wide grade, bands by area, side channels cleared, 79.68 and 60.32 um
     - global route
     - +0.707 CTS
     - 0
     - +0.188 CTS
     - 254 tracks, all with free tracks
     -
     - 1.228 mm2
     - ``wide_grade.rst``
   * - lane
     - wide grade, the same, first detailed route; report outputs over their slew limit at the top
     - GDS
     -
     -
     -
     - 282 tracks, all with free tracks
     - 0
     - 1.228 mm2
     - ``wide_grade.rst``
   * - lane
     - wide grade, port registers fixed beside the pins
     - GDS
     - +0.728 flow
     - 0
     - +0.107 flow
     - 759 tracks, all with free tracks
     - 0
     - 1.228 mm2, 62.7% placed
     - ``wide_grade.rst``
   * - top
     - wide grade, first build on the wide lane
     - GDS
     - +1.601 flow
     - 0
     - +0.104 flow
     - 0
     - 0
     - L 6.81 mm2
     - ``wide_grade.rst``
   * - lane
     - wide grade, layout of 4339ba2, whole sign-off, verdict FAIL on record only (no row yet)
     - GDS
     - +0.857
     - 0
     - +0.105 fast
     - 759 tracks, all with free tracks
     - 0
     - 1.228 mm2, 64.9%
     - ``wide_grade.rst``
   * - top
     - wide grade, whole sign-off, verdict FAIL on record and levels only
     - GDS
     - +1.602
     - 0
     - +0.102 fast
     - 0
     - 0
     - L 6.81 mm2
     - ``wide_grade.rst``
   * - top
     - wide grade, placement seed 2, once
     - global route
     -
     -
     -
     - 0
     -
     - L 6.81 mm2
     - ``wide_grade.rst``
   * - top
     - wide grade, placement seed 3, once
     - global route
     -
     -
     -
     - 1 track on 1 edge, with free tracks
     -
     - L 6.81 mm2
     - ``wide_grade.rst``
   * - lane
     - 105a07d, make signoff --record, release 1.2, 1-bin grade, verdict OPEN on mutants; DEF as in 1.1
     - GDS
     - +0.793
     - 0
     - +0.082 fast
     - 1,563 tracks on 679 edges, all with free tracks
     - 0
     - 1.0625 mm2, 64.7%
     - ``signoff.csv``, ``release_1_2.rst``
   * - top
     - 105a07d, make signoff --record, release 1.2, 1-bin grade, verdict OPEN on levels; DEF as in 1.1
     - GDS
     - +1.253
     - 0
     - +0.089 fast
     - 0
     - 0
     - L 5.98 mm2
     - ``signoff.csv``, ``release_1_2.rst``
   * - lane
     - 105a07d, make signoff --record, release 1.2, wide grade, verdict PASS
     - GDS
     - +0.857
     - 0
     - +0.105 fast
     - 759 tracks on 518 edges, all with free tracks
     - 0
     - 1.228 mm2, 64.9%
     - ``signoff.csv``, ``release_1_2.rst``
   * - top
     - 105a07d, make signoff --record, release 1.2, wide grade, verdict PASS
     - GDS
     - +1.602
     - 0
     - +0.102 fast
     - 0
     - 0
     - L 6.81 mm2
     - ``signoff.csv``, ``release_1_2.rst``
   * - top
     - lane-enable ECO, first stage run: new flops on far clock leaves
     - GDS
     - +0.361 flow
     - 0
     - +0.100 flow
     -
     - 0
     - 243 cells added
     - ``eco_lane_enable.rst``
   * - top
     - lane-enable ECO, first sign-off: a frozen cell moved, 28 nets without parasitics
     - GDS
     - +0.470
     - 0
     - +0.096 fast
     -
     - 0
     - 243 added, 1 moved
     - ``eco_lane_enable.rst``
   * - top
     - bf97d93, make signoff --record, release 1.3, lane-enable ECO, verdict PASS
     - GDS
     - +0.452
     - 0
     - +0.096 fast
     - no new route
     - 0
     - 244 added, 187 removed, 0 moved, 680 nets
     - ``signoff.csv``, ``release_1_3.rst``
   * - lane
     - d003048, make signoff --record, release 1.4, wide lane at the release bars, verdict
       FAIL on mutants (25 of 30), then PASS without the bars (26 of 30)
     - GDS
     - +0.857
     - 0
     - +0.105 fast
     - as 1.2
     - 0
     - as 1.2
     - ``release_1_4.rst``, ``mutant_proofs.rst``
   * - top
     - 8f74e31, release 1.4, wide top and revision 2 at the release bars, verdicts PASS
       (29 of 30 mutants each)
     - GDS
     - +1.602, +0.452
     - 0
     - +0.102, +0.096 fast
     - as 1.3
     - 0
     - as 1.3
     - ``release_1_4.rst``
   * - lane
     - 150 MHz grade, trial at 6.666 ns, wide lane's outline
     - placement
     - -0.772
     - -139.1
     -
     -
     -
     - 35,037 cells, 62.1%
     - ``fast_grade.rst``
   * - lane
     - 150 MHz grade, trial, after the tree with early SRAM clocks
     - CTS
     - +0.115 CTS
     - 0
     - +0.200 CTS
     -
     -
     - 63.3%
     - ``fast_grade.rst``
   * - top
     - 150 MHz grade, trial at 6.666 ns, on the lane's placed views, no repair before the tree
     - placement
     - -1.953
     - -49.7
     -
     -
     -
     - 27,316 cells
     - ``fast_grade.rst``
   * - top
     - 150 MHz grade, trial, after the tree and repair
     - CTS
     - +0.541 CTS
     - 0
     - +0.096 fast, CTS
     -
     -
     -
     - ``fast_grade.rst``
   * - lane
     - 150 MHz grade, full pass, lane testbench as the main bench, sign-off at the release
       bars at 795ff61, verdict PASS
     - GDS
     - +0.170
     - 0
     - +0.091 fast
     - 2 tracks on 2 edges, no edge short
     - 0
     - 1.235 mm2, 62.1% placed
     - ``fast_grade.rst``
   * - top
     - 150 MHz grade, full pass, sign-off at the release bars at 795ff61, verdict PASS
     - GDS
     - +0.634
     - 0
     - +0.104 fast
     - 18 tracks on 18 edges, no edge short
     - 0
     - L 6.85 mm2
     - ``fast_grade.rst``
   * - lane
     - 2edc910, make signoff --record, release 1.5, 150 MHz grade at the release bars, verdict
       PASS; DEF as in the full pass, released DEFs as in 1.4
     - GDS
     - +0.170
     - 0
     - +0.091 fast
     - as in the full pass
     - 0
     - as in the full pass
     - ``release_1_5.rst``
   * - top
     - 2edc910, release 1.5, 150 MHz top at the release bars, verdict PASS; the released
       levels' verdicts as in 1.4
     - GDS
     - +0.634
     - 0
     - +0.104 fast
     - as in the full pass
     - 0
     - as in the full pass
     - ``release_1_5.rst``
   * - lane
     - e5b2c05, make signoff --record, release 1.6, every lane rebuilt with the same DEF as in
       1.5; verdicts as in 1.5
     - GDS
     - as in 1.5
     - 0
     - as in 1.5
     - as in 1.5
     - 0
     - as in 1.5
     - ``release_1_6.rst``
   * - top
     - e5b2c05, release 1.6, 1-bin top laid out again with the repaired register port, verdict
       OPEN (levels)
     - GDS
     - +1.263
     - 0
     - +0.102 fast
     - 2 tracks on 2 edges, all with free tracks
     - 0
     - L 5.98 mm2
     - ``release_1_6.rst``
   * - top
     - e5b2c05, release 1.6, wide top laid out again, at the release bars, verdict PASS
     - GDS
     - +0.909
     - 0
     - +0.085 fast
     - 0
     - 0
     - L 6.81 mm2
     - ``release_1_6.rst``
   * - top
     - f96ba22, make GRADE=wide eco-signoff, release 1.6, revision 2 by its ECO on the new wide
       top, at the release bars, verdict PASS
     - GDS
     - +0.346
     - 0
     - +0.087 fast
     - as the wide top
     - 0
     - 249 cells added, 0 moved
     - ``release_1_6.rst``
   * - top
     - e5b2c05, release 1.6, 150 MHz top laid out again, at the release bars, verdict PASS
     - GDS
     - +0.579
     - 0
     - +0.100 fast
     - 0
     - 0
     - L 6.85 mm2
     - ``release_1_6.rst``
   * - top
     - bb22b58, make GRADE=wide eco-final in the working tree, revision 2 with its patch kept
       off the port net of ``win_ready``; figures recorded at 9cc88a4, hand-off views 24 of 24
     - GDS
     - +0.342
     - 0
     - +0.087 fast
     - as the wide top
     - 0
     - 248 cells added, 0 moved
     - ``release_1_7.rst``
   * - lane
     - 1bdeb47, make signoff --record on a clean clone, release 1.7, every lane with the same
       DEF as in 1.6; verdicts as in 1.6
     - GDS
     - as in 1.5
     - 0
     - as in 1.5
     - as in 1.5
     - 0
     - as in 1.5
     - ``release_1_7.rst``
   * - top
     - 1bdeb47, make signoff --record on a clean clone, release 1.7, the 1-bin, wide and
       150 MHz tops with the same DEF as in 1.6 and revision 2 with that of bb22b58; verdicts
       as in 1.6, revision 2 PASS at the release bars
     - GDS
     - +1.263, +0.909, +0.342, +0.579
     - 0
     - +0.102, +0.085, +0.087, +0.100 fast
     - as in 1.6
     - 0
     - as in 1.6
     - ``release_1_7.rst``

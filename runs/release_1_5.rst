Release 1.5
===========

Release 1.5 adds the 150 MHz grade: revision 2's function built from its RTL with ``clk`` at
6.666 ns, with the lane testbench as its lane's main bench. It changes no RTL file of the
released grades. The grade reads a package of its own (``rtl/mud_pkg_fast.sv``), revision 2's
patch applied to a copy of the top's files, and constraints of its own, and every make file
change keeps the other grades' flows as they were.

The release was built from a clean clone of 2edc910 by ``make signoff SIGNOFF_ARGS=--record``,
which rebuilt the three grades and revision 2 side by side from empty build folders and ran
the whole sign-off and the project's checks, in 139 minutes on the 15-core machine, with a CI
trial beside it for part of the time. ``make handoff``, ``make handoff-bad`` and ``make
pictures`` for each grade and revision 2 followed.

Verdicts
--------

::

    SIGNOFF OPEN mud_lane (not signed off): 27 passed; open: mutants; not applicable: lock, frozen, rebuilt, levels, faults, record
    SIGNOFF OPEN mud_top (not signed off): 28 passed; open: levels; not applicable: lock, frozen, rebuilt, faults, record
    SIGNOFF FAIL mud_lane_wide (not signed off): 28 passed; failed: mutants; not applicable: lock, frozen, rebuilt, levels, faults
    release-miss: every failed item of mud_lane_wide is a listed release miss; its run without the release bars stands
    SIGNOFF PASS mud_lane_wide: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
    SIGNOFF PASS mud_top_wide: 30 passed; not applicable: lock, frozen, rebuilt, faults
    SIGNOFF PASS mud_top_wide_eco: 31 passed; not applicable: lock, rebuilt, faults
    SIGNOFF PASS mud_lane_fast: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
    SIGNOFF PASS mud_top_fast: 30 passed; not applicable: lock, frozen, rebuilt, faults

Both levels of the 150 MHz grade pass at the release bars, and their record checks found
every figure equal to the rows that ``runs/signoff.csv`` holds since commit 795ff61. The
wide top and revision 2 pass at the release bars as in release 1.4, and the wide lane again
misses them on mutants alone (25 of 30 with the top testbench), a listed release miss whose
run without the bars stands. The 1-bin grade keeps its verdicts. The lock check reads the
locked limits from outside the repository and had nothing to compare in the clone, so it is
not applicable in every run; the working tree's runs at 795ff61 passed it.

The project's own checks passed for every grade: 13 of 13 for the 1-bin, wide and 150 MHz
grades (floorplan and scan check, scan shift and capture of every chain, flat timing,
four-state reset, equivalence of both levels, flow checks, SRAM reads, both sign-offs) and 10
of 10 for revision 2. ``--record`` left ``runs/signoff.csv`` unchanged.

Routed DEFs
-----------

The five routed DEFs of the released grades keep the MD5 sums of release 1.4, and the 150 MHz
grade's are new::

    e5dc57b6c526cf61f386fc788a91a79c  build/mud_lane/results/6_final.def
    7d25b938d819b45f963fa1d79cecfe59  build/mud_top/results/6_final.def
    4f56c163595e906659e3fac4d5a333f4  build/wide/mud_lane/results/6_final.def
    45946168a2ab9f47417ffa833932158a  build/wide/mud_top/results/6_final.def
    7c81eb09fe4d506ed095829e61711f87  build/wide/mud_top_eco/mud_top/results/6_final.def
    90dc3c9fc9e0a219a6c03c12cab8ab85  build/fast/mud_lane/results/6_final.def
    7a2b4b7380d53e0111744440b69685a5  build/fast/mud_top/results/6_final.def

The 150 MHz grade's two DEFs are also those of its full pass in the working tree (run record
150 MHz grade), so its release rebuilt the layouts that it had signed off.

150 MHz against 130 MHz
-----------------------

Revision 2 at 130 MHz (release 1.3's figures, unchanged since) against the 150 MHz grade in
this run. Timing is at the slow corner for setup and the fast corner for hold.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Figure
     - Revision 2, 130 MHz
     - 150 MHz grade
   * - ``clk``
     - 7.692 ns
     - 6.666 ns
   * - windows a second, each lane, 1,024 points and four users
     - 18,907 (6,876 cycles)
     - 21,817 (6,876 cycles)
   * - lane setup and hold
     - +0.857 ns, +0.105 ns
     - +0.170 ns, +0.091 ns
   * - top setup and hold
     - +0.452 ns, +0.096 ns
     - +0.634 ns, +0.104 ns
   * - flat timing, functional setup and hold, shift setup, skew
     - +0.370, +0.081, +5.576, 0.100 ns
     - +0.176, +0.090, +4.687, 0.108 ns
   * - lane outline
     - 928.32 x 1,323 um
     - 928.32 x 1,330.56 um
   * - top box and L
     - 3,094.56 x 2,940.84 um, 6.813 mm2
     - 3,094.56 x 2,955.96 um, 6.848 mm2
   * - cells at synthesis, lane and top
     - 30,826 and 22,259
     - 31,306 and 22,279
   * - lane utilization, placed
     - 62.7%
     - 62.1%
   * - power, lane and bank
     - 22.12 mW on the top testbench's workload, 108.56 mW
     - 37.79 mW with the lane busy throughout, 174.0 mW with every lane at that figure
   * - static IR drop over both levels, VDD and VSS
     - 0.168%, 0.154%
     - 0.281%, 0.164%
   * - mutants at the release bars, lane and top
     - 25 of 30 (top testbench, a listed miss) and 29 of 30
     - 26 of 30 (lane testbench) and 29 of 30

The 150 MHz grade's power figures are not comparable with revision 2's: its lane's own run is
the lane testbench's sustained workload, in which the lane never waits, and the top counts
every lane at that figure. The bank's 174.0 mW is therefore an upper bound. Revision 2's 108.56 mW scaled by the clock,
about 125 mW, estimates the bank on the top testbench's workload; that figure was not
measured.

Not checked or open
-------------------

``make handoff`` read back 24 of 24 views for each grade and for revision 2, the 150 MHz
grade's in ``build/fast/handoff/``, and ``make handoff-bad`` saw each read-back check fail on
its doctored input. ``make pictures`` redrew every released grade's pictures byte for byte and
drew the 150 MHz grade's for the first time (``runs/pictures.rst``). The placed picture of
the 150 MHz top in ``runs/`` stays that of the trial, which placed the top on the lane's
placed views.

The CI trial, ``.ci/run`` with an empty environment on a clean clone of d4e7891 (2edc910 with
a fix of a race between two makes that write the synthesis file list), passed 39 of 39 checks
in 35.5 minutes, beside this run's sign-off phase. A second trial, on a clean clone of
6130b41, which adds only records to d4e7891, passed 39 of 39 in 31.5 minutes with the machine
to itself.

Open, and not checked:

* The 1-bin grade is not signed off: its lane is open on mutants (25 of 30, every survivor
  proved equivalent, a ``tool:`` row) and its top on the level check.
* The wide lane's release miss stands. The 150 MHz lane's change, its own testbench as its
  main bench, was prepared for the wide lane too and passes bench, coverage and mutants
  there (26 of 30, 18 of 20), but it is not made in this release, because it moves the
  released lane's recorded bench, coverage, mutant and power figures and the wide tops'
  power and IR figures, which a release run compares.
* The tops' drc lists 8 Metal2 markers inside the lanes' black boxes in the 150 MHz grade,
  as in the other grades (``top-gds-lane-pin-slivers``, a ``tool:`` row). ``make GRADE=fast
  top-window-drc`` on the full pass's GDS, which this run rebuilt with the same DEF, found
  none of them in the merged GDS.
* The kit's extra DRC rules, the strict antenna deck and metal density were not run on the
  150 MHz grade's GDS; the GDS carries no fill.
* The constraints set no limit on the slew of clock paths, so no clock-slew check applies;
  sign-off reads 62 ps of clock slew at the 150 MHz top.
* The 150 MHz grade's bank power is an upper bound (above), and its IR drops follow from it.
* ``make mutant-proofs`` was not run again: the 150 MHz grade's survivors map to the runs
  that ``runs/mutant_proofs.rst`` records, on the same RTL.

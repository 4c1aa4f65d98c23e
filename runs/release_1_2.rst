Release 1.2
===========

Release 1.2 adds the wide grade, each lane at 2 bins per cycle, beside the 1-bin grade
of 1.1. It is the layout of commit 105a07d, built and judged from a clean clone of it by
``make signoff SIGNOFF_ARGS=--record``, which rebuilt and signed off both grades side by
side in 55 minutes on 15 cores, followed by ``make handoff`` and ``make GRADE=wide handoff``,
``make handoff-bad``, ``make pictures`` for each grade and ``make top-window-drc``. The
kit's extra DRC rules and the strict antenna deck then ran on the wide top with nothing
else on the machine.

Verdicts
--------

::

    SIGNOFF PASS mud_lane_wide: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
    SIGNOFF PASS mud_top_wide: 29 passed; not applicable: lock, frozen, rebuilt, faults, record
    SIGNOFF OPEN mud_lane (not signed off): 27 passed; open: mutants; not applicable: lock, frozen, rebuilt, levels, faults, record
    SIGNOFF OPEN mud_top (not signed off): 28 passed; open: levels; not applicable: lock, frozen, rebuilt, faults, record

Both wide levels are signed off by this run. The lock check had nothing to compare in the
clean clone, which has no locked copy beside it. ``signoff lock`` in the working checkout,
and the lock check of CI, compare the limits and pass. The record check wrote the figures to
``runs/signoff.csv`` rather than comparing them, as ``--record`` does.

Note that the mutants check binds the wide lane's own testbench alone only under
``signoff run --release``, which this run was not. The top testbench alone catches 25 of
the wide lane's 30 mutants (83.3%), and with the lane's own testbench 26 (86.7%, at least
85% needed).

The project's own checks passed at both grades (13 of 13 each): the floorplan check, scan
shift and capture of all 23 chains (665 cycles a pattern in the 1-bin grade, 740 in the
wide), flat timing, four-state reset, equivalence, the flow and SRAM-read checks.

==================================  =====================  =====================
Flat timing, both levels            1-bin grade            Wide grade
==================================  =====================  =====================
func setup, slow                    +0.713 ns              +1.048 ns
func hold, fast                     +0.087 ns              +0.090 ns
shift setup, slow                   +5.733 ns              +5.576 ns
``rst_n`` into the lanes, slow      +5.691 ns              +5.681 ns
skew at the lane boundaries         0.133 ns               0.099 ns
==================================  =====================  =====================

The 1-bin grade
------------------

Both of the 1-bin grade's routed DEFs have the same MD5 sums as release 1.1's
(``e5dc57b6...`` for the lane and ``7d25b938...`` for the top), its pictures came out
unchanged, and ``--record`` left its rows of ``runs/signoff.csv`` as they were. Its mutants
gave the same draw and the same five survivors, 25 of 30. The lane testbench's new case
``lane_tags`` catches control mutant 94 but none of those five.

Hand-off
--------

Every read-back passed at both grades, 24 of 24 each: the abstracts and 12 timing views read
by the layout tool, the Liberty against flat timing, the resolved constraints, each GDS
against its abstract, and the top's merged GDS cell by cell against its sources.
``make handoff-bad`` refused the doctored abstract, GDS and via cell. The window DRC found
no marker in the 1-bin top's merged GDS round the 24 markers of sign-off's own copy, and
all 24 in that copy.

The wide top's drc lists 8 Metal2 markers inside the lanes (4 M2.a and 4 M2.b), which it
does not count, against 24 in the 1-bin top. They are of the same kind. ``make GRADE=wide
top-window-drc`` found none of them in the wide top's merged GDS and all 8 in sign-off's own
copy::

    mud_top kit's DRC round the markers: 0 markers inside the windows: PASS
    mud_top kit's DRC round the markers: 8 markers inside the windows: FAIL

Extra rules and strict antenna deck on the wide top
---------------------------------------------------

``make GRADE=wide top-full-drc`` ran the top's drc with the kit's extra rules on the release
layout and passed in 15 minutes::

    PASS  drc          3 of 3 items passed, 921 s

The strict antenna deck found no violation in either wide level's GDS (the top's with the
lanes merged), in 14 and 6 minutes::

    mud_top strict antenna deck: 0 markers: PASS
    mud_lane strict antenna deck: 0 markers: PASS

Metal density was not checked, because the GDS carries no fill.

CI
--

A trial of ``.ci/run`` with an empty environment on a clean clone of 785a5ae passed 35
checks with none failed in 21 minutes on 15 cores, the wide grade's 21 checks among them,
run beside the 1-bin grade's. An earlier trial of 1a90aea had failed the wide grade's
hand-off, which needs the wide flat timing report that only ``flat-timing`` writes; that
target now runs ahead of it.

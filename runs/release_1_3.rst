Release 1.3
===========

Release 1.3 revises the wide grade's top by the lane-enable ECO (revision 2, identification
0x4D554402) and leaves everything else as release 1.2 built it. It is the layout of commit
bf97d93, built and judged from a clean clone of it by ``make signoff SIGNOFF_ARGS=--record``,
which rebuilt both grades side by side and then, on the wide grade's side, the ECO from the
frozen top that it had just rebuilt, in 71 minutes on 15 cores. ``make handoff``,
``make handoff-bad``, ``make pictures`` for each grade and the ECO, and ``make GRADE=wide
ECO=lane_enable top-window-drc`` followed. The kit's extra DRC rules and the strict antenna
deck then ran on the ECO'd top with nothing else on the machine.

Verdicts
--------

::

    SIGNOFF OPEN mud_lane (not signed off): 27 passed; open: mutants; not applicable: lock, frozen, rebuilt, levels, faults, record
    SIGNOFF OPEN mud_top (not signed off): 28 passed; open: levels; not applicable: lock, frozen, rebuilt, faults, record
    SIGNOFF PASS mud_lane_wide: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
    SIGNOFF PASS mud_top_wide: 29 passed; not applicable: lock, frozen, rebuilt, faults, record
    SIGNOFF PASS mud_top_wide_eco: 30 passed; not applicable: lock, rebuilt, faults, record

The ECO'd top is signed off by this run, with its level check reading the wide lane's PASS of
the same run. The lock check had nothing to compare in the clean clone, which has no locked
copy beside it. ``signoff lock`` in the working checkout, and the lock check of CI, pass. The
record check wrote the ECO's figures to ``runs/signoff.csv`` as new rows.

The other four levels are as release 1.2 left them. Their routed DEFs have release 1.2's MD5
sums (1-bin lane ``e5dc57b6...``, 1-bin top ``7d25b938...``, wide lane ``4f56c163...``,
wide top ``45946168...``), ``--record`` left their rows of ``runs/signoff.csv`` unchanged,
and their verdicts are those of 1.2.

The ECO
-------

The ECO stage computed the same patch and made the same layout as on the working checkout
(``runs/eco_lane_enable.rst``)::

    patch: 106 sinks change function
    patch: 199 new cells, 8 new flops, 171 pins reconnected, 1384 proofs
    removed 187 cells left without a load
    placed 207 new cells, at most 18.6 um from their targets
    new flops clocked from eco_clock_leaf, a sibling of clkbuf_leaf_259_clk on clknet_10_41__f_clk (now 7 sinks), 26.0 um from it
    routed: setup -2.437 ns, hold 0.100 ns, 218 slew, capacitance or fanout violations
    repaired: setup 0.370 ns, hold 0.100 ns, 0 slew, capacitance or fanout violations

Sign-off's frozen check kept ports, pins, pin order, outline, placement and clock tree, with
the 187 removed cells, the 8 new flops and their leaf buffer as listed exceptions::

    goals cells_moved pass 0 (at most 0)
    goals cells_added pass 244 (at most 276)
    goals nets_rerouted pass 680 (at most 1024)

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Wide top, release 1.2
     - ECO'd top, release 1.3
   * - cells added, removed, moved
     - 
     - 244, 187, 0
   * - nets rerouted
     - 
     - 680
   * - setup, slow corner (sign-off)
     - +1.602 ns
     - +0.452 ns
   * - hold, fast corner (sign-off)
     - +0.102 ns
     - +0.096 ns
   * - router violations
     - 0
     - 0
   * - flat timing: func setup, func hold, shift setup
     - +1.048, +0.090, +5.576 ns
     - +0.370, +0.081, +5.576 ns
   * - skew at the lane boundaries
     - 0.099 ns
     - 0.100 ns
   * - top scan chains 16 to 22
     - 639 to 640, and 71
     - chain 17 647, the others unchanged
   * - power on the workload, typical corner
     - 108.48 mW
     - 108.56 mW
   * - static IR drop of the top, VDD and VSS
     - 0.083% and 0.076%
     - 0.083% and 0.076%

Flat timing reads the ECO'd top with the wide lanes; its worst functional setup path is the
one into ``enabled`` that sign-off also reports. The benches catch 28 of the ECO's 30
mutants and 18 of 20 in the control draw. The survivors are those of release 1.2's wide top
(4, 9, 104 and 108). Survivor 9 (``u_dispatch.oldest[3]`` stuck at 1) lies in the patched
dispatcher. A formal run of the patched dispatcher against its mutant, under the same
assumption as in release 1.2 (a lane is busy only after a window was sent to it), found every
output equal (SymbiYosys, abc pdr, outside the repository's checks). That run is replaced in
release 1.4 by ``tests/mutants/dispatch_oldest3_eco``, whose assumption the lane's testbench
now asserts (``runs/mutant_proofs.rst``).

The testbench's lane_enable run measured the sustained workload with one lane disabled at
71,510 cycles, a figure and not a target (``bench_three_lane_workload_cycles``).

The project's own checks passed on the ECO'd top (8 of 8): the floorplan and scan targets,
scan shift and capture of all 23 chains, flat timing, the four-state reset simulation with
the patched test (``LANE_ENABLE`` reads 0xF after ``rst_n`` and keeps its value through
``reg_rst_n``), equivalence of the final netlist with the patched RTL, the flow and SRAM-read
checks and the committed frozen exceptions.

Hand-off
--------

Every read-back passed for each grade and for the ECO, 24 of 24 each, and the ECO's views are
in ``build/wide/mud_top_eco/handoff/``. ``make handoff-bad`` refused the doctored abstract,
GDS and via cell. The ECO'd top's drc lists the same 8 Metal2 markers inside the lanes as the
wide top's, which it does not count, and the window DRC found none of them in the merged
GDS::

    mud_top kit's DRC round the markers: 0 markers inside the windows: PASS
    mud_top kit's DRC round the markers: 8 markers inside the windows: FAIL

Extra rules and strict antenna deck on the ECO'd top
----------------------------------------------------

``make GRADE=wide ECO=lane_enable top-full-drc`` ran the ECO'd top's drc with the kit's extra
rules on the release layout and passed in 17 minutes::

    PASS  drc          3 of 3 items passed, 1014 s

The strict copy of the kit's antenna deck, in which a diode counts only where it is joined,
found no violation in the ECO'd top's merged GDS in 17 minutes (``make GRADE=wide
ECO=lane_enable top-strict-antenna``)::

    mud_top strict antenna deck: 0 markers: PASS

CI trial
--------

``.ci/run`` with an empty environment on a clean clone of dcd83f6 passed 37 checks and failed
none in 26.7 minutes on 15 cores. The ECO's nine checks ran inside the wide grade's part, which
took 26.7 minutes against 21 before, most of the difference in the ECO's bench (202 s) and the
new run on the frozen RTL (257 s, which fails there as it must).

Not checked
-----------

Metal density was not checked, because the GDS carries no fill. The patch computation proves
only the register inputs of the dispatcher and the register file that it keeps; the
equivalence checks of the final netlist prove the whole. A second mutant draw of the ECO,
with seed 2, run on the working checkout outside sign-off, left mutant 11 (an address bit of the ``LOOP`` write decode stuck)
with no input found that exposes it, and caught 21 of 30 overall, with the other survivors in
frozen modules; the sign-off draw is the default one. Release 1.4 catches mutant 11 with a
read-back of every setting before the testbench changes it, and records the seed-2 and
seed-3 draws in ``runs/release_1_4.rst``.

Chickadee-MUD releases
======================

Chickadee-MUD is built in two grades from the same sources. The 1-bin grade runs each lane
at 1 bin per cycle. The wide grade runs it at the planned 2 bins per cycle, so a window
takes about half the cycles, in lanes of 928.32 x 1,323 um instead of 878.4 x 1,209.6 um.
Revision 2 of the wide grade's top adds the register ``LANE_ENABLE`` by an ECO on the
wide grade's signed-off top, and it is the design that the SoC integrates. The 150 MHz
grade builds revision 2's function from its RTL with ``clk`` at 6.666 ns. The targets and
figures of revision 2 and of the 150 MHz grade stand on the repository's front page (the
README).

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 20 20

   * -
     - 1-bin grade
     - Wide grade
     - Revision 2 of the wide top
     - 150 MHz grade
   * - make value
     - ``GRADE=1bin``, the default
     - ``GRADE=wide``
     - ``GRADE=wide ECO=lane_enable``
     - ``GRADE=fast``
   * - bins per cycle
     - 1
     - 2
     - 2
     - 2
   * - ``clk``
     - 7.692 ns
     - 7.692 ns
     - 7.692 ns
     - 6.666 ns
   * - build folder
     - ``build/``
     - ``build/wide/``
     - ``build/wide/mud_top_eco/``
     - ``build/fast/``
   * - hand-off views
     - ``build/handoff/``
     - ``build/wide/handoff/``
     - ``build/wide/mud_top_eco/handoff/``
     - ``build/fast/handoff/``
   * - sign-off configurations
     - ``signoff/mud_lane.toml``, ``signoff/mud_top.toml``
     - ``signoff/mud_lane_wide.toml``, ``signoff/mud_top_wide.toml``
     - ``signoff/mud_top_wide_eco.toml``, with the wide lane's
     - ``signoff/mud_lane_fast.toml``, ``signoff/mud_top_fast.toml``
   * - state
     - not signed off
     - signed off
     - signed off
     - signed off at the release bars

The package ``rtl/mud_pkg_wide.sv`` sets ``BINS_PER_CYCLE`` to 2 for the wide grade. Every
other source, constraint and script is shared, and each grade has its own design files,
sign-off configurations and locked limits.

.. image:: ../runs/mud_top_routed.png
   :width: 300
   :alt: Routed top level of the 1-bin grade: four lanes, the spine and the waist band

.. image:: ../runs/mud_top_wide_routed.png
   :width: 316
   :alt: Routed top level of the wide grade

The 1-bin grade's top (first) and the wide grade's top before revision 2 (second), routed.

Building and judging a release
------------------------------

A release is the layout of one commit, built and judged from a clean clone of it by ``make
signoff SIGNOFF_ARGS=--record``. That target rebuilds both grades from clean build folders
to GDS, runs the whole sign-off on each level and then the project's own checks, and goes
on from the wide grade's rebuilt top to the lane-enable ECO. The wide grade's levels are
judged at the sign-off command's release bars (``--release``), where a release run compares
its figures with ``runs/signoff.csv`` instead of writing them, and only the top testbench
counts for coverage and mutants. Where such a run fails only on a miss that
``signoff/pending`` lists as a ``release:`` row, the level's run without the release bars
stands. The 1-bin grade's levels are judged without the release bars, and ``--record``
writes their figures to ``runs/signoff.csv``. ``make handoff``, ``make handoff-bad``, ``make pictures`` and ``make
top-window-drc`` follow on the same build. The kit's extra DRC rules and the strict antenna
deck then run with nothing else on the machine.

You need the installed tools that the tools folder's README lists (the synthesis, layout,
simulation and equivalence tools, OpenROAD and its flow scripts), the IHP SG13G2 kit in
``$PDK_ROOT``, Yosys, Verilator, KLayout, Python 3 with numpy, pytest and docutils, and the
sign-off command ``signoff``, which judges every level. Everything that names a particular
tool stays in ``tools/``. Every target builds the 1-bin grade unless you add ``GRADE=wide``,
which builds the wide grade into ``build/wide/`` (for example ``make GRADE=wide route``).
``build/`` holds every result and is never committed.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Command
     - What it does
   * - ``make test``
     - The checks that CI runs. For the 1-bin grade: documents, model, lane unit test,
       testbench, coverage and mutants through the sign-off command, both levels through
       routing, early sign-off, floorplan, flow, SRAM-read and scan checks with their
       failing demonstrations, equivalence, four-state reset simulation, flat timing, the
       hand-off and the lane's strict antenna deck. For the wide grade, beside them: lane
       unit test, testbench, coverage and mutants, both levels through routing, early
       sign-off, floorplan, flow and SRAM-read checks, equivalence and the hand-off with flat
       timing. Then the lane-enable ECO: its stage to GDS, its bench (and the new run on the
       frozen RTL, where it must fail), the committed frozen exceptions, floorplan, flow,
       SRAM-read and equivalence checks, and the patch check on a port's buffer. It takes about
       36 minutes on 15 cores.
   * - ``make place``, ``make route``
     - both levels through placement, or through routing to GDS
   * - ``make signoff``
     - Rebuilds both grades from clean build folders to GDS, runs the whole sign-off on
       each level and then the project's own checks, among them the wide grade's scan and
       four-state reset simulations, which the wide grade's part of CI leaves out. It then
       rebuilds the lane-enable ECO from the wide top and signs it off with its own checks
       (``make eco-signoff``). ``SIGNOFF_ARGS=--record`` writes the figures to
       ``runs/signoff.csv``. The release run of 1.7 took 149.5 minutes on 15 cores. ``make grade-signoff`` does one
       grade.
   * - ``make GRADE=wide ECO=lane_enable TARGET``
     - Any top target on revision 2 of the wide top, which the ECO builds in
       ``build/wide/mud_top_eco/`` from the wide top's routed database and the patches in
       ``eco/lane_enable/`` (``make eco-final`` builds it to GDS). ``rtl/`` and ``tb/`` stay
       those of the frozen design.
   * - ``make top-full-drc``
     - the top's drc with the kit's extra rules, outside the release sign-off, about 18
       minutes
   * - ``make lane-strict-antenna``, ``make top-strict-antenna``
     - a strict copy of the kit's antenna deck on each level's GDS (5 and 15 minutes),
       and ``make strict-antenna-bad`` shows it failing
   * - ``make top-window-drc``
     - After ``make signoff``, the kit's main deck on the merged GDS round each marker that
       sign-off lists inside the lanes, and on sign-off's own copy, which must fail.
   * - ``make handoff``
     - The hand-off views of the three grades in ``build/handoff/``, ``build/wide/handoff/``
       and ``build/fast/handoff/``, and of revision 2 of the wide top in
       ``build/wide/mud_top_eco/handoff/``, each read back. ``make grade-handoff`` does one grade.
   * - ``make pictures``
     - the unit pictures in ``runs/`` from the routed layouts, and with ``GRADE=wide
       ECO=lane_enable`` also the picture of the ECO's changes
   * - ``make mutant-proofs``
     - formal runs of the mutant survivors, outside CI
   * - ``make cases``
     - regenerates ``tests/cases/`` from the reference model

Hand-off views
~~~~~~~~~~~~~~

``make handoff`` builds, for each grade and for revision 2, for the lane and for the top:
the LEF abstract (the top's outline is the L), the GDS (the top's with the lanes merged),
the netlist, Liberty for the functional and shift modes at the slow, typical and fast
corners, SPEF at sign-off's three RC corners, each mode's SDC and the same constraints
resolved to plain numbers. It also writes the pin map with every pin's side, position,
layer, clock and budget, the per-lane budgets against flat timing, and a copy of the flat
timing report. Each view is read back: the LEF and Liberty by the layout tool, the Liberty
by the timing tool against flat timing, the GDS against the LEF, and the top's merged GDS,
cell by cell and shape by shape, against the lane's and the SRAMs' own GDS and the top's
stream. A view that does not read back fails the target. The integration notes, section
Hand-off views, list the files.

The 1-bin grade
---------------

The 1-bin grade runs each lane at 1 bin per cycle. Its lane's layout is that of release
1.1, because every release run since then has rebuilt a routed DEF with the same MD5 sum. Its
top was laid out again from its RTL in the release run of 1.6, ``make signoff
SIGNOFF_ARGS=--record`` at commit e5b2c05 from empty build folders, and the release run of
1.7, on a clean clone of 1bdeb47, rebuilt it with the same DEF. The lane's figures come
from the release run of 1.2 on a clean clone of commit 105a07d, and the release runs of 1.1
(c17ed8e), 1.6 and 1.7 gave the same. The top's figures, the testbench figures and flat
timing come from the release run of 1.7, which gave those of 1.6. All are at the slow corner (1.08 V, 125 C) with 5% OCV and
the specification's uncertainty, unless the row says otherwise.

.. list-table::
   :header-rows: 1
   :widths: 17 25 38 20

   * - Target
     - Specification
     - 1-bin grade
     - Run
   * - Main clock, setup
     - 130 MHz (7.692 ns), 0.23 ns uncertainty, slow corner
     - lane +0.793 ns, top +1.263 ns, TNS 0 at both
     - sign-off
   * - Main clock, hold
     - 0.05 ns uncertainty, fast corner
     - lane +0.082 ns, top +0.102 ns
     - sign-off
   * - Flat timing across both levels
     - both modes, extracted parasitics
     - functional setup +0.713 ns (slow) and hold +0.077 ns (fast), TNS 0, shift setup
       +6.083 ns, skew at the lane boundaries at most 0.148 ns, ``rst_n`` into each lane
       at least +5.639 ns
     - ``make flat-timing``
   * - Register port clock
     - 50 MHz, asynchronous, 0.6 ns setup uncertainty
     - timed in the top's sign-off, no miss
     - sign-off
   * - Scan shift
     - 25 MHz
     - shift setup lane +13.841 ns, top +6.074 ns, and all 23 chains shift and capture in
       simulation, 665 cycles a pattern
     - sign-off, ``make top-scan``
   * - Window input and ``win_ready``
     - 3.1 ns input and output delay
     - in the SDC, met
     - sign-off
   * - Result output
     - 3.8 ns output delay
     - in the SDC, met
     - sign-off
   * - Register port
     - 9 ns input and output delay on ``reg_clk``
     - in the SDC, met
     - sign-off
   * - Peak-match round trip
     - at most 10 cycles, uncontended
     - 8 cycles
     - testbench, workload run
   * - 1,024-point window, four users
     - 8,192 cycles at 2 bins per cycle (16,384 bin-cycles)
     - 13,554 cycles at 1 bin per cycle
     - testbench, workload run
   * - 128-point window, four users
     - 1,024 cycles at 2 bins per cycle (2,048 bin-cycles)
     - 1,493 cycles at 1 bin per cycle
     - testbench, workload run
   * - Bins per cycle
     - planned 2, accepted 1 to 2
     - 1
     - testbench
   * - Lane utilization
     - 62% at RTL freeze (cells over the core less the SRAMs)
     - 61.8% placed, 64.7% routed (sign-off's cell area)
     - ``make lane-report``, sign-off
   * - Channels between lanes
     - at most 40 um
     - 18.72 um
     - ``make top-check``
   * - Outline
     - within the 7 mm2 slot
     - L of 5.98 mm2 in a 2,943.36 x 2,714.04 um box
     - ``make top-check``, sign-off's goals
   * - Static IR drop
     - 3% per rail over both levels
     - VDD: lane 0.062% + top 0.087% = 0.149%. VSS: 0.061% + 0.080% = 0.141%.
     - sign-off's ir check
   * - SRAM reads
     - registered at once
     - every used SRAM output drives one register's data pin, beside the SRAM, within
       64 fF (192 lane outputs at most 33.5 fF, 88 read top outputs at most 7.5 fF)
     - ``make lane-sram-check top-sram-check``
   * - Cells
     - at most 48,000 a level
     - lane 22,339, top 22,257 at synthesis
     - sign-off
   * - Power on the workload
     - reported
     - lane 18.54 mW, bank 93.53 mW with four lanes
     - sign-off's power check

The top's IR drop counts each lane at the power of that grade's own lane run.

Status of the 1-bin grade
~~~~~~~~~~~~~~~~~~~~~~~~~

The 1-bin grade is not signed off. The release run of 1.7 gave these verdicts:

* ``mud_lane``: SIGNOFF OPEN (27 passed, the lock check not applicable in the clean clone).
  Every check passes but mutants: the benches catch
  25 of 30 against 26 needed. The command's proof replaced six other mutants of the draw
  (five proved equivalent, one set aside) and leaves the five survivors undecided. Formal
  runs prove that none of them changes a lane output (registers without reset that are
  loaded before use, a clip that the quotient never reaches, a write select that never
  meets a read), so the row in ``signoff/pending`` begins with ``tool:``. The run record
  Formal runs of mutant survivors gives the proofs. Run again in every release run since
  1.0.2, mutants gave the same 25 of 30. The lane testbench's case ``lane_tags`` catches
  control mutant 94 but none of those five.
* ``mud_top``: SIGNOFF OPEN (28 passed). Every check passes but levels, which waits on the
  lane's verdict.

The project's own checks pass in the same run: floorplan, scan shift and capture of all 23
chains, flat timing, four-state reset, equivalence, flow gates and SRAM reads.

Global route of the top ends at the flow's fixed seed with 2 tracks over on 2 edges, both
with free tracks, in the matcher below the user-state SRAMs. Placement seeds 2 and 3 were
run once each on the top's layout of release 1.1 and ended without overflow and with 2
tracks over, with free tracks, inside the matcher. They have not been run on the top of
release 1.6. The lane's global route overflows only its reserve, by 1,563 tracks on 679
edges, all with free tracks. Detailed routing ends without a violation at both levels.

The kit's extra DRC rules are left out of the top's drc in the release sign-off, as for a
block of over 10,000 cells. ``make top-full-drc`` ran them with nothing else on the machine
and passed on the top's layout of release 1.1. It has not been run on the top of release
1.6. A strict copy of the kit's antenna deck finds no violation in the lane's GDS. On the top
it ran on the layout of release 1.1, with no violation, and has not been run on the top of
release 1.6. Metal density was not checked, because the GDS carries no fill, and the SoC
fills the block (integration notes, section Fill and DRC).

Sign-off's drc of the top lists 24 Metal2 slivers of 5 nm inside the lanes, which it does
not count. They lie in sign-off's own copy of the GDS, which keeps some of the lanes' wires
by their edges but not their via cells. The delivered GDS has the vias, and the kit's deck
on windows of it round each marker finds none (``make top-window-drc``). The row in
``signoff/pending`` begins with ``tool:``.

Every open item stands in ``signoff/pending`` with its figure and cause, and the run record
Closure of both levels follows the work on each. RTL freeze and the changes after it are in
the plan.

The wide grade before revision 2
--------------------------------

The wide grade is built with ``make GRADE=wide`` into ``build/wide/`` and judged by its own
sign-off configurations, ``signoff/mud_lane_wide.toml`` and ``signoff/mud_top_wide.toml``,
from which every figure below comes. Revision 2 changes only its top, and every lane of
revision 2 is this grade's lane. The lane's layout is that of release 1.2, and every release
run since then has rebuilt its routed DEF with the same MD5 sum. Its figures come from the
release run of 1.2 at commit 105a07d, and the release runs of 1.6 and 1.7 gave the same. The
top was laid out again from its RTL in the release run of 1.6, and the release run of 1.7
rebuilt it with the same DEF and gave the top's figures, the testbench figures and flat
timing of 1.6. The conditions are the same as the 1-bin grade's.

.. list-table::
   :header-rows: 1
   :widths: 17 25 38 20

   * - Target
     - Specification
     - Wide grade, 2 bins per cycle
     - Run
   * - Main clock, setup
     - 130 MHz (7.692 ns), 0.23 ns uncertainty, slow corner
     - lane +0.857 ns, top +0.909 ns, TNS 0 at both
     - sign-off
   * - Main clock, hold
     - 0.05 ns uncertainty, fast corner
     - lane +0.105 ns, top +0.085 ns
     - sign-off
   * - Flat timing across both levels
     - both modes, extracted parasitics
     - functional setup +0.852 ns and hold +0.077 ns, TNS 0, shift setup +6.002 ns, skew
       at most 0.173 ns, ``rst_n`` at least +5.538 ns
     - ``make GRADE=wide flat-timing``
   * - Register port clock
     - 50 MHz, asynchronous, 0.6 ns setup uncertainty
     - timed in the top's sign-off, no miss
     - sign-off
   * - Scan shift
     - 25 MHz
     - shift setup lane +12.014 ns, top +6.012 ns, and all 23 chains shift and capture,
       740 cycles a pattern
     - sign-off, ``make GRADE=wide top-scan``
   * - Window input and ``win_ready``
     - 3.1 ns input and output delay
     - met
     - sign-off
   * - Result output
     - 3.8 ns output delay
     - met
     - sign-off
   * - Register port
     - 9 ns input and output delay on ``reg_clk``
     - met
     - sign-off
   * - Peak-match round trip
     - at most 10 cycles, uncontended
     - 8 cycles
     - testbench, workload run
   * - 1,024-point window, four users
     - 8,192 cycles at 2 bins per cycle (16,384 bin-cycles)
     - 6,876 cycles
     - testbench, workload run
   * - 128-point window, four users
     - 1,024 cycles at 2 bins per cycle (2,048 bin-cycles)
     - 837 cycles
     - testbench, workload run
   * - Bins per cycle
     - planned 2, accepted 1 to 2
     - 2
     - testbench
   * - Lane utilization
     - 62% at RTL freeze (cells over the core less the SRAMs)
     - 62.7% placed, 64.9% routed (sign-off's cell area)
     - ``make GRADE=wide lane-report``, sign-off
   * - Channels between lanes
     - at most 40 um
     - 19.2 um
     - ``make GRADE=wide top-check``
   * - Outline
     - within the 7 mm2 slot, and the wide grade's box at most 9,333,333 um2
     - L of 6.813 mm2 in a 3,094.56 x 2,940.84 um box (9,100,606 um2)
     - ``make GRADE=wide top-check``, sign-off's goals
   * - Static IR drop
     - 3% per rail over both levels
     - VDD: lane 0.0853% + top 0.0858% = 0.1711%. VSS: 0.0783% + 0.0784% = 0.1568%.
     - sign-off's ir check
   * - SRAM reads
     - registered at once
     - as in the 1-bin grade (192 lane outputs at most 46.3 fF, 88 top outputs at most
       7.6 fF)
     - ``make GRADE=wide lane-sram-check top-sram-check``
   * - Cells
     - at most 48,000 a level
     - lane 30,826, top 22,359 at synthesis
     - sign-off
   * - Power on the workload
     - reported
     - lane 22.12 mW, bank 108.30 mW
     - sign-off's power check

Status of the wide grade
~~~~~~~~~~~~~~~~~~~~~~~~

Both levels of the wide grade are signed off. The release run of 1.7 judged them at the
sign-off command's release bars and gave these verdicts:

* ``mud_lane_wide``: SIGNOFF PASS (28 passed, the lock check not applicable in the clean
  clone) without the release bars. The benches catch 26
  of 30 mutants (18 of 20 in the control draw). At the release bars the top testbench alone
  catches 25 of 30 against 26 needed, and that run fails on mutants alone. None of the five
  survivors can be reached from the top's ports, so the row of ``signoff/pending`` that
  begins with ``release:`` lets the run without the bars stand. The survivors, and the
  evidence that none of them changes a lane output, are in the run records Wide grade and
  Formal runs of mutant survivors.
* ``mud_top_wide``: SIGNOFF PASS (30 passed) at the release bars, its level check reading the
  wide lane's PASS. The benches catch 29 of 30 mutants (18 of 20 in the control draw).

The project's own checks pass at this grade too. Global route of the top ends without
overflow at the fixed seed. Placement seeds 2 and 3 were run once each on the top's
layout of release 1.2 and ended without overflow and with 1 track over, with free tracks,
inside the matcher. They have not been run on the top of release 1.6. The lane's global
route overflows only its reserve, by 759 tracks on 518 edges, all with free tracks.
Detailed routing ends without a violation at both levels.

``make GRADE=wide top-full-drc`` passed with the kit's extra rules on the top's layout of
release 1.2 and has not been run on the top of release 1.6. The strict antenna deck finds no
violation in the lane's GDS. On the top it ran on the layout of release 1.2, with no
violation, and has not been run on the top of release 1.6. The top's drc lists 8 Metal2
markers inside the lanes, of the same kind as the 1-bin top's 24 and also uncounted, and
``make GRADE=wide top-window-drc`` finds none of them in the merged GDS.

The 150 MHz grade
-----------------

The 150 MHz grade is built with ``make GRADE=fast`` into ``build/fast/``. It reads
``rtl/mud_pkg_fast.sv``, which differs from the 1-bin grade's package only in
``BINS_PER_CYCLE``, the lane's RTL as it is, the top's RTL with revision 2's patch applied,
and its own constraints in ``constraints/fast/``. Its layout scripts and settings are the wide
grade's, and its lane is sized by the same floorplan script from its own netlist, which
gives 928.32 x 1,330.56 um. The plan's section 150 MHz grade derives its budgets, and the
run record 150 MHz grade records its trial, full pass and sign-off.

Its lane is judged by the lane's own testbench, which drives the lane's ports and catches 26
of 30 mutants and 18 of 20 in the control draw. The top testbench cannot reach the lane's bar,
because the lane's remaining survivors are proved invisible from the top, and it runs in the
top's sign-off with the lanes' RTL inside. Each lane's power is therefore that of the lane
testbench's sustained workload, in which the lane is busy throughout (37.79 mW), and the top
counts every lane at that figure, so its 173.8 mW for the bank is an upper bound for the top
testbench's workload.

Release history
---------------

Each release is the layout of one commit, built and judged by its release run. The run
records and the table of runs are kept in ``runs/``.

.. list-table::
   :header-rows: 1
   :widths: 10 12 40 38

   * - Release
     - Commit
     - Change
     - Verdicts
   * - 1.7
     - 1bdeb47
     - revision 2's patch kept off the port net of ``win_ready``, its hand-off views read
       back again; one ``make signoff`` on a clean clone
     - as in 1.6
   * - 1.6
     - e5b2c05, f96ba22
     - the register port's repair, every top laid out again, revision 2 by its ECO on the new
       wide top
     - ``mud_top_wide_eco``, ``mud_top_wide``, ``mud_lane_fast`` and ``mud_top_fast`` PASS at
       the release bars, ``mud_lane_wide`` PASS without them, ``mud_lane`` and ``mud_top``
       OPEN
   * - 1.5
     - 2edc910
     - the 150 MHz grade
     - ``mud_lane_fast`` and ``mud_top_fast`` PASS at the release bars, the others as in 1.4
   * - 1.4
     - d003048, 8f74e31
     - the wide grade at the release bars, new testbench checks, formal runs of mutant
       survivors
     - ``mud_top_wide_eco`` and ``mud_top_wide`` PASS at the release bars, ``mud_lane_wide``
       PASS without them (25 of 30 mutants at the bars), ``mud_lane`` and ``mud_top`` OPEN
   * - 1.3
     - bf97d93
     - revision 2 of the wide top, by the lane-enable ECO
     - ``mud_top_wide_eco``, ``mud_lane_wide`` and ``mud_top_wide`` PASS, ``mud_lane`` and
       ``mud_top`` OPEN
   * - 1.2
     - 105a07d
     - the wide grade
     - ``mud_lane_wide`` and ``mud_top_wide`` PASS, ``mud_lane`` and ``mud_top`` OPEN
   * - 1.1
     - c17ed8e
     - the top's floorplan and outline
     - ``mud_lane`` and ``mud_top`` OPEN
   * - 1.0.2
     - 6d0674b
     - the top's GDS merge
     - ``mud_lane`` and ``mud_top`` OPEN
   * - 1.0.1
     - e1f1b87
     - every shape inside the outline
     - ``mud_lane`` and ``mud_top`` OPEN
   * - 1.0
     - 3c95129
     - first release
     - ``mud_lane`` and ``mud_top`` OPEN

Release 1.7
~~~~~~~~~~~

Release 1.7 mends revision 2's hand-off timing views. The ECO's netlist patch had joined
the new lane choice to ``win_ready``'s port net behind the port buffer, so the path from
``win_valid`` into ``u_dispatch.enabled`` slowed with the load on ``win_ready``, and the
slow-corner timing view, which takes that port at its largest load, gave ``win_valid``
0.064 ns less setup slack than flat timing. The patch now reads the register ahead of the
port buffer (design review row 74), and ``make eco-patch-port`` checks it. Revision 2 was
made again by its ECO on the unchanged wide top: setup +0.342 ns, hold +0.087 ns, 248 cells
added, 178 removed, none moved, 642 nets rerouted. No RTL, constraint or other layout
changed.

``make signoff SIGNOFF_ARGS=--record`` ran once on a clean clone of 1bdeb47, the final tree,
from an empty build folder, and passed in 149.5 minutes on 15 cores. It rebuilt all seven
routed DEFs, six with the MD5 sums of release 1.6 and revision 2's with that of its recorded
ECO run. Every level keeps the verdict of release 1.6, and the project's own checks pass
for every grade and revision 2. ``make handoff`` on the same clone read back 24 of 24 views
for every grade and for revision 2. ``.ci/run`` with an empty environment on a clean clone
of 43d4d62 passed 40 of 40 checks in 35.9 minutes and rebuilt the same seven DEFs.

Records: run record Release 1.7.

Release 1.6
~~~~~~~~~~~

Release 1.6 repairs the register port in every grade: the port no longer acknowledges a
transfer whose request fell before its completion, so a request held after its
acknowledgement through a reset of one domain can no longer make the master's next write go
missing (interface specification, section Resets). The RTL change is one flop and its logic
in ``mud_reg_port``, which every grade's top holds, so every top was laid out again from its
RTL and revision 2 was made again by its ECO on the new wide top. The lanes did not change,
and their routed DEFs keep the MD5 sums of release 1.5. The new wide top showed three faults
of the ECO's scripts (the scan stitching stopped at a delay cell, the netlist patch took a
port's buffer from its port, and timing repair left no margin for routing), which were
mended before the ECO was signed off.

``make signoff SIGNOFF_ARGS=--record`` ran at commit e5b2c05 from empty build folders in the
working tree, not in a clean clone, and ``make GRADE=wide eco-signoff`` at f96ba22. The
release-bar tops' figures, which the new layouts moved, were recorded by ``--record`` runs
of the checks that give them before their release runs. Every level keeps the verdict of
release 1.5, and the project's own checks pass for every grade and revision 2. The hand-off
views read back 24 of 24 for every grade, and 22 of 24 for revision 2, whose timing view
gives ``win_valid`` 0.064 ns less setup slack than flat timing at the slow corner, beyond the
read-back's tolerance of 0.030 ns. Release 1.7 found the cause and mended it.

Records: run record Release 1.6.

Release 1.5
~~~~~~~~~~~

Release 1.5 is the layout of commit 2edc910, built and judged by ``make signoff
SIGNOFF_ARGS=--record`` on a clean clone of it in 139 minutes on 15 cores, a CI trial beside
it for part of the time. It adds the 150 MHz grade, whose lane and top give SIGNOFF PASS at
the release bars, the lane judged by its own testbench. It changes no RTL file of the
released grades, and their five routed DEFs keep the MD5 sums of release 1.4, with the same
verdicts and recorded figures. The 150 MHz grade's DEFs equal those of its full pass, and its
record check found every figure equal to the rows recorded at 795ff61. ``make handoff`` read
back 24 of 24 views for every grade and revision 2.

Records: run records Release 1.5 and 150 MHz grade.

Release 1.4
~~~~~~~~~~~

Release 1.4 changes no RTL, constraint or layout script, and its five routed DEFs equal
release 1.3's by MD5. It judges the wide lane, the wide top and revision 2 at the sign-off
command's release bars. The top testbench gained checks, written from the interface
specification, for every mutant survivor that an input at the ports was shown to expose:
the stop rule at its boundary in every lane, all 64 users tracked, settings read back before
they change, the lane choice, the round robin, cancellation around a matched user's center
and a reset in test mode. With them the wide top's draws with seeds 2 and 3 went from 20 and
21 of 30 to 28 and 27, and the default draws of the wide top and revision 2 from 28 to 29.
Survivors that no input exposes have formal runs in ``tests/mutants/``, which prove 50 of
the 53 survivors of the default draws and of the draws with seeds 2 and 3 equivalent at
the outputs that the top can see. The other 3 change ``win_ready`` after a reset within the
specification.

Revision 2 and the wide top pass at the release bars. The wide lane misses them by one
mutant (25 of 30 with the top testbench alone), since none of its five survivors can be
reached from the top's ports (all five are proved equivalent), and its run without the
bars stands (26 of 30 with the lane's
own testbench). The first run stopped at the wide lane, because the sign-off command refuses
``--record`` with ``--release``. Commit 8f74e31 fixed the target, and the wide grade's
sign-off ran again on the layouts that the first run had built. The run record is Release
1.4, and the formal runs are in the record Formal runs of mutant survivors.

Release 1.3
~~~~~~~~~~~

Release 1.3 is the layout of commit bf97d93, built and judged by ``make signoff
SIGNOFF_ARGS=--record`` on a clean clone of it, which rebuilt both grades side by side and
then the ECO from the frozen top that it had just rebuilt, in 71 minutes on 15 cores. It
revises the wide grade's top by an ECO on its signed-off layout of 1.2, and leaves every
other level exactly as 1.2 built it (equal MD5 sums, unchanged rows of
``runs/signoff.csv``, the same verdicts). Against release 1.2:

* Revision 2 of the wide top has the register ``LANE_ENABLE`` (0x0018), with which software
  takes a lane out of dispatch, and reads 0x4D554402 at the identification register
  (interface specification, section Lane enable). The plan's section Lane-enable ECO was
  reviewed independently before the work (rows 57 to 65 of the design review).
* The RTL, testbench and four-state reset changes are patches in ``eco/lane_enable/`` that
  make applies to a copy, so the frozen sources and the database that they build stay as
  they were.
* The ECO (``flow/eco/``) computes the patch from the frozen routed netlist and the patched
  RTL's synthesis, places the 207 new cells with every frozen cell fixed, gives the new
  flops a clock leaf of their own and a place in scan chain 17, and routes only the nets
  that changed. Sign-off's frozen check holds ports, pins, pin order, outline, placement
  and clock tree.
* ``make signoff``, ``make handoff``, ``make pictures`` and CI cover the ECO. CI runs its
  stage, bench, floorplan, flow, SRAM-read and equivalence checks, and the ECO's coverage,
  mutants, scan and four-state reset simulations run in ``make signoff``.
  ``rtl/mud_pkg_wide.sv`` is checked in CI to differ from ``rtl/mud_pkg.sv`` only in
  ``BINS_PER_CYCLE``.

Verdicts: ``mud_top_wide_eco`` SIGNOFF PASS (30 passed), its level check reading the wide
lane's PASS of the same run. The ECO moved no cell of the frozen layout, and the four other
routed DEFs equal release 1.2's. The benches catch 28 of the ECO's 30 mutants and 18 of 20
in the control draw. Survivor 9 lies in the patched dispatcher, and a formal run outside
the repository's checks found every output equal to the design's, under the assumption that
a lane is busy only after a window was sent to it. The project's own checks pass on it:
floorplan, scan, flat timing, four-state reset, equivalence with the patched RTL, flow and
SRAM reads. The other four levels give the verdicts of release 1.2. ``.ci/run`` on a clean
clone of dcd83f6 passed 37 checks in 26.7 minutes on 15 cores.

Records: run records Release 1.3 and Lane-enable ECO.

Release 1.2
~~~~~~~~~~~

Release 1.2 is the layout of commit 105a07d, built and judged by ``make signoff
SIGNOFF_ARGS=--record`` on a clean clone of it in 55 minutes on 15 cores. It adds the wide
grade, each lane at the planned 2 bins per cycle, and keeps the 1-bin grade exactly as
release 1.1: its RTL, testbench, routed DEFs (equal MD5 sums) and figures are unchanged.
Against release 1.1:

* ``rtl/mud_pkg_wide.sv`` sets ``BINS_PER_CYCLE`` to 2 for the wide grade, which has its own
  design files, sign-off configurations and locked limits, and builds into ``build/wide/``.
  Every other source, constraint and script is shared, and ``make`` takes the grade as
  ``GRADE=wide``.
* The wide lane is 928.32 x 1,323 um. Its bands are split by cell area, its side channels
  beside the window and spectrum A strips are 79.68 and 60.32 um wide and hold no cells,
  and its port registers are fixed beside the pins. With the 1-bin lane's floorplan
  stretched to the wide netlist, global route had failed (run record Wide grade).
* The wide top is built from that outline by the same scripts: an L of 6.813 mm2 in a box
  of 9.10 mm2, against the 9.33 mm2 that the wide grade allows.
* The wide grade's plan was reviewed independently before its layout (rows 47 to 56 of the
  design review).
* The lane testbench checks ``sts_tag`` in every cycle and has a new case, ``lane_tags``,
  which catches a mutant that both grades' draws had left.
* ``make signoff`` and ``make handoff`` cover both grades, and CI runs the wide grade's
  checks beside the 1-bin grade's.

Verdicts: ``mud_lane_wide`` SIGNOFF PASS (28 passed) and ``mud_top_wide`` SIGNOFF PASS (29
passed). ``mud_lane`` stays OPEN on mutants and ``mud_top`` on levels, for the same reasons
as 1.0. The project's own checks passed at both grades, 13 of 13 each, and every hand-off
read-back passed, 24 of 24 each. ``.ci/run`` on a clean clone of 785a5ae passed 35 checks
in 21 minutes on 15 cores.

Records: run records Release 1.2 and Wide grade.

Release 1.1
~~~~~~~~~~~

Release 1.1 is the layout of commit c17ed8e, built and judged by ``make signoff
SIGNOFF_ARGS=--record`` on a clean clone of it. It changes the top's floorplan and outline
only, and the RTL, the testbench and the lane are those of 1.0.2. Against release 1.0.2:

* The matcher and the tracker stand in the region beside lane 3, between the two user-state
  SRAMs upright at its top, and the result FIFO stands upright in a 268.8 um corridor. The
  spine and the band shrink from about 250 um to 144 and 150.84 um.
* The L shrinks from 6.38 to 5.98 mm2, in a box of 2,943.36 x 2,714.04 um (2,913.12 x
  2,921.94 before). The window pins move 108 um down with the notch, which still holds the
  upper-right quarter. The integration notes give the new outline, pins and lane places.
* Global route of the top ends without overflow at the fixed seed (1 track before), with
  6,493 repair, hold and scan buffers against 7,366.
* Top setup rose from +0.891 to +1.253 ns and shift setup from +4.374 to +5.711 ns, and the
  other figures moved little. The plan was reviewed independently before the layout (rows
  38 to 46 of the design review).

Verdicts: ``mud_lane`` SIGNOFF OPEN on mutants (27 passed) and ``mud_top`` SIGNOFF OPEN on
levels (28 passed), so it is not signed off, for the same reasons as 1.0. A repeat of the
release chain on a replaced machine, on a clean clone of 1ada393, gave the same DEFs,
figures and verdicts.

Records: run record Release 1.1, with the two release builds that failed on the way, and
run record Floorplan of release 1.1 for the trials that chose the floorplan.

Release 1.0.2
~~~~~~~~~~~~~

Release 1.0.2 is the layout of commit 6d0674b, built and judged by ``make signoff
SIGNOFF_ARGS=--record`` on a clean clone of it. Commit dc33761 mends the paths of two
KLayout checks that ran after it on the same build. It changes no RTL, no testbench and no
routed database. Against release 1.0.1:

* The top's GDS step fills each lane and SRAM from its own GDS once. The stock merge had
  given every shared cell its shapes two or three times and would have mixed two cells of
  one name. ``make handoff`` now reads the merged GDS back cell by cell against its
  sources.
* The 24 Metal2 slivers that sign-off's drc lists inside the lanes are shown to lie only in
  sign-off's own copy of the GDS, and the delivered GDS is checked round each of them.
* The kit's extra DRC rules passed on the release layout, and the strict antenna deck was
  run on both levels with no violation.

Verdicts: the same as 1.0.1, and every sign-off and hand-off figure is the same as 1.0.1's.
It is not signed off, for the same reasons as 1.0.

Record: run record Release 1.0.2.

Release 1.0.1
~~~~~~~~~~~~~

Release 1.0.1 is the layout of commit e1f1b87, built and judged by ``make signoff
SIGNOFF_ARGS=--record`` on a clean clone of it, with the same figures as 1.0.2. It changes
no RTL and no testbench. Against release 1.0:

* Every shape and label of the top's GDS lies inside its L (1,405 shapes and 64 labels lay
  outside in 1.0), since the core is inset from the outline, and the hand-off's read-back
  now fails on any shape outside a level's outline. The SoC needs no halo round the block.
* The routed-wire repair resizes the driver of any macro input that the extracted wires
  leave over its slew limit. The inset core had left one at 1.26 ns.
* The kit's extra DRC rules were run once on the top (``make top-full-drc``), on the first
  build of 1.0.1.
* The surviving lane mutants are stated by their evidence, which is reading the RTL.

Top setup rose from +0.468 to +0.891 ns and the other figures moved little. Verdicts:
``mud_lane`` SIGNOFF OPEN on mutants (27 passed) and ``mud_top`` SIGNOFF OPEN on levels (28
passed), so it is not signed off, for the same reasons as 1.0.

Record: run record Release 1.0.1, with the before-and-after table.

Release 1.0
~~~~~~~~~~~

Release 1.0 is the layout of commit 3c95129, built and judged by ``make signoff`` on a
clean clone of it, and stays buildable from that commit. It is not signed off: the lane's
sign-off is OPEN on its mutant score (25 of 30 caught, 26 needed), the top's is OPEN
because its level check waits on the lane, and global route of the top ends with one track
of overflow. The hand-off views are built from it by ``make handoff``, and the integration
notes of that commit tell you how to integrate it.

Record: run record Closure of both levels.

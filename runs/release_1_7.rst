Release 1.7
===========

Release 1.7 mends revision 2's hand-off timing views and gives the verdicts of one ``make
signoff`` of the final tree from a clean checkout. The RTL, the constraints and every layout
but revision 2's are those of release 1.6.

Revision 2's timing view
------------------------

In release 1.6, revision 2's slow-corner timing view gave ``win_valid`` 0.064 ns less setup
slack than flat timing in both modes (1.816 against 1.880 ns in ``func``), beyond the
read-back's tolerance of 0.030 ns, so ``make GRADE=wide ECO=lane_enable grade-handoff``
failed. The worst path from ``win_valid`` runs through the ECO's hold test into
``u_dispatch.enabled[3]``.

How the cause was found, each step a session of the layout tool on revision 2's routed
database of release 1.6 and its slow-corner parasitics, against a view written in the same
session:

* Without the port drivers, in the session that writes the view, the path has +1.781 ns and
  the view's arc, read in a wrapper with the same constraints, gives +1.710 ns: the view
  alone is 0.071 ns short, so the drivers are not the cause.
* The gap stayed at 0.067 ns with the derates, the clock uncertainty and the case analysis
  taken out, and with ideal clocks, and with every endpoint of ``win_valid`` but
  ``u_dispatch.enabled[3]`` disabled. It lies in the data path.
* ``win_first`` joins that path at the second gate of the hold test and its view matched
  within 0.005 ns, so the gap lies ahead of that gate: ``win_valid``'s port buffer and
  ``eco_cell_21``, a NAND whose other input is the net of the output port ``win_ready``,
  behind that port's buffer.
* The load on ``win_ready`` sets that net's slew, and through it the NAND's output slew and
  the next gate's delay. Flat timing of the path grew with ``set_load`` on ``win_ready``:
  the setup constraint of the rising input was 0.133 ns at 10 fF, 0.184 ns at 0.2 pF and
  0.227 ns at 0.5 pF. The view gives 0.201 ns, the value at about 0.3 pF, the largest load
  in the view's tables for ``win_ready``. A Liberty view cannot tie an input's check to an
  output's load, and the view takes the safe side.

The fault is the ECO's. Before the ECO, the block's logic read ``win_ready`` from the
register ``u_dispatch.win_ready`` ahead of the port buffer, as the layout flow leaves every
port. The netlist patch matched the new lane choice's ``win_ready`` input to a routed net of
the same function, and of the two, the register's net and the port's own, it took the port's,
which lay nearer. ``flow/eco/patch_netlist.py`` now leaves an output port's net behind its
own buffer to the port and reads the buffer's input (commit bb22b58); ``make
eco-patch-port`` checks this on a small case and failed on the patch before. The patch
changes one pin, ``eco_cell_21/B`` from ``win_ready`` to ``net1364``. After the ECO, flat
timing of the path no longer changes with the load on ``win_ready``. The fault is design
review row 74.

Revision 2 was made again by its ECO on the wide top of release 1.6, whose DEF is unchanged.
Its figures were recorded with ``signoff run signoff/mud_top_wide_eco.toml --only
size,placement,routing,power,ir,slack,constrained,exceptions,sdc,frozen --record`` at
9cc88a4, before the release run compared them.

How it was built
----------------

``make signoff SIGNOFF_ARGS=--record`` ran once on a clean clone of commit 1bdeb47, the final
tree of this release, with its build folder empty, and ended with exit 0 after 149.5
minutes on 15 cores (18:07 to 20:37 UTC). It rebuilt every lane and top of the three grades
to GDS, made revision 2 by its ECO, and ran every level's sign-off one at a time and the
project's own checks. ``make handoff`` then ran in the same clone and ended with exit 0
after 8.7 minutes. The commits after 1bdeb47 change only records and documents.

Verdicts
--------

::

    SIGNOFF OPEN mud_lane (not signed off): 27 passed; open: mutants; not applicable: lock, frozen, rebuilt, levels, faults, record
    SIGNOFF OPEN mud_top (not signed off): 28 passed; open: levels; not applicable: lock, frozen, rebuilt, faults, record
    SIGNOFF FAIL mud_lane_wide (not signed off): 28 passed; failed: mutants; not applicable: lock, frozen, rebuilt, levels, faults   (release bars)
    release-miss: every failed item of mud_lane_wide is a listed release miss; its run without the release bars stands
    SIGNOFF PASS mud_lane_wide: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
    SIGNOFF PASS mud_top_wide: 30 passed; not applicable: lock, frozen, rebuilt, faults   (release bars)
    SIGNOFF PASS mud_top_wide_eco: 31 passed; not applicable: lock, rebuilt, faults   (release bars)
    SIGNOFF PASS mud_lane_fast: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults   (release bars)
    SIGNOFF PASS mud_top_fast: 30 passed; not applicable: lock, frozen, rebuilt, faults   (release bars)

Every level keeps the verdict of release 1.6. The lock check reads the locked limits from
outside the repository and had nothing to compare in the clone, so it is not applicable in
every run, which makes each count one lower than in 1.6; ``signoff lock`` in the working
tree at the final commit passed (16 of 16 locked files unchanged, every pending row on the
locked list). The release-bar levels' record checks found every figure equal to
``runs/signoff.csv``, revision 2's to the rows recorded at 9cc88a4, and ``--record`` left
that file unchanged.

The mutant draws left the same survivors as in 1.6 at every level: 29 of 30 and 18 of 20 at
every top, 25 of 30 at the 1-bin lane (19 of 20 in the control draw), 26 of 30 at the wide
and 150 MHz lanes with the lane's own testbench and 25 of 30 at the wide lane at the release
bars. The sign-off command's own proof again left the survivors undecided, so the two
``tool:`` rows on mutants stand.

The project's own checks passed 13 of 13 for the 1-bin, wide and 150 MHz grades (floorplan
and scan check, scan shift and capture of every chain, flat timing, four-state reset,
equivalence of both levels, flow checks, SRAM reads and both sign-offs) and 10 of 10 for
revision 2. ``make handoff`` read back 24 of 24 views for every grade and for revision 2;
revision 2's largest difference between a timing view and flat timing is now 0.017 ns of
setup, with ``win_valid`` at 1.730 ns by the view and 1.725 ns flat. After the run, ``make
top-window-drc`` in the same clone, for each grade and for revision 2, found none of the
sign-off drc's Metal2 markers inside the lanes (24 in the 1-bin top, 8 in each other) in the
merged GDS, and all of them in sign-off's own copy.

Routed DEFs
-----------

The six DEFs that this release does not change keep the MD5 sums of release 1.6, and
revision 2's is new. The ECO of the working tree at bb22b58, whose figures were recorded,
gave the same DEF::

    e5dc57b6c526cf61f386fc788a91a79c  build/mud_lane/results/6_final.def
    a34f04c87c72e2fc6886ae586e286554  build/mud_top/results/6_final.def
    4f56c163595e906659e3fac4d5a333f4  build/wide/mud_lane/results/6_final.def
    2e7c929ccb8fb3013a4f144ef1d3d925  build/wide/mud_top/results/6_final.def
    fb539b298052a6db40cff034f2d022b6  build/wide/mud_top_eco/mud_top/results/6_final.def
    90dc3c9fc9e0a219a6c03c12cab8ab85  build/fast/mud_lane/results/6_final.def
    2fb124b74390c82bde1843449f235b92  build/fast/mud_top/results/6_final.def

Revision 2 before and after
---------------------------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.6
     - Release 1.7
   * - Sign-off setup, slow corner
     - +0.346 ns, lane 0's status relay into ``u_dispatch.tag[3]``
     - +0.342 ns, lane 0's status relay (``q[43]``) into ``u_dispatch.enabled[3]``
   * - Sign-off hold, fast corner
     - +0.087 ns
     - +0.087 ns
   * - Flat timing, functional setup (slow) and hold (fast)
     - +0.263 ns, +0.088 ns
     - +0.294 ns, +0.082 ns
   * - Flat timing, shift setup and skew at the lane boundaries
     - +6.002 ns, 0.172 ns
     - +6.002 ns, 0.172 ns
   * - ECO cells added, removed, frozen cells moved
     - 249 (200 gates, 8 flops, 1 clock buffer, 40 repair buffers), 178, 0
     - 248 (200 gates, 8 flops, 1 clock buffer, 39 repair buffers), 178, 0
   * - Nets rerouted
     - 646
     - 642
   * - ECO stage, after its repair, on its own extraction
     - setup +0.263 ns, hold +0.105 ns, no slew, capacitance or fanout violation
     - setup +0.294 ns, hold +0.105 ns, 2 slew, capacitance or fanout violations with
       ``scan_en`` free
   * - Cells at synthesis, cell area, power on the workload
     - 22,342, 509,204 um2, 108.37 mW
     - 22,342, 509,210 um2, 108.37 mW
   * - Static IR drop of the top, VDD and VSS
     - 0.087%, 0.079%
     - 0.087%, 0.079%
   * - Hand-off read-back
     - 22 of 24
     - 24 of 24

The ECO stage counts slew, capacitance and fanout on its own extraction with ``scan_en``
free; its 2 were not found again: sign-off's electrical check passed with no
pin over a limit at any corner, and a session on the hand-off's slow and fast parasitics,
with ``scan_en`` free, reported no violator.

Checks on revision 2 outside the run
------------------------------------

``make GRADE=wide ECO=lane_enable top-strict-antenna`` on the ECO's GDS in the working tree
(the same DEF) found 0 markers in 18 minutes.

Not checked or open
-------------------

* The 1-bin grade is not signed off: its lane is open on mutants (25 of 30, every survivor
  proved equivalent, a ``tool:`` row) and its top on the level check.
* The wide lane's release miss stands (25 of 30 with the top testbench, a ``tool:`` row).
* The tops' Metal2 markers inside the lanes' black boxes stand as a ``tool:`` row
  (``top-gds-lane-pin-slivers``).
* Not run in this release: the kit's extra DRC rules on the tops (``make top-full-drc``), the
  strict antenna deck on the tops but revision 2's, metal density (the GDS carries no fill),
  placement with other seeds, ``make mutant-proofs``, and the mutant draws with seeds 2 and
  3.

CI trial
--------

``.ci/run`` with an empty environment on a clean clone of 43d4d62, which holds every source,
script and recorded figure of this release, passed 40 of 40 checks in 2,156 seconds (35.9
minutes), ``eco-patch-port`` among them. It rebuilt all seven routed DEFs, and each has the
MD5 sum given above.

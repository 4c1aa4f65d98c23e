Release 1.0.2
=============

Release 1.0.2 changes no RTL, no testbench and no routed database: both levels' DEF are
identical to 1.0.1's. It changes how the top's GDS is merged, reads the merged GDS back
cell by cell, finds the cause of the 24 Metal2 markers that sign-off's drc lists inside the
lanes, and runs the kit's extra DRC rules and a strict antenna deck on the release layout.
Figures come from ``make signoff SIGNOFF_ARGS=--record`` on a clean clone of 6d0674b (the
release run), with ``make handoff``, ``make handoff-bad``, ``make pictures`` and ``make
top-window-drc`` after it, unless a line names another run.

The Metal2 markers inside the lanes
-----------------------------------

Sign-off's drc of the top has listed the same 24 markers since release 1.0, 12 ``M2.a`` and
12 ``M2.b``, three in each lane 4.5 to 9.1 um inside its pin edge::

    M2.a mud_top edge-pair: (190.665,1717.105;190.66,1717.105)|(190.66,1717.235;190.665,1717.235)
    M2.b mud_top edge-pair: (190.66,1717.06;190.69,1717.06)|(190.665,1717.105;190.66,1717.105)

Each is a Metal2 sliver 5 nm wide. Sign-off does not count them, because they lie inside
the lanes, which it reads as black boxes after their own passing runs.

The first cause tested was the merge. The stock GDS step read the lane's GDS and the SRAMs'
GDS into the top's stream, and the reader's default for a cell name that it already holds
adds the new file's shapes to the existing cell. Every cell that the lane and the top
share was compared layer by layer. None differed in its merged area, so no via of the lane
took another shape, but the merge had given every shared cell its shapes more than once:
``sg13g2_inv_1`` held 88 shapes against the kit's 44, each via cell twice its own, and the
SRAMs' leaf cells up to three times theirs. The kit's SRAM files also define some leaf cells
of one name with different texts or child cells (``RM_IHPSG13_1P_BITKIT_CELL_SUB`` places
its gate contacts through cells of three different names in the three files), and the merge
gave such a cell the contents of all of them.

That defect did not cause the markers. At the marker in lane 3 the merged GDS holds the
wire, the router's 5 nm patch and the Metal2 of a Via1 and a Via2, whose union has no
sliver. Sign-off checks its own copy of the GDS (``drc/checked.gds``), and that copy keeps of
each lane only some of the lane's own wires by its edge, without its via cells. In the 10 um
band above lane 3's pin edge:

==============  ==================  =====================================
Layer           Sign-off's copy     Merged GDS (own wires, all shapes)
==============  ==================  =====================================
Metal1          0                   2, 6,688
Metal2          639                 1,729, 4,743
Via1            0                   0, 1,810
Via2            0                   0, 1,588
Metal3          186                 619, 2,475
==============  ==================  =====================================

Without the vias, each patch stands alone as a 5 nm sliver. The markers therefore come from
how sign-off views a hardened block, not from the delivered GDS, and the row in
``signoff/pending`` now begins with ``tool:``. ``make top-window-drc`` runs the kit's main
deck on 20 um windows of the merged GDS round each marker, and on the same windows of
sign-off's copy, where it must fail. Markers within 1 um of a window's cut edge are not
counted, since clipping cuts wires there.

Fix of the merge
----------------

The stream now leaves the lanes and SRAMs empty, and ``flow/mud_top/merge_macros.py`` fills
each from its own GDS. A cell whose name the top does not hold is copied under its own name.
One whose name it holds with the same content is not copied, and the top's cell serves. One
with other content is copied as ``MACRO__CELL``. In this release 83 cells were copied so,
all inside the SRAMs (the lane's and the top's), and the lane's standard cells and vias are
the top's. The top's GDS went from 345 to 428 cells.

``make handoff`` now compares every cell that the merged GDS reaches with its source, shape
by shape: the macro's own GDS below each lane and SRAM, the top's stream elsewhere, and on
the top cell's drawn metal exactly the pin shapes that the GDS step draws. The trees are
walked side by side, so a renamed cell is compared with its source. On the GDS of 1.0.1 the
check reports 1,536 to 2,311 differences under each macro. ``make handoff-bad`` widens the
Metal2 of the via cell ``VIA_Via1_XY``, which the lanes and the top share, by 50 nm in the
merged GDS, and sees the check refuse it::

    mud_lane/VIA_Via1_XY: layer 10/0: 1 shapes more and 1 fewer than in mud_lane.gds (VIA_Via1_XY)
    mud_top/VIA_Via1_XY: layer 10/0: 1 shapes more and 1 fewer than in 6_1_merged.gds (VIA_Via1_XY)

It also gives the merge a lane GDS whose ``VIA_Via1_XY`` has the wider Metal2. The merge
copies it as ``mud_lane__VIA_Via1_XY``, and the check then passes.

The kit's extra DRC rules
-------------------------

``make top-full-drc`` ran on the release build with nothing else on the machine (``-j 6``)
and passed::

    PASS  drc          3 of 3 items passed, 1130 s
            note: black boxes, not checked inside: mud_lane (passed in build/signoff/mud_lane/report.json)
            note: density was not checked

No deck of the extra rules gave a marker. Each deck's time and largest memory, from its log:

=========  ===========  ============
Deck       Time (s)     Memory (MB)
=========  ===========  ============
front      144          1,482
back       150          1,312
wells      95           841
extra0     871          1,728
extra1     159          708
extra2     330          856
extra3     300          991
extra4     406          1,129
extra5     190          1,341
=========  ===========  ============

The machine held at most 6.9 GB in all during the run. The same target, run at the start
of this work on the 1.0.1 build, with layout runs of 4 threads and short checks beside it,
passed in 1,317 s with a deck at 2.4 GB at most. The two runs on the 1.0.1 layout that were stopped for memory
had shared the machine with a release run and other layout runs. In the second of them the
front-end deck had reached 9.1 GB at rule ``GFil.d`` and the wells deck took 1,189 s against
95 s here. Neither growth was seen on a machine without other work, so it is put down to the
load beside them, not to the layout or the decks' tiling; it was not reproduced.

Antennas and density
--------------------

A strict copy of the kit's antenna deck (``scripts/strict_antenna.py``) counts a diode only
where the metals up to the one being judged join it, and judges every ratio against the
limit without a diode. ``make strict-antenna-bad`` builds two inverters with 300 um2 of
Metal1 on their inputs, one of them joined to a diode through Metal2 alone: the kit's deck
flags the first (``Ant.b_Metal1``, 2 markers), the strict copy both (4 markers). On the
release GDS the strict copy gave::

    mud_lane strict antenna deck: 0 markers: PASS     (5 minutes, 1.5 GB)
    mud_top strict antenna deck: 0 markers: PASS      (15 minutes, 2.9 GB, lanes merged)

Both ran on the release build, after ``make top-full-drc``.

The GDS carries no fill, so the kit's density rules were not run: they would judge an
unfilled block. ``doc/integration.rst`` says that the SoC fills the block.

Figures against release 1.0.1
-----------------------------

Both levels end as in 1.0.1: ``mud_lane`` SIGNOFF OPEN on mutants (27 passed, 25 of 30
mutants caught, the same five survivors) and ``mud_top`` SIGNOFF OPEN on levels (28
passed). The project's 13 checks passed in the release run, all 24 read-back items of
``make handoff`` passed (23 before, and the merge check), and every figure that the run
writes to ``signoff.csv`` is unchanged, as are the pictures.

=======================================  ==================  ==================
Figure                                   1.0.1 (e1f1b87)     1.0.2 (6d0674b)
=======================================  ==================  ==================
Top setup / hold (ns)                    +0.891 / +0.089     +0.891 / +0.089
Lane setup / hold (ns)                   +0.793 / +0.082     +0.793 / +0.082
Cells in the top's GDS                   345                 428
Shapes of ``sg13g2_inv_1`` in it         88                  44
Merged GDS read back cell by cell        not checked         pass
Extra DRC rules on the release layout    stopped twice       pass, 1,130 s
Strict antenna deck, lane / top          not run             0 / 0 markers
Sign-off's Metal2 markers in the lanes   24, cause unknown   24, in sign-off's copy only
=======================================  ==================  ==================

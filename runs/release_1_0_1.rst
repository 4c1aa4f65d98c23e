Release 1.0.1
=============

Release 1.0.1 changes no RTL and no testbench. It moves every shape of the top's layout
inside its outline, mends the slew that this move brought at one SRAM input, runs the
kit's extra DRC rules on the top once, and states the lane's surviving mutants by their
evidence. Figures come from ``make signoff SIGNOFF_ARGS=--record`` on a clean clone of
e1f1b87 (the release run), with ``make handoff``, ``make handoff-bad`` and ``make pictures``
after it, unless a line names another run.

Shapes outside the outline
--------------------------

The top's GDS of release 1.0 (3c95129) had shapes outside its L. The hand-off's GDS check,
which now looks at every layer with no margin, reads it as::

    layer 1/0: 1 shapes of 35.4 um2 and 0 labels outside, within x 0 to 236.16 um, y -0.15 to 0 um
    layer 6/0: 492 shapes of 6.3 um2 and 0 labels outside, within x 0.16 to 236 um, y -0.08 to 0 um
    layer 8/0: 4 shapes of 184.2 um2 and 0 labels outside, within x 0 to 2030.4 um, y -0.22 to 2922.16 um
    layer 14/0: 460 shapes of 85.8 um2 and 0 labels outside, within x -0.07 to 2913.19 um, y -0.18 to 1712.16 um
    layer 31/0: 155 shapes of 149.3 um2 and 0 labels outside, within x -0.24 to 2913.36 um, y 1.75 to 1712.73 um
    layer 126/0: 11 shapes of 14.9 um2 and 0 labels outside, within x 2.82 to 2029.38 um, y -0.63 to 2922.57 um
    shapes outside the outline: 1405, labels outside: 64

(six of the 17 layers shown). The core was the outline itself, so the first and last rows
lay on the bottom and top edges: the follow-pin rails, centred on the row edge, reached
0.22 um past them, with their pins, labels and via stacks up to TopMetal1, and the first
row's cells in the corridor reached past the bottom edge with Activ and poly. At the sides,
cells at the ends of rows reached past the edge with nWell and pSD.

The core is now inset from the L by one row (3.78 um) at the bottom and top and by 1.92 um
at the sides and along the notch, which keeps the rows on the macros' grid. The lanes still
stand on the outline, outside the core, so they are placed by location and no longer by the
macro placer, which refuses a macro outside the core. The pins stay on the edges.

=================================  ===============  ===============
Top GDS against its L              1.0 (3c95129)    1.0.1
=================================  ===============  ===============
Shapes outside                     1,405 on 17      0
                                   layers
Labels outside                     64               0
GDS box (um)                       -0.24, -0.63 to  0, 0 to
                                   2,913.36,        2,913.12,
                                   2,922.57         2,921.94
=================================  ===============  ===============

The lane's GDS was inside its outline before and is unchanged. ``make handoff`` now fails on
any shape or label outside a level's outline, and ``make handoff-bad`` shows it refusing the
lane's GDS with one Metal1 shape added 0.1 um below its bottom edge.

Slew at a user-state SRAM input
-------------------------------

The first release build with the inset core (afa2801) failed the top's electrical check on
one pin::

    fail slew/func/slow_1p08V_125C: 1 pins over; worst u_tracker.u_count_memory.u_macro/A_DIN[24]
    1.26 ns (at most 0.5952)

A hold buffer (``sg13g2_buf_1``) added by the routed-wire repair stood 300 um from the SRAM's
data pin. The repair's second pass of slew repair judged the wire by estimate and left it.
The flow's own routed report showed the same 1.26 ns. The repair now reads, on the
extracted wires after its first round, every macro input over its slew limit, and a second
round resizes each driver to ``sg13g2_buf_4`` and routes its nets again. On the top this
resized the one buffer and rerouted two nets; the lane has no such pin and its layout is
unchanged. On that layout sign-off's electrical and slack checks passed (19 of 19 and 45 of
45 items, setup +0.891 ns, hold +0.089 ns).

The kit's extra DRC rules on the top
------------------------------------

The release sign-off leaves the kit's extra rules out of the top's drc, as for a block of
over 10,000 cells. ``make top-full-drc`` runs drc alone with them (``-D decks=full_decks``,
its own output folder), outside CI.

It ran once on the first release build of this job (afa2801), whose layout differs from
the release layout only by the one buffer resized and its two nets routed again (previous
section). It passed::

    PASS  drc          3 of 3 items passed, 1339 s
    deck pass ran 862 KLayout rules; markers in .../signoff-top-full-drc/drc

The six decks of extra rules gave no marker, against 590 rules in the release sign-off's
drc. Two runs on the release layout itself (e1f1b87) were stopped unfinished. In the first,
the three largest decks had run for over 50 minutes, one of them at 19 GB, against 16
minutes in the run above; the second reached 41 GB of the machine's 47 GB within ten
minutes. Both left too little memory for the runs beside them. The extra rules are
therefore not confirmed on the release layout itself, and why its decks need so much more
memory than the first build's is not known.

Both runs, and the release sign-off of 1.0 and of 1.0.1 alike, list the same 24 markers of
the back-end deck (12 ``M2.a``, 12 ``M2.b``) that sign-off does not count, because they lie
inside the lanes, which it reads as black boxes. They stand at three places in each lane,
4.5 to 9.1 um inside its pin edge (in lane 2 at x 300.38, 417.5 and 429.225 um), each a
Metal2 sliver 5 nm wide. The lane's GDS alone has none, so they come from the merge at the
top. Their cause is not found. The lanes' pin shapes, which the top's GDS step draws again
as metal, are not it, since the nearest lane pins are on Metal4 and 1 um deep; the cells
that both GDS files define have the same boxes in both. At the marker in lane 3 the 5 nm
shape is the lane's own (a Metal2 patch of the router between a Via1 and a Via2), where it
merges with the vias' Metal2 and the lane's drc passes; in the top's run it is reported
alone. They are not fixed in this release and are listed in ``signoff/pending``.

Lane mutants, run again
-----------------------

Mutants of the lane, run again on their own with the same command (1.6d), gave the same
draw and the same verdicts: 25 of 30 caught, mutants 2, 7, 24, 25 and 28 proved equivalent
and 10 set aside, and 0, 14, 23, 26 and 29 undecided survivors. That the survivors change
no lane output rests on reading the RTL (``closure.rst``, section Lane mutants).

Figures against release 1.0
---------------------------

Both levels end as in 1.0: ``mud_lane`` SIGNOFF OPEN on mutants (27 checks passed) and
``mud_top`` SIGNOFF OPEN on levels (28 passed). The project's 13 checks passed in the same
run, and all 23 read-back items of ``make handoff`` passed. The lane's layout is the same as
1.0's (identical DEF), so its figures are unchanged.

======================================  ==================  ==================
Figure                                  1.0 (3c95129)       1.0.1 (e1f1b87)
======================================  ==================  ==================
Top setup, slow (ns)                    +0.468              +0.891
Top hold, fast (ns)                     +0.087              +0.089
Top shift setup, slow (ns)              +5.115              +4.374
Flat func setup, slow (ns)              +0.379              +0.713
Flat func hold, fast (ns)               +0.087              +0.086
Flat shift setup, slow (ns)             +5.100              +4.355
Skew at the lane boundaries (ns)        0.198               0.215
``rst_n`` into the lanes, slack (ns)    5.898               5.944
Top IR drop, VDD / VSS                  0.094% / 0.079%     0.094% / 0.086%
Bank power on the workload (mW)         93.77               93.57
Top cell area (um2)                     515,660             513,526
Top global route overflow               1 track             1 track
Top SRAM read loads, largest (fF)       36.3                32.5
Top flow setup against sign-off (ns)    +0.379 / +0.468     +0.835 / +0.891
Top GDS shapes outside the L            1,405               0
======================================  ==================  ==================

The setup gain of the top comes from the layout moving with the inset rows, not from a
change aimed at it; the flow reads it too (+0.835 ns).

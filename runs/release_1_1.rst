Release 1.1
===========

Release 1.1 changes the top's floorplan and outline only. The RTL, the testbench, the lane
(its layout, abstract, GDS and views) and every target of the specification are those of
release 1.0.2. Figures come from ``make signoff SIGNOFF_ARGS=--record`` on a clean clone of
c17ed8e (the release run), with ``make handoff``, ``make handoff-bad``, ``make pictures``,
``make top-window-drc``, ``make top-full-drc`` and the strict antenna deck after it on the
same build, unless a line names another run.

The floorplan
-------------

The matcher and the tracker moved into the top's region beside lane 3, which held no cell in
1.0.2, between the two user-state SRAMs standing upright at the region's top. The result FIFO
stands upright in the corridor above the bottom ports. The spine and the band carry the
relays, dispatch, the register file and the wires between them, at 144 and 150.84 um instead
of 252 and 250.74 um. The box is 2,943.36 x 2,714.04 um and the L covers 5.98 mm2. The plan
gives the derivation (section Floorplan of release 1.1), the trials that chose it are in
``floorplan_1_1.rst``, and an independent review of the proposal is answered in rows 38 to
46 of the design review.

Runs that failed on the way
---------------------------

The first release build of the merged floorplan (ecfd2e2) failed the top's routing check on
16 via cuts beside the notch::

    fail rules/Cut_Spacing/Via2: 11 in .../signoff/mud_top/routing/violations.txt
    Cut Spacing/Via2: obstruction: ... win_data[13] at 1571.520 1353.467 um

The router ran some window nets along the notch's edge, with cuts 0.04 um from it. The
router's own check had passed them, since it routes on the L's bounding box with the notch
blocked on the metals only. The notch is now blocked on the cut layers too, and the routing
check passed (6 of 6) on the same placement.

The second release build (d6a8304) passed sign-off as 1.0.2 did, but the hand-off's GDS
check found one shape outside the L::

    layer 31/0: 1 shapes of 44.2 um2 and 0 labels outside, within x 1468.8 to 2941.68 um, y 1353.6 to 1353.63 um

Under the notch a row ended 0.36 um below the L's edge, and its cells' pSD reached 0.03 um
past it. The core under the notch ended at 1,349.82 um, one row height under the edge, but
the row generator keeps a row that only starts inside the core. The core's edge under the
notch now falls to the row edge below it (1,349.46 um), so that row ends at the elbow's x.

Figures against release 1.0.2
-----------------------------

Both levels end as in 1.0.2: ``mud_lane`` SIGNOFF OPEN on mutants (27 passed, 25 of 30
caught) and ``mud_top`` SIGNOFF OPEN on levels (28 passed). The project's 13 checks passed in
the release run, all 24 read-back items of ``make handoff`` passed, and ``make handoff-bad``
and ``make top-window-drc`` refused their bad inputs. The lane's figures are unchanged.

=======================================  ==================  ==================
Figure                                   1.0.2 (6d0674b)     1.1 (c17ed8e)
=======================================  ==================  ==================
Box (um)                                 2,913.12 x          2,943.36 x
                                         2,921.94            2,714.04
L (mm2)                                  6.382               5.982
Top global route overflow, fixed seed    1 track             0
Repair, hold and scan buffers            7,366               6,493
Top cell area (um2)                      513,526             508,542
Top wire length (m)                      2.649               2.234
Top setup, slow (ns)                     +0.891              +1.253
Top hold, fast (ns)                      +0.089              +0.089
Top shift setup, slow (ns)               +4.374              +5.711
Flat func setup, slow (ns)               +0.713              +0.713
Flat func hold, fast (ns)                +0.086              +0.087
Flat shift setup, slow (ns)              +4.355              +5.733
Skew at the lane boundaries (ns)         0.215               0.133
``rst_n`` into the lanes, slack (ns)     5.944               5.691
Top IR drop, VDD / VSS                   0.094% / 0.086%     0.089% / 0.073%
Bank power on the workload (mW)          93.57               93.52
Top SRAM read loads, largest (fF)        32.5                7.6
Top flow setup against sign-off (ns)     +0.835 / +0.891     +1.156 / +1.253
=======================================  ==================  ==================

The flat functional setup is the lanes' own worst path and does not move. The flow's routed
report (``routed_slow.rpt``) reads setup 0.10 ns worse than sign-off, against 0.06 ns in
1.0.2, and hold +0.083 ns at the fast corner against sign-off's +0.089 ns.

Other placement seeds
---------------------

Placement seeds 2 and 3 were run once each on the release layout, through global route,
after the release run had fixed the layout::

    seed 2   no GRT-9010 line; tightest area (1195.2, 1785.6) (1224.0, 1814.4) um at 108%
    seed 3   [INFO GRT-9010] 2 gcell edges exceed the adjusted capacity by 2 tracks; all have free tracks.

Setup at global route read +1.404 and +1.356 ns. The overflow at seed 3 lies in the matcher
below the user-state SRAMs, where its cells pack densest (row 38 of the design review).

The kit's extra DRC rules and the strict antenna deck
-----------------------------------------------------

``make top-full-drc`` ran on the release build with nothing else on the machine and passed::

    PASS  drc          3 of 3 items passed, 1048 s

No deck of the extra rules gave a marker; the largest deck (extra0) took 752 s and 1.9 GB,
and the machine held at most 7.3 GB. The back-end deck again lists the 24 Metal2 markers
inside the lanes that lie only in sign-off's copy of the GDS, and ``make top-window-drc``
found none of them in the merged GDS.

The strict copy of the kit's antenna deck gave no marker on the top's GDS with the lanes
merged (16 minutes, 2.9 GB), nor on the lane's::

    mud_top strict antenna deck: 0 markers: PASS
    mud_lane strict antenna deck: 0 markers: PASS


Repeat on a replaced machine
----------------------------

The release chain ran once more on a clean clone of 1ada393 (records after c17ed8e only),
on a replaced machine of 15 cores under Debian 13: ``make signoff SIGNOFF_ARGS=--record``
(31 minutes), then ``make handoff``, ``make handoff-bad``, ``make pictures`` and
``make top-window-drc`` (4 minutes together). Both levels' routed DEFs have the same content
as the release run's (equal MD5 sums), ``--record`` left ``runs/signoff.csv`` unchanged,
and the verdicts are the release's::

    SIGNOFF OPEN mud_lane (not signed off): 27 passed; open: mutants
    SIGNOFF OPEN mud_top (not signed off): 28 passed; open: levels

The lane's mutants, run again, gave the same draw and the same five survivors (25 of 30).
All 24 hand-off read-backs passed, and the window DRC again found no marker in the merged
GDS and the 24 Metal2 markers in sign-off's copy. A trial of ``.ci/run`` with an empty
environment on a clean clone of 0954990, which starts the lane's strict antenna deck beside
the later checks, ended "34 passed, 0 failed" in 21.5 minutes, with the repeat running beside
it for most of that time.

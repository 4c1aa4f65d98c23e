Floorplan of release 1.1
========================

This record follows the trials that settled the proposed floorplan of release 1.1 (plan,
section Floorplan of release 1.1). In release 1.0.1 the region beside lane 3 held no cell,
the matcher and most repair buffers packed the band and the spine's west end, and global
route ended with one track of overflow beside the user-state SRAMs' pins. The trials move the
matcher and the tracker into that region and shrink the spine and the band.

How the trials ran
------------------

Each trial is a commit of ``compact-top``, built from its own copy with
``make TOP_BUILD=build/mud_top_NAME LAYOUT_THREADS=4 top-grt`` on four threads, the flow's
fixed placement seed and the lane's abstract, views and GDS of the release build, which
``make -o`` kept from being rebuilt (their files are older than the checkout). Synthesis ran
once on four threads and gave 22,277 cells, against 22,270 in the release run; every trial
used that netlist. The release floorplan was built the same way first, as the baseline.

Figures are read on ``5_1_grt.odb`` and the global router's log: overflow as the router's last
``GRT-9010`` line, setup at the slow and hold at the fast corner from the flow's global-route
metrics, buffers by the names that the unit pictures grey out (``rebuffer``, ``fanout``,
``load_slew``, ``max_cap``, ``wire`` for repair, ``hold`` for hold; no buffer carried a scan
name). Utilization is the flow's, of the core; spine and band give the cells' share of each
area. The counts of wires across the cuts and the densities in 50 um squares come from a
one-off reading of the router's guides and the cell table, not from a script of the project.

Trials
------

.. list-table::
   :header-rows: 1
   :widths: 5 9 30 12 6 11 8 7 12

   * - Trial
     - Commit
     - Change and reason
     - Overflow, tracks on edges (most on one)
     - L (mm2)
     - Buffers, repair + hold
     - Setup (ns)
     - Hold (ns)
     - Utilization, spine, band
   * - base
     - 1c6b48d
     - release floorplan, spine and band 252 um
     - 1 on 1 (1)
     - 6.382
     - 7,023 + 304
     - +0.801
     - +0.100
     - 57.8%, 48%, 39%
   * - 1
     - 2053e63
     - matcher and tracker in the region between upright user-state SRAMs, FIFO upright in
       the corridor, spine and band 151.2 um
     - 1 on 1 (1), in the corridor
     - 5.943
     - 5,810 + 260
     - +1.281
     - +0.101
     - 62.0%, 31%, 46%
   * - 2
     - 10548cf
     - FIFO against the corridor's west edge, to widen the strip beside its registers
     - 5 on 5 (1), in the corridor
     - 5.943
     - 5,822 + 281
     - +1.348
     - +0.100
     - 62.0%, 31%, 47%
   * - 3
     - 245c6df
     - corridor 268.8 um, for the wires that pass the FIFO
     - 6 on 5 (2), in the region
     - 6.004
     - 5,843 + 367
     - +1.087
     - +0.100
     - 61.3%, 30%, 46%
   * - 4
     - d2e4c83
     - user-state SRAMs at the region's top
     - 0
     - 6.004
     - 5,756 + 425
     - +1.071
     - +0.104
     - 61.3%, 30%, 42%
   * - 5
     - 011d73b
     - spine and band 144 um
     - 0
     - 5.971
     - 5,724 + 250
     - +1.235
     - +0.100
     - 61.6%, 31%, 43%
   * - 6
     - a8e2033
     - spine and band 136.8 um
     - 0
     - 5.944
     - 5,847 + 270
     - +1.198
     - +0.102
     - 61.9%, 31%, 46%
   * - 7
     - a33801f
     - region held to 55% density
     - route failed, 342,943 tracks
     - 5.971
     - 18,989 after the clock tree
     -
     -
     -
   * - 8
     - 7008637
     - region held to 90% density
     - route failed, 22,536 tracks
     - 5.971
     -
     -
     -
     -
   * - 9
     - b58fc34
     - placement density 0.60 instead of 0.65
     - 4 on 4 (1), in the region
     - 5.971
     - 5,849 + 409
     - +1.145
     - +0.100
     - 61.7%, 30%, 46%
   * - seed 2
     - 854ddb7
     - proposed floorplan (as trial 5), placement seed 2
     - 3 on 3 (1), in the region
     - 5.971
     - 5,662 + 268
     - +1.206
     - +0.102
     - 61.6%, 30%, 43%
   * - seed 3
     - 854ddb7
     - proposed floorplan, placement seed 3
     - 6 on 6 (1), in the region
     - 5.971
     - 5,620 + 243
     - +0.648
     - +0.102
     - 61.6%, 31%, 44%

Every overflow line ended with "all have free tracks". Trial 7 counts the buffers of its
clock tree database, since global route stopped.

Cause and fix
-------------

The baseline repeats the release: one track over at (691.2, 1526.4) um, beside the loop
memory's read-data pins, with 5,315 of its buffers in the spine. Trial 1, the first estimate
of the floorplan, cleared the spine and the band (31% and 46% cells) and left one track over
in the corridor, beside the FIFO's read registers::

    violation type: Vertical congestion
      net:u_reg_port.state\[0\] net:clknet_1_0_0_reg_clk ... net:u_result_fifo.u_memory.rdata\[27\]
      comment: capacity:22 usage:23 congestion:1
      bbox = (144.0000, 655.2000) - (151.2000, 662.4000)

Moving the FIFO to the west edge (trial 2) only moved the overflow along the same cut: about
300 wires crossed the corridor at y 670 um in a strip of 106 um. Widening the corridor to
268.8 um cleared it (trial 3), and the overflow moved into the matcher between the
user-state SRAMs, at the height of their address pins, where 893 wires crossed y 1,900 um in
the 420 um between the SRAMs' halos::

    [INFO GRT-9010] 5 gcell edges exceed the adjusted capacity by 6 tracks; all have free tracks.
    [INFO GRT-9011] Tightest area (1152.0, 1900.8) (1180.8, 1929.6) um: 114% of what detailed routing can fill

With the SRAMs at the region's top (trial 4) the matcher spreads over the region's whole
590 um where the reports enter, and global route ended without overflow. The spine and band
were then lowered to 144 and 136.8 um (trials 5 and 6), and both routed without overflow; the
busiest spine cut, at x 810 um, took 63% and 68% of its adjusted tracks. The floorplan keeps
144 um, which stays near the 60% share that the plan's sizing uses.

At seeds 2 and 3 the overflow comes back inside the matcher, where its cells stand at 65 to
90% in 50 um squares while the region between the SRAMs' upper halves stays empty. Two ways
to spread it failed. A partial placement blockage over the region emptied it at 55% and at
90% (trials 7 and 8): this placer treats such an area as nearly closed, which is also why the
corridor above the FIFO holds no cell. A lower placement density (trial 9) left the upper
region empty and ended with 4 tracks over at the fixed seed. Both were taken back.

Detailed routing
----------------

Detailed routing ran once, on 854ddb7 (build folder ``build/mud_top_t5``), with
``make top-final``::

    [INFO DRT-0199]   Number of violations = 0.

The upright SRAMs' pins were reached with no violation. The flow's routed report, on its own
extraction at sign-off's RC corners, reads setup +1.526 ns (TNS 0) at the slow corner and
hold +0.104 ns at the fast corner, and each lane's relays are clocked 1.24 to 1.34 ns after its
clock pin at the slow corner. At global route the same layout read +1.235 ns, so setup at
global route read 0.29 ns worse than routed. The results leave with at least 2.62 ns of setup
to spare at the slow corner (0.97 ns in release 1.0.1), now that the FIFO stands in the
corridor, and ``win_ready`` with 3.65 ns. The SRAM read check passed: 88 read outputs of
the three SRAMs each drive one register's data pin, at most 27.9 fF against 64 fF. The
floorplan check, updated for the upright SRAMs, passed 58 items on its placed DEF and still
fails the bad floorplan.

=================================  ==================  ==================
Figure                             Release floorplan   Proposed, 854ddb7
=================================  ==================  ==================
Box (um)                           2,913.12 x          2,943.36 x
                                   2,921.94            2,706.48
L (mm2)                            6.382               5.971
Spine and band (um)                252 and 250.74      144 and 143.28
Corridor (um)                      238.56              268.8
Overflow at global route           1 track on 1 edge   0
Repair and hold buffers at         7,327               5,974
global route
Setup, hold at global route (ns)   +0.801, +0.100      +1.235, +0.100
Overflow at seeds 2 and 3          not run here        3 and 6 tracks
=================================  ==================  ==================

Review and the band of 150.84 um
--------------------------------

An independent review of the proposed floorplan (rows 38 to 46 of the design review) found
that the elbow stood 0.36 um above half the box's height, because the router's grid made the
spine 144 um and the band 143.28 um. The box's height is now the larger of the lanes and
waist and twice the elbow's height, rounded up to an even number of rows, so the band is
150.84 um, lane 3 stands on row 398 at y 1,504.44 um, and the box is 2,943.36 x 2,714.04 um.
The notch then holds the whole upper-right quarter (the elbow 2.88 um left of and 3.42 um
below the box's centre), and the L covers 5.982 mm2.

This floorplan (eeafaa2) was built as the release builds, with synthesis and layout on 8
threads, which gives 22,270 cells as in the release::

    fixed seed   no GRT-9010 line: global route ends without overflow
    seed 2       [INFO GRT-9010] 1 gcell edges exceed the adjusted capacity by 1 tracks; all have free tracks.
    seed 3       no GRT-9010 line: global route ends without overflow

At the fixed seed the top placed 5,949 repair and hold buffers (265 of them hold), and the
flow read setup +1.033 ns and hold +0.106 ns at global route; seeds 2 and 3 read +1.301 and
+0.958 ns. Standard cells fill 31% of the spine, 42% of the band and 35% of the region beside
lane 3 (247 thousand um2). Seeds 2 and 3 were run once each, after the fixed seed had decided
the floorplan; on the release layout (c17ed8e) they gave none and 2 tracks
(``release_1_1.rst``).

Not run here
------------

Sign-off, flat timing, the static IR drop of the new SRAM grid, DRC and LVS of the merged GDS,
the flow gate and the hand-off were not run in these trials; the release run of 1.1
(``release_1_1.rst``) runs them. Hold was read only in the flow's own report.

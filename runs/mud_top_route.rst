Top routing
===========

.. image:: mud_top_routed.png

The top is routed with ``make top-clean`` and then ``make top-report top-cts top-grt
top-route top-final``, from the lane's routed abstract and timing views in
``build/mud_lane/views`` and the lane's GDS. From a clean tree the flow takes 1 min 45 s on
8 threads: synthesis about 35 s, floorplan 3 s, placement 12 s, the clock tree with its
repairs 11 s, global routing with its repairs 8 s, detailed routing 6 s, and the GDS merge
with the lanes, the routed timing at both corners and the picture about 25 s. A database is
kept after every stage in ``build/mud_top/results``. Figures below are at the slow corner
(1.08 V, 125 C) unless stated, with 5% derates and 0.23 ns of setup uncertainty.

Congestion at the region beside lane 3
--------------------------------------

The trial global route of the placed top missed by 146 tracks on 93 gcell edges::

    [WARNING GRT-9016] 93 gcell edges exceed the adjusted capacity by 146 tracks, and 2 have
    more wires than free tracks; the tightest area is near (1195.2, 1670.4) um.

The worst edges were in the 21.9 um channel between the user-state SRAMs and the elbow and in
the 11 um strip between the upper SRAM and lane 3. These are the only ways below TopMetal1
into the top's region beside lane 3, where the result FIFO stood: the two SRAMs span the
region's whole width and block Metal1 to Metal4. 169 nets crossed into the region, because
besides the FIFO's own interface the placer had put 435 gates, tracker cells and lane 3's
report relay there. Two other cures were tried first and judged at global route. Moving
the user-state SRAMs down to open a 72 um channel under lane 3 took the band strip below the
SRAMs away from the matcher, which then packed the spine: 1,300 to 10,000 tracks over. A
fence that kept all but the FIFO's cells out of the region still left 208 crossing nets,
since the FIFO's unnamed gates and the repair buffers stay outside a fence: 627 tracks over.

The FIFO now sits at the spine's upper edge at its east end (2489.76, 1330.56 um, pins
down), where only lane 0's own wires pass beneath it, and the region beside lane 3 holds no
cells. A first place between the pin spans of lanes 1 and 0 overflowed by 1,526 tracks under
the FIFO, because every wire between lane 0, the window pins and the elbow passes there. The
results now run 2.5 mm along the spine to the corridor, and their outputs keep 0.97 ns.

Placement blockages keep cells out of the two 38.88 um lane channels, where the register
port had been placed (2,566 tracks over between lanes 2 and 1), and the corridor above
300 um is held to 30% density, since the matcher's residue registers had spread into it. The
channel at the elbow has a soft blockage, and the window pins stand at twice the pitch, from
30 um beside the elbow. The top reserves less of the lower layers than the lane (Metal2
0.45, Metal3 0.2, Metal4 0.15, Metal5 0.05, TopMetal1 0.15): on one placement the lane's
reserve gave 1,089 tracks over, in the corridor and at the spine's west end, while Metal4 and
Metal5 were three quarters free.

The overflow left moves with the placement. Over five placement seeds of the final netlist
it was 122 to 1,355 tracks, and the flow keeps seed 3, with 122 tracks on 119 edges, all
with free tracks, at the west mouth of the band under the user-state SRAMs::

    [INFO GRT-9010] 119 gcell edges exceed the adjusted capacity by 122 tracks; all have free tracks.
    [INFO GRT-9011] Tightest area (633.6, 1440.0) (662.4, 1468.8) um: 118% of what detailed
    routing can fill; 2.1% of the die is above 100%.

Detailed routing was started with it, which the plan did not intend, and sign-off's routing
check passed. The router itself reports 70 violations, all where the 70 window pins touch
the notch, which it counts as an obstruction::

    [WARNING DRT-9950] 70 violations lie between ports or fixed metal and a notch of the die,
    which counts as an obstruction (first: clk). No wire mends them.

Moving the pins 5 nm off the notch turned the shorts into spacing markers, and a gap of the
spacing rule would take the pins off the notch's edge, where the floorplan check wants them.

Clock tree and repair
---------------------

The tree balances the top's boundary registers against the insertion delay that the lane's
timing view gives at its clock pin (1.58 ns at the slow corner), so each lane's clock pin is
driven about 1.6 ns before its relays at the slow corner and 0.75 ns before them at the fast
corner. Routed, on the flow's own extraction:

=======  ===============  ====================  ===============  ====================
Lane     Clock pin, slow  Relays, slow          Clock pin, fast  Relays, fast
=======  ===============  ====================  ===============  ====================
0        0.511 ns         2.171 to 2.304 ns     0.220 ns         0.969 to 1.030 ns
1        0.513 ns         2.202 to 2.308 ns     0.221 ns         0.974 to 1.032 ns
2        0.517 ns         2.186 to 2.315 ns     0.242 ns         0.978 to 1.036 ns
3        0.511 ns         2.163 to 2.272 ns     0.244 ns         0.966 to 1.015 ns
=======  ===============  ====================  ===============  ====================

The tree builder put the top's three SRAMs with the lanes' clock pins and clocked them 1 ns
before the matcher registers that drive their addresses, which cost 0.54 ns of setup at
sign-off. Their clock pins now leave the tree before it is built and get a buffer each,
fed like the nearest register leaf. The repair after the tree limits slews to 0.75 ns and
aims at 0.4 ns of setup: single-drive gates left on long wires with 1.4 to 1.7 ns slews had
read 0.6 ns slower at sign-off's highest RC than in the flow. ``reg_clk`` has its own tree
of 16 buffers with 5 ps of skew at the bottom edge. Diodes (``sg13g2_antennanp``) stand
beside every lane input and every gate that a lane drives, 864 in all, before global routing,
and the router's antenna check ends with none.

The GDS has the lanes' own layout merged in, and every pin shape of the top and of the lanes
(datatype 2 in this kit) is drawn on the metal's datatype 0 as well, in the top cell.

Results
-------

======================================  ====================  ====================
Figure                                  Placed                Routed
======================================  ====================  ====================
Global route overflow                   146 tracks, 93 edges  122 tracks, 119 edges
Setup WNS, slow, functional             +0.856 ns (ideal)     +0.603 ns
Hold WNS, slow                          -0.61 ns (ideal)      +0.191 ns
Setup WNS, fast                                               +2.482 ns
Hold WNS, fast                                                +0.091 ns
Total negative slack, either corner     0                     0
Setup WNS, shift, slow                                        +5.448 ns
Static IR drop, VDD                                           0.30% (3.7 mV)
Router violations                                             70, all at the notch
Antenna violations                                            0
L area                                  6.400 mm2             6.400 mm2
Channels between lanes                  38.88 um              38.88 um
Channel at the elbow                    21.92 um              21.92 um
======================================  ====================  ====================

The routed timing, IR drop and antenna figures are sign-off's, from
``signoff run signoff/mud_top.toml --only structure,crossings,power,ir,parasitics,slack,electrical,...``
on the final layout. The drop is fed over every TopMetal2 pin shape and counts the lanes
only by their Liberty power, so it is an estimate.

Sign-off
--------

One whole run on the first routed layout (``build/signoff-top``, 52 minutes, of which drc
took 44) ended SIGNOFF FAIL, with 20 checks passed. The failures and what became of them:

==============  ====================================================  ===================
Check           Cause                                                 Now
==============  ====================================================  ===================
structure       unread register port inputs and ``win_last``          listed under allow
crossings       scan chain 18's ports timed on clk; lanes' ``rst_n``  SDC and list fixed
                pins are no flip-flops
power, ir       port buffers named after bus bits, which the          renamed, pass
                parasitics did not find again
parasitics      the same, and unread inputs with floating buffers     pass
slack           SRAMs clocked 1 ns early, slow single-drive gates     +0.603 ns
electrical      one scan-enable gate at 344 fF in shift mode          pass
drc             1,024 off-grid Metal1 pin shapes in each of the       pending (tool)
                kit's 512x64 SRAMs inside the lanes' GDS
lvs, levels     the lane's own whole run has not passed on this GDS   pending
record          no figures of the top in runs/signoff.csv yet         pending
==============  ====================================================  ===================

The groups that failed were run again on the final layout (``build/signoff-top-fix2``), with
placement, grid, routing, antenna, clocks, sdc and constrained, and all pass. Synthesis ran
again for the constraints of scan chain 18, and equiv, rtl, macros and corners pass on the new
netlist (``build/signoff-top-fix3``). On the final GDS, drc again finds only the off-grid
pins inside the lanes' SRAMs, and lvs passes every item but the lane's own run. The bench, the gate-level simulation, coverage and
mutants were not run again on it.

The project's own flow check (``make top-flow-check``) fails on two counts. Its
unconstrained endpoints are the 15 unread inputs and the four lanes' ``rst_n`` pins, which the
lane's timing view gives no check; a maximum delay to those pins does not change that. Its
router count is the 70 markers at the notch.

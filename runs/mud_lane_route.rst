Lane routing
============

.. image:: mud_lane_routed.png

The lane is routed with ``make lane-cts lane-grt lane-route lane-final lane-views``. Signals
stay on Metal2 to Metal5 and the supply pins on TopMetal1. Global routing repairs timing
again at both corners with its own parasitics and then repairs antennas. Detailed routing
repairs antennas once more, and fill cells without decaps close the rows. The timing views
for the top are written from the routed lane with extracted parasitics, one corner a session,
for both modes at the slow, typical and fast corners.

Hold at the SRAM inputs
-----------------------

After the tree, hold repair had 267 endpoints to pad, most of them SRAM data inputs. With
one corner loaded at a time, every real miss was at the fast corner. The slow corner had 22
SRAM inputs inside the 0.1 ns margin, none below zero. The launches were
the write-data registers ``a_wdata`` and ``b_wdata``, which drive ``A_DIN`` with no logic in
between, so their clock-to-output of about 0.15 ns is all the delay the path has::

    0.729 ^ b_wdata[26]$_DFF_PP0_/CLK (sg13g2_sdfrbpq_1)
    0.876 ^ u_spectrum_b.u_macro/A_DIN[26] (RM_IHPSG13_1P_512x64_c2_bm_bist)
    0.644 ^ u_spectrum_b.u_macro/A_CLK
    0.364   library hold time
   -0.182   slack (VIOLATED)

The SRAM branch from the clock port is meant to clock the SRAMs early, and at the slow
corner it did (0.93 ns against 1.62 ns at the registers). Its trunk, up to 1.2 mm long to
spectrum SRAM B, was priced and routed as a signal wire on the lower layers, though. Its delay
came from the wire, which does not speed up at the fast corner, while the register tree is
made of cells, which do. At the fast corner the spectrum SRAMs were then clocked at 0.61 to
0.64 ns, only 0.09 ns before their write-data registers, against an ``A_DIN`` hold time of
0.36 to 0.41 ns.

The branch nets are now clock nets, and clock trunks route on Metal4 and Metal5. Those
layers have a quarter of the resistance, so the SRAMs are clocked early at every corner:

================================  ==============  ==============
After the tree                    Before          After
================================  ==============  ==============
Spectrum SRAM clock, fast         0.61-0.64 ns    0.29-0.30 ns
Spectrum SRAM clock, slow         0.93-0.97 ns    0.54-0.55 ns
Worst hold before repair, fast    -0.182 ns       +0.105 ns
Hold endpoints under 0.1 ns       279             0
Hold buffers inserted             371             4
Worst setup slack, slow           +0.728 ns       +0.626 ns
================================  ==============  ==============

Global routing then padded 233 ends that fell under the 0.1 ns margin with its parasitics
(the worst at -0.025 ns, among them port input registers and SRAM data inputs) with 120
buffers.

Routing
-------

Global routing reports overflow only against the reduced capacity that the layer
adjustments leave. The crowded edges lie in the side channels beside the window and spectrum
A strips, the only way across the strips for vertical wires::

    [INFO GRT-9010] 692 gcell edges exceed the adjusted capacity by 1576 tracks; all have free tracks.
    [INFO GRT-9011] Tightest area (28.8, 302.4) (57.6, 331.2) um: 125% of what detailed routing can fill; 1.3% of the die is above 100%.

Detailed routing ended with no violations after five passes, and one diode cleared the only
antenna violation. Each input pin also has a diode, placed before global routing, because the
abstract tells the top nothing of the gates behind the pins.

Sign-off
--------

A first run stopped in every check that reads the final netlist. The scan stitch had given a
hop buffer and its net one name, and the port buffers' names held bare brackets, so the
netlist did not read back and 218 nets lost their parasitics. The testbench did not build
either, because the top's SRAMs had no entry. Both are mended. The second whole run took
12.5 minutes on 8 cores. Slack, clocks, electrical, routing,
antenna, grid, IR drop, DRC and LVS passed. The structure check failed on six unread answer
bits (the user number, which only the top uses), which are now listed with their reason and
pass in a run of that check alone. The mutants check fails, because the testbench catches 23
of 30 mutants (76.7%, against 85%).

==========================  ============  ============
Figure                      Slow          Fast
==========================  ============  ============
Setup slack, func           +0.270 ns     +1.962 ns
Hold slack, func            +0.334 ns     +0.088 ns
Setup slack, shift          +13.212 ns    +17.499 ns
Hold slack, shift           +0.334 ns     +0.088 ns
Clock latency               1.734 ns      0.728 ns
==========================  ============  ============

Total negative slack is 0 in every mode and corner. Other figures: router violations 0,
antenna violations 0, 1.218 m of wire, utilization 64.0% by the project's own measure (79.4%
by sign-off's, with the SRAMs), power 18.7 mW, static drop 0.79 mV (0.07%) with ideal
supplies at the TopMetal1 pins.

Not checked
-----------

Metal density and fill were not checked. The GDS carries pin shapes on Metal drawing
(datatype 0) and pin (datatype 2) layers, as the kit's map gives them, so no copy between
datatypes was needed. The drop is the lane's own, fed at its pins. The stricter antenna deck
was not run on the lane's GDS, and the SRAM macros are black boxes to DRC and LVS.

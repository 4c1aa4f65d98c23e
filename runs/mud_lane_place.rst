Lane placement
==============

.. image:: mud_lane_placed.png

The lane is built with ``make lane-place lane-report lane-cts``. The floorplan script
sizes the core from the synthesized netlist so that the placed standard cells take 62% of
the core less the three SRAM footprints. At one bin per cycle the die is 878.4 x 1209.6 um
and the core 874.56 x 1202.04 um. All figures below are at the slow corner (1.08 V,
125 C) with scan flops, clock gates, 5% derates and 0.23 ns of setup uncertainty.

========================  ===========  ===================
Figure                    Placement    After the tree
========================  ===========  ===================
Cells                     25,122       25,993
Scan flops                2,657        2,657
Utilization               61.8%        63.8%
Worst setup slack         +0.233 ns    +0.728 ns
Total negative slack      0            0
Worst SRAM read slack     +0.23 ns     +0.91 ns
========================  ===========  ===================

Placement times with ideal clocks, so hold is left to the clock tree step. Static drop
after the tree, with the tools' default activity (77 mW), was 1.16% on VDD and 0.96% on
VSS, against the lane's 1.5%. The worst point lies in the rows just under the window SRAM.

Scan hops on critical nets
--------------------------

The first placement (at two bins per cycle) missed by 0.294 ns. Its worst path started at
a window read-data register whose output carried 0.17 pF and a 1.09 ns slew::

    0.99    0.99 ^ u_window_memory.rdata[22]$_DFF_PP0_/Q (sg13g2_sdfrbpq_1)

The load was the scan chain, not the datapath: stitching by location had linked this
register, the last of its strip below the SRAMs, to the first one above them, 420 um
away. The stitch script now drives every hop longer than 80 um from a buffer beside the
flop, so no hop wire loads a functional output.

===================  ==========  ==========
Two bins per cycle   Before      After
===================  ==========  ==========
Worst slack          -0.294 ns   -0.012 ns
Total negative       -2.179 ns   -0.012 ns
===================  ==========  ==========

SRAM read paths
---------------

The 512x64 takes 6.4 to 6.6 ns from clock to output, 6.76 ns with the late derate, so
with the scan flop's setup of 0.32 ns its read path keeps only 0.23 ns at placement. The
clock tree step takes each SRAM's clock pin off the tree before it is built and then feeds
it from a trunk buffer at the clock port and one buffer beside the pin. The SRAMs are then
clocked at 0.40 to 0.93 ns and their read-data registers at 1.62 ns, and the read paths
keep 0.91 to 1.44 ns. The SRAM inputs give up the same time, which they have to spare:
their worst setup slack after the tree is 4.95 ns. The repair after the tree found no
setup miss and sized 707 cells, which took the worst slack from +0.269 to +0.728 ns. Its
hold repair found 267 endpoints short, the worst by 0.182 ns at
``u_spectrum_b.u_macro/A_DIN[26]``, most of them SRAM data inputs, and inserted 371
buffers. Which corner and which launch made those misses is not traced yet.

After the tree the fast corner (1.32 V, -40 C) keeps +0.093 ns of hold, at the port
input registers, and +1.96 ns of setup.

Not yet checked
---------------

Routing, extracted parasitics, and the register tree's insertion delay of about 1.6 ns at
the slow corner (0.74 to 0.85 ns at the fast one), which the top must balance its boundary
registers to.

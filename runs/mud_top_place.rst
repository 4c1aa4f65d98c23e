Top placement
=============

.. image:: mud_top_placed.png

The top is built with ``make -f flow/mud_top/mud_top.mk top-report`` from the lane's
abstract and timing views in ``build/mud_lane/views``. The lane is 878.4 x 1209.6 um, so
the L's bounding box is 2916.48 x 2925.72 um with the elbow at (1458.24, 1462.86), and the
L covers 6.400 mm2 of the 7 mm2 slot. The channels between lanes are 38.88 um. Figures
below are at the slow corner with 5% derates, 0.23 ns of setup uncertainty and ideal
clocks, so hold is left to the clock tree step.

=========================  ==================  ==================  ==================
Figure                     First placement     Region kept free    Lane's own views
=========================  ==================  ==================  ==================
Lane views                 stand-in            stand-in            lane flow
Cells                      27,440              27,014              27,247
Scan flops                 3,906               3,906               3,906
Worst setup slack          +0.953 ns           -0.310 ns           +0.856 ns
Total negative slack       0                   -0.310 ns           0
Nets into the FIFO region  540 over 120 tracks  routed              routed
Global route overflow      did not finish      33 tracks on 31     146 tracks on 93
                                               gcell edges         gcell edges
=========================  ==================  ==================  ==================

The stand-in views had the lane's placed pins and estimated port timing. The middle run's
worst path (``res_ready`` to ``res_valid``, 3 gates) moved with the placement, and the last
run is on newer RTL, so the slack of the middle column compares with neither.

The region beside lane 3
------------------------

A trial global route of the first placement did not finish::

    [WARNING GRT-1285] 540 nets must cross the edge of the area from (871.2, 1692.0) to
    (2916.5, 2925.7) um, but at these settings the router counts 120 tracks across it

The top's region beside lane 3 is closed on three sides: lane 3 on the left, the notch on
the right, and the two user-state SRAMs below, which span the region's whole width and
block Metal1 to Metal4. Only TopMetal1 over the SRAMs reaches it. The placer had spread
928 of the matcher's 2,334 cells and 5,000 other gates into it at the elbow's density.
The region above the FIFO SRAM is now a placement blockage, the SRAMs sit as far left as
lane 3's pin span allows (a 21.9 um channel at the elbow), and the density target rose
from 0.55 to 0.65 so that the matcher packs at the elbow. The trial route then finished.

Port buffers
------------

An earlier run, with a stand-in lane 1,391 um tall, missed on the result outputs by
0.46 ns: the port buffer of
``res_data[25]`` stood at (1090, 4) um, in the channel between lanes 2 and 1, and drove
1 mm of unbuffered wire to its pin under the corridor (2.12 ns). The flow's repair leaves
the nets of port buffers alone, so after global placement every port buffer is moved
beside its pin and the wire across the die becomes an inner net that repair buffers.
``scan_en``, ``test_mode`` and the lanes' scan outputs get their buffers there too.

Open
----

- Congestion is left near the elbow and over the upper user-state SRAM, where the window,
  report and answer buses meet; detailed routing has not been tried.
- One Metal1 rail beside the FIFO SRAM has no via to the straps (PDN-0257).
- The top's shift mode is timed with the lane's functional views; the lane's shift views
  are not yet used.

# Exceptions to the frozen check of the lane-enable ECO. Written by flow/eco/frozen_except.py
# from the list that the ECO stage leaves in its reports; make eco-except writes it again.
[frozen]
except = [
  # cells of the frozen layout that the ECO removed: gates and diodes left without a load (187)
  "_25906_",
  "_25909_",
  "_25912_",
  "_25913_",
  "_25915_",
  "_25916_",
  "_25917_",
  "_25918_",
  "_25920_",
  "_25921_",
  "_25922_",
  "_25923_",
  "_25924_",
  "_25925_",
  "_25926_",
  "_25927_",
  "_25929_",
  "_25930_",
  "_25931_",
  "_25932_",
  "_25933_",
  "_25934_",
  "_25935_",
  "_25936_",
  "_25937_",
  "_25938_",
  "_25940_",
  "_25941_",
  "_25942_",
  "_25943_",
  "_25944_",
  "_25945_",
  "_25947_",
  "_25948_",
  "_25950_",
  "_25951_",
  "_25952_",
  "_25953_",
  "_25954_",
  "_25955_",
  "_25956_",
  "_25962_",
  "_25963_",
  "_25964_",
  "_25966_",
  "_25967_",
  "_25992_",
  "_25993_",
  "_25994_",
  "_26186_",
  "_26187_",
  "_26188_",
  "_26189_",
  "_26190_",
  "_26192_",
  "_26193_",
  "_26194_",
  "_26196_",
  "_26197_",
  "_26198_",
  "_26199_",
  "_26200_",
  "_26201_",
  "_26202_",
  "_26203_",
  "_26204_",
  "_26205_",
  "_26359_",
  "_26360_",
  "_26362_",
  "_26365_",
  "_26368_",
  "_26370_",
  "_26371_",
  "_26372_",
  "_26374_",
  "_26377_",
  "_26378_",
  "_26382_",
  "_26386_",
  "_26391_",
  "_26392_",
  "_26393_",
  "_26394_",
  "_26395_",
  "_26396_",
  "_26400_",
  "_26405_",
  "_26406_",
  "_26410_",
  "_26425_",
  "_26430_",
  "_26431_",
  "_26449_",
  "_26450_",
  "_26475_",
  "_26482_",
  "_26483_",
  "_26494_",
  "_26495_",
  "_26517_",
  "_27111_",
  "_27124_",
  "_27126_",
  "_27127_",
  "_27128_",
  "_27129_",
  "_27141_",
  "_27145_",
  "_27146_",
  "_27148_",
  "_27157_",
  "_27158_",
  "_27161_",
  "_27168_",
  "_27182_",
  "_27184_",
  "_27192_",
  "_27193_",
  "_27194_",
  "_27196_",
  "_27205_",
  "_27213_",
  "_27214_",
  "_27215_",
  "_27216_",
  "_27886_",
  "_28335_",
  "_28336_",
  "_28337_",
  "_37449_",
  "_37451_",
  "_37452_",
  "_37453_",
  "_37456_",
  "_37457_",
  "_37460_",
  "_37461_",
  "_37462_",
  "_37465_",
  "_37466_",
  "_37811_",
  "_37814_",
  "_37815_",
  "_37816_",
  "_37817_",
  "_37818_",
  "_37821_",
  "_37822_",
  "_37826_",
  "_37827_",
  "_37828_",
  "_37829_",
  "_37830_",
  "_37831_",
  "_37832_",
  "_37833_",
  "_37835_",
  "_37836_",
  "_37838_",
  "_38008_",
  "_38009_",
  "_38010_",
  "_38011_",
  "_38012_",
  "fanout3910",
  "fanout3911",
  "fanout3912",
  "fanout3927",
  "fanout3928",
  "fanout3929",
  "fanout3936",
  "fanout8616",
  "load_slew3208",
  "load_slew5477",
  "rebuffer7185",
  "rebuffer7186",
  "rebuffer7654",
  "rebuffer7655",
  "rebuffer7656",
  "rebuffer850",
  "rebuffer851",
  "rebuffer852",
  "rebuffer853",
  "rebuffer854",
  "rebuffer855",
  "rebuffer856",
  # the new flops, new sinks of the clock tree (8)
  "u_regs.lane_enable\\[0\\]$_DFFE_PP1P_",
  "u_dispatch.enabled\\[0\\]$_DFF_PP1_",
  "u_regs.lane_enable\\[2\\]$_DFFE_PP1P_",
  "u_dispatch.enabled\\[2\\]$_DFF_PP1_",
  "u_regs.lane_enable\\[1\\]$_DFFE_PP1P_",
  "u_dispatch.enabled\\[1\\]$_DFF_PP1_",
  "u_regs.lane_enable\\[3\\]$_DFFE_PP1P_",
  "u_dispatch.enabled\\[3\\]$_DFF_PP1_",
  # the new leaf buffer of the clock tree that clocks them (1)
  "eco_clock_leaf",
]

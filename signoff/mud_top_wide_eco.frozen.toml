# Exceptions to the frozen check of the lane-enable ECO. Written by flow/eco/frozen_except.py
# from the list that the ECO stage leaves in its reports; make eco-except writes it again.
[frozen]
except = [
  # cells of the frozen layout that the ECO removed: gates and diodes left without a load (178)
  "_26181_",
  "_26184_",
  "_26187_",
  "_26188_",
  "_26190_",
  "_26191_",
  "_26192_",
  "_26194_",
  "_26195_",
  "_26196_",
  "_26197_",
  "_26198_",
  "_26199_",
  "_26200_",
  "_26203_",
  "_26204_",
  "_26205_",
  "_26206_",
  "_26207_",
  "_26208_",
  "_26209_",
  "_26210_",
  "_26211_",
  "_26213_",
  "_26214_",
  "_26215_",
  "_26216_",
  "_26217_",
  "_26218_",
  "_26219_",
  "_26221_",
  "_26222_",
  "_26224_",
  "_26225_",
  "_26226_",
  "_26227_",
  "_26228_",
  "_26229_",
  "_26231_",
  "_26234_",
  "_26235_",
  "_26236_",
  "_26238_",
  "_26239_",
  "_26241_",
  "_26242_",
  "_26243_",
  "_26244_",
  "_26449_",
  "_26450_",
  "_26452_",
  "_26453_",
  "_26455_",
  "_26456_",
  "_26457_",
  "_26459_",
  "_26460_",
  "_26462_",
  "_26463_",
  "_26464_",
  "_26465_",
  "_26466_",
  "_26545_",
  "_26607_",
  "_26611_",
  "_26614_",
  "_26615_",
  "_26616_",
  "_26676_",
  "_26677_",
  "_26679_",
  "_26680_",
  "_26681_",
  "_26685_",
  "_26686_",
  "_26719_",
  "_26720_",
  "_26726_",
  "_26727_",
  "_26738_",
  "_26739_",
  "_26740_",
  "_26741_",
  "_26746_",
  "_26752_",
  "_26753_",
  "_26766_",
  "_26767_",
  "_26784_",
  "_26785_",
  "_26820_",
  "_26821_",
  "_27398_",
  "_27400_",
  "_27401_",
  "_27402_",
  "_27405_",
  "_27427_",
  "_27442_",
  "_27449_",
  "_27471_",
  "_27473_",
  "_27476_",
  "_27477_",
  "_28628_",
  "_28629_",
  "_28630_",
  "_28631_",
  "_28632_",
  "_28633_",
  "_37578_",
  "_37580_",
  "_37581_",
  "_37582_",
  "_37586_",
  "_37587_",
  "_37589_",
  "_37590_",
  "_37591_",
  "_37594_",
  "_37595_",
  "_37821_",
  "_37826_",
  "_37827_",
  "_37828_",
  "_37829_",
  "_37830_",
  "_37832_",
  "_37834_",
  "_37835_",
  "_37836_",
  "_37837_",
  "_37838_",
  "_37839_",
  "_37840_",
  "_37841_",
  "_37842_",
  "_37843_",
  "_37844_",
  "_37845_",
  "_37846_",
  "_37847_",
  "_37848_",
  "_38015_",
  "_38016_",
  "_38017_",
  "_38018_",
  "_38019_",
  "_38020_",
  "_38021_",
  "fanout3866",
  "fanout3900",
  "fanout3901",
  "fanout3902",
  "fanout3903",
  "fanout3922",
  "fanout3923",
  "fanout3930",
  "fanout8808",
  "input1268",
  "load_slew5428",
  "load_slew5429",
  "load_slew5743",
  "load_slew5866",
  "rebuffer7408",
  "rebuffer7409",
  "rebuffer7751",
  "rebuffer7810",
  "rebuffer851",
  "rebuffer852",
  "rebuffer853",
  "rebuffer854",
  "rebuffer855",
  "rebuffer856",
  "rebuffer857",
  "remap7983",
  "remap7998",
  "remap8030",
  # the new flops, new sinks of the clock tree (8)
  "u_regs.lane_enable\\[3\\]$_DFFE_PP1P_",
  "u_dispatch.enabled\\[3\\]$_DFF_PP1_",
  "u_regs.lane_enable\\[2\\]$_DFFE_PP1P_",
  "u_dispatch.enabled\\[2\\]$_DFF_PP1_",
  "u_regs.lane_enable\\[1\\]$_DFFE_PP1P_",
  "u_dispatch.enabled\\[1\\]$_DFF_PP1_",
  "u_regs.lane_enable\\[0\\]$_DFFE_PP1P_",
  "u_dispatch.enabled\\[0\\]$_DFF_PP1_",
  # the new leaf buffer of the clock tree that clocks them (1)
  "eco_clock_leaf",
]

name,figure,value
mud_lane,bench_bins_per_cycle,1
mud_lane,bench_lane_window_cycles,13554
mud_lane,bench_match_round_trip_cycles,8
mud_lane,bench_sf7_window_cycles,1493
mud_lane,cell_area_um2,388900
mud_lane,core_area_um2,1.05126e+06
mud_lane,die_area_um2,1.06251e+06
mud_lane,excepted_endpoints,5328
mud_lane,exceptions,7
mud_lane,hold_slack_ns,0.081675
mud_lane,max_delays_ns,27.692
mud_lane,period_ns,7.692
mud_lane,power_mw,18.5419
mud_lane,setup_slack_ns,0.792809
mud_lane,synth_cells,22339
mud_lane,timed_endpoints,19282
mud_lane,wire_length_um,1.26501e+06
mud_lane_fast,bench_bins_per_cycle,2
mud_lane_fast,bench_lane_window_cycles,6873
mud_lane_fast,bench_sf7_window_cycles,833
mud_lane_fast,cell_area_um2,499067
mud_lane_fast,core_area_um2,1.22309e+06
mud_lane_fast,die_area_um2,1.23519e+06
mud_lane_fast,excepted_endpoints,5930
mud_lane_fast,exceptions,7
mud_lane_fast,hold_slack_ns,0.090555
mud_lane_fast,max_delays_ns,26.666
mud_lane_fast,period_ns,6.666
mud_lane_fast,power_mw,37.7941
mud_lane_fast,setup_slack_ns,0.170162
mud_lane_fast,synth_cells,31306
mud_lane_fast,timed_endpoints,21389
mud_lane_fast,wire_length_um,1.63701e+06
mud_lane_wide,bench_bins_per_cycle,2
mud_lane_wide,bench_lane_window_cycles,6876
mud_lane_wide,bench_match_round_trip_cycles,8
mud_lane_wide,bench_sf7_window_cycles,837
mud_lane_wide,cell_area_um2,496859
mud_lane_wide,core_area_um2,1.2161e+06
mud_lane_wide,die_area_um2,1.22817e+06
mud_lane_wide,excepted_endpoints,5930
mud_lane_wide,exceptions,7
mud_lane_wide,hold_slack_ns,0.104649
mud_lane_wide,max_delays_ns,27.692
mud_lane_wide,period_ns,7.692
mud_lane_wide,power_mw,22.1234
mud_lane_wide,setup_slack_ns,0.856953
mud_lane_wide,synth_cells,30826
mud_lane_wide,timed_endpoints,21389
mud_lane_wide,wire_length_um,1.73903e+06
mud_top,bench_bins_per_cycle,1
mud_top,bench_lane_window_cycles,13554
mud_top,bench_match_round_trip_cycles,8
mud_top,bench_sf7_window_cycles,1493
mud_top,cell_area_um2,505221
mud_top,core_area_um2,7.95575e+06
mud_top,die_area_um2,7.9884e+06
mud_top,excepted_endpoints,11866
mud_top,exceptions,15
mud_top,hold_slack_ns,0.101548
mud_top,lane_window_bin_cycles,13554
mud_top,max_delays_ns,47.692
mud_top,period_ns,7.692
mud_top,power_mw,93.5314
mud_top,setup_slack_ns,1.26337
mud_top,sf7_window_bin_cycles,1493
mud_top,synth_cells,22257
mud_top,timed_endpoints,28690
mud_top,wire_length_um,2.3298e+06
mud_top_fast,bench_bins_per_cycle,2
mud_top_fast,bench_lane_window_cycles,6876
mud_top_fast,bench_match_round_trip_cycles,8
mud_top_fast,bench_sf7_window_cycles,837
mud_top_fast,bench_three_lane_workload_cycles,71510
mud_top_fast,cell_area_um2,510396
mud_top_fast,core_area_um2,9.11268e+06
mud_top_fast,die_area_um2,9.1474e+06
mud_top_fast,excepted_endpoints,11890
mud_top_fast,exceptions,15
mud_top_fast,hold_slack_ns,0.099814
mud_top_fast,max_delays_ns,46.666
mud_top_fast,period_ns,6.666
mud_top_fast,power_mw,173.814
mud_top_fast,setup_slack_ns,0.579234
mud_top_fast,synth_cells,22360
mud_top_fast,timed_endpoints,28746
mud_top_fast,wire_length_um,2.3186e+06
mud_top_wide,bench_bins_per_cycle,2
mud_top_wide,bench_lane_window_cycles,6876
mud_top_wide,bench_match_round_trip_cycles,8
mud_top_wide,bench_sf7_window_cycles,837
mud_top_wide,cell_area_um2,508146
mud_top_wide,core_area_um2,9.06595e+06
mud_top_wide,die_area_um2,9.10061e+06
mud_top_wide,excepted_endpoints,11866
mud_top_wide,exceptions,15
mud_top_wide,hold_slack_ns,0.084816
mud_top_wide,max_delays_ns,47.692
mud_top_wide,period_ns,7.692
mud_top_wide,power_mw,108.305
mud_top_wide,setup_slack_ns,0.909278
mud_top_wide,synth_cells,22359
mud_top_wide,timed_endpoints,28690
mud_top_wide,wire_length_um,2.30364e+06
mud_top_wide_eco,bench_bins_per_cycle,2
mud_top_wide_eco,bench_lane_window_cycles,6876
mud_top_wide_eco,bench_match_round_trip_cycles,8
mud_top_wide_eco,bench_sf7_window_cycles,837
mud_top_wide_eco,bench_three_lane_workload_cycles,71510
mud_top_wide_eco,cell_area_um2,509210
mud_top_wide_eco,core_area_um2,9.06595e+06
mud_top_wide_eco,die_area_um2,9.10061e+06
mud_top_wide_eco,excepted_endpoints,11890
mud_top_wide_eco,exceptions,15
mud_top_wide_eco,hold_slack_ns,0.086739
mud_top_wide_eco,max_delays_ns,47.692
mud_top_wide_eco,period_ns,7.692
mud_top_wide_eco,power_mw,108.375
mud_top_wide_eco,setup_slack_ns,0.341671
mud_top_wide_eco,synth_cells,22342
mud_top_wide_eco,timed_endpoints,28746
mud_top_wide_eco,wire_length_um,2.32859e+06

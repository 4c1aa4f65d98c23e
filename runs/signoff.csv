name,figure,value
mud_lane,bench_bins_per_cycle,1
mud_lane,bench_lane_window_cycles,13554
mud_lane,bench_match_round_trip_cycles,8
mud_lane,bench_sf7_window_cycles,1493
mud_lane,cell_area_um2,384130
mud_lane,core_area_um2,1.05126e+06
mud_lane,die_area_um2,1.06251e+06
mud_lane,excepted_endpoints,5328
mud_lane,exceptions,7
mud_lane,hold_slack_ns,0.076592
mud_lane,max_delays_ns,27.692
mud_lane,period_ns,7.692
mud_lane,power_mw,18.6126
mud_lane,setup_slack_ns,0.496253
mud_lane,synth_cells,22339
mud_lane,timed_endpoints,19282
mud_lane,wire_length_um,1.20719e+06
mud_top,bench_bins_per_cycle,1
mud_top,bench_lane_window_cycles,13554
mud_top,bench_match_round_trip_cycles,8
mud_top,bench_sf7_window_cycles,1493
mud_top,cell_area_um2,530111
mud_top,core_area_um2,8.5328e+06
mud_top,die_area_um2,8.5328e+06
mud_top,excepted_endpoints,11869
mud_top,exceptions,17
mud_top,hold_slack_ns,0.014653
mud_top,lane_window_bin_cycles,13554
mud_top,max_delays_ns,113.384
mud_top,period_ns,7.692
mud_top,power_mw,94.2536
mud_top,setup_slack_ns,-0.197166
mud_top,sf7_window_bin_cycles,1493
mud_top,synth_cells,22288
mud_top,timed_endpoints,28675
mud_top,wire_length_um,3.30684e+06

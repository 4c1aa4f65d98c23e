name,figure,value
mud_lane,bench_bins_per_cycle,1
mud_lane,bench_lane_window_cycles,13554
mud_lane,bench_match_round_trip_cycles,8
mud_lane,bench_sf7_window_cycles,1493
mud_lane,cell_area_um2,384695
mud_lane,core_area_um2,1.05126e+06
mud_lane,die_area_um2,1.06251e+06
mud_lane,excepted_endpoints,5328
mud_lane,exceptions,7
mud_lane,hold_slack_ns,0.088335
mud_lane,max_delays_ns,27.692
mud_lane,period_ns,7.692
mud_lane,power_mw,18.701
mud_lane,setup_slack_ns,0.269562
mud_lane,synth_cells,22339
mud_lane,timed_endpoints,19282
mud_lane,wire_length_um,1.21773e+06

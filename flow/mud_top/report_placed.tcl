# Placed timing of mud_top, slow corner
set results $::env(TOP_RESULTS)
set reports $::env(TOP_BUILD)/reports
set kit $::env(TOP_KIT)

read_liberty $kit/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $::env(LANE_VIEWS)/mud_lane_slow.lib
foreach sram $::env(TOP_SRAMS) {
  read_liberty $::env(TOP_SRAM_DIR)/lib/${sram}_slow_1p08V_125C.lib
}
read_db $results/3_place.odb
read_sdc $::env(TOP_SDC)
set ::env(RC_CORNER) slow
source $::env(LAYER_RC_TCL)
estimate_parasitics -placement

# Cells of the top's own, by kind
set block [ord::get_db_block]
set counts {}
foreach inst [$block getInsts] {
  dict incr counts [[$inst getMaster] getName]
}
set scan_flops 0
set buffers 0
set cells 0
dict for {name count} $counts {
  if {[string match sg13g2_sdf* $name]} { incr scan_flops $count }
  if {[string match sg13g2_buf* $name]} { incr buffers $count }
  if {[string match sg13g2_* $name] && ![string match sg13g2_fill* $name]} { incr cells $count }
}

set out [open $reports/placed_timing.rpt w]
puts $out "cells $cells: $scan_flops scan flops, $buffers buffers"
puts $out "wns [format %.3f [worst_slack -max]]"
puts $out "tns [format %.3f [total_negative_slack -max]]"
puts $out "worst hold [format %.3f [worst_slack -min]]"
close $out

# Worst paths, every endpoint, and the matcher's paths in and out
report_checks -path_delay max -group_path_count 300 -endpoint_path_count 1 -sort_by_slack -format end \
  > $reports/placed_endpoints.rpt
report_checks -path_delay max -group_path_count 30 -endpoint_path_count 1 -sort_by_slack \
  -fields {fanout cap slew} > $reports/placed_paths.rpt
set matcher [get_cells u_matcher.*]
report_checks -path_delay max -to $matcher -group_path_count 10 -endpoint_path_count 1 -sort_by_slack \
  -fields {fanout cap slew} > $reports/placed_matcher.rpt
report_checks -path_delay max -from $matcher -group_path_count 10 -endpoint_path_count 1 -sort_by_slack \
  -fields {fanout cap slew} >> $reports/placed_matcher.rpt
# Hops of the match round trip and the window broadcast, for each lane
close [open $reports/placed_round_trip.rpt w]
foreach lane {0 1 2 3} {
  set relay "g_lane\\\[$lane\\\]"
  report_checks -path_delay max -from [get_cells $relay.u_report_relay.*] -to $matcher \
    -format end -group_path_count 1 >> $reports/placed_round_trip.rpt
  report_checks -path_delay max -from [get_cells u_tracker.*] -to [get_cells $relay.u_answer_relay.*] \
    -format end -group_path_count 1 >> $reports/placed_round_trip.rpt
  report_checks -path_delay max -from [get_cells u_dispatch.*] -to [get_cells $relay.u_window_relay.*] \
    -format end -group_path_count 1 >> $reports/placed_round_trip.rpt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/placed_electrical.rpt

# Placed layout for the floorplan check, the picture and the early sign-off
write_def $::env(TOP_BUILD)/placed/mud_top.def
write_verilog $::env(TOP_BUILD)/placed/mud_top.v

# Congestion: a trial global route of the placed top, not kept
source $::env(TOP_FASTROUTE)
if {[catch {global_route -congestion_report_file $reports/placed_congestion.rpt} message]} {
  puts "congestion: $message"
}

puts "report: wrote $reports/placed_timing.rpt and $::env(TOP_BUILD)/placed/mud_top.def"

# Timing and utilization of mud_lane at the slow corner, one stage and mode a session
set results $::env(LANE_RESULTS)
set stage $::env(LANE_STAGE)
set reports $::env(LANE_BUILD)/reports/${stage}_$::env(LANE_MODE)
file mkdir $reports
set sram $::env(LANE_SRAM)

read_liberty $::env(LANE_KIT)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $::env(LANE_SRAM_DIR)/lib/${sram}_slow_1p08V_125C.lib
read_db $results/$stage.odb

# After the tree, port budgets count from the mean register arrival
if {$stage ne "3_place"} {
  set ::clock_tree_built 1
}
read_sdc $::env([dict get {func LANE_SDC shift LANE_SHIFT_SDC} $::env(LANE_MODE)])
if {$stage ne "3_place"} {
  set_propagated_clock [all_clocks]
}
set ::env(RC_CORNER) slow
source $::env(LAYER_RC_TCL)
estimate_parasitics -placement

# Utilization: placed standard cells over the core less the SRAM footprints
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set sram_area 0.0
set counts {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  set name [$master getName]
  if {[$master isBlock]} {
    set sram_area [expr {$sram_area + $area}]
  } elseif {![string match sg13g2_fill* $name] && ![string match sg13g2_decap* $name]} {
    set cell_area [expr {$cell_area + $area}]
    dict incr counts $name
  }
}
set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / double($dbu * $dbu)}]
set scan_flops 0
set flops 0
set buffers 0
dict for {name count} $counts {
  if {[string match sg13g2_sdf* $name]} { incr scan_flops $count }
  if {[string match sg13g2_df* $name]} { incr flops $count }
  if {[string match sg13g2_buf* $name]} { incr buffers $count }
}

set out [open $reports/timing.rpt w]
puts $out [format "utilization %.1f%% (%.0f um2 of cells over %.0f um2 of core less %.0f um2 of SRAMs)" \
  [expr {100 * $cell_area / ($core_area - $sram_area)}] $cell_area $core_area $sram_area]
puts $out [format "cells %d: %d scan flops, %d plain flops, %d buffers" \
  [tcl::mathop::+ {*}[dict values $counts]] $scan_flops $flops $buffers]
puts $out "core [format %.2f [expr {[$core dx] / double($dbu)}]] x [format %.2f [expr {[$core dy] / double($dbu)}]] um"
puts $out "wns [format %.3f [worst_slack -max]]"
puts $out "tns [format %.3f [total_negative_slack -max]]"
puts $out "worst hold [format %.3f [worst_slack -min]]"
close $out

# Paths: the worst overall, the SRAM read paths and the SRAM inputs
report_checks -path_delay max -group_path_count 300 -endpoint_path_count 1 -sort_by_slack -format end \
  > $reports/endpoints.rpt
report_checks -path_delay max -group_path_count 250 -endpoint_path_count 1 -sort_by_slack -fields {fanout cap slew} \
  > $reports/paths.rpt
foreach unit {u_window_memory u_spectrum_a u_spectrum_b} {
  report_checks -path_delay max -through [get_pins $unit.u_macro/A_DOUT*] -fields {fanout cap slew} \
    >> $reports/sram_reads.rpt
  report_checks -path_delay max -to [get_pins $unit.u_macro/A_*] -fields {fanout cap slew} \
    >> $reports/sram_inputs.rpt
}
report_clock_skew > $reports/clock_skew.rpt
report_clock_latency > $reports/clock_latency.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/electrical.rpt
puts "report: wrote $reports/timing.rpt"

# Timing of a mud_top stage at one corner
set kit $::env(TOP_KIT)
set corner $::env(TOP_CORNER)
set reports $::env(TOP_BUILD)/reports

# Read the corner's libraries, the lane's view among them
set libraries {
  slow {sg13g2_stdcell_slow_1p08V_125C slow_1p08V_125C}
  fast {sg13g2_stdcell_fast_1p32V_m40C fast_1p32V_m55C}
}
lassign [dict get $libraries $corner] cells sram_corner
read_liberty $kit/lib/$cells.lib
read_liberty $::env(LANE_VIEWS)/mud_lane_$corner.lib
foreach sram $::env(TOP_SRAMS) {
  read_liberty $::env(TOP_SRAM_DIR)/lib/${sram}_$sram_corner.lib
}
read_db $::env(TOP_RESULTS)/$::env(TOP_STAGE).odb

# Time with the built tree, on extracted wires once routed
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
set_propagated_clock [all_clocks]
set ::env(RC_CORNER) $corner
source $::env(LAYER_RC_TCL)
if {$::env(TOP_STAGE) eq "6_final"} {
  rc_corner_spef $::env(TOP_RESULTS)/6_final.spef $corner $reports/routed_$corner.spef
  read_spef $reports/routed_$corner.spef
  file delete $reports/routed_$corner.spef
} else {
  estimate_parasitics -placement
}

set name [expr {$::env(TOP_STAGE) eq "6_final" ? "routed" : $::env(TOP_STAGE)}]
set out [open $reports/${name}_$corner.rpt w]
puts $out "corner $corner, stage $::env(TOP_STAGE)"
puts $out "setup wns [format %.3f [worst_slack -max]] tns [format %.3f [total_negative_slack -max]]"
puts $out "hold wns [format %.3f [worst_slack -min]] tns [format %.3f [total_negative_slack -min]]"

# Clock arrival at each lane's clock pin against its boundary registers
foreach lane {0 1 2 3} {
  set pin [get_pins "g_lane\\\[$lane\\\].u_lane/clk"]
  set relays [get_pins -of_objects [get_cells "g_lane\\\[$lane\\\].u_*_relay.*"] -filter "is_clock"]
  set arrivals [lmap relay $relays { get_property $relay arrival_max_rise }]
  set arrivals [lsort -real [lsearch -all -inline -not $arrivals {}]]
  if {[llength $arrivals]} {
    puts $out [format "lane %d: clock pin %.3f ns, boundary registers %.3f to %.3f ns" $lane \
      [get_property $pin arrival_max_rise] [lindex $arrivals 0] [lindex $arrivals end]]
  }
}
close $out

report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -sort_by_slack \
  -fields {fanout cap slew} > $reports/${name}_${corner}_setup.rpt
report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 -sort_by_slack \
  -fields {fanout cap slew} > $reports/${name}_${corner}_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/${name}_${corner}_electrical.rpt
puts "report: wrote $reports/${name}_$corner.rpt"

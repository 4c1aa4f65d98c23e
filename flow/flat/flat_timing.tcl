# Flat timing of mud_top with its four lanes, one mode and corner a session

set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set out_dir $::env(FLAT_OUT)
file mkdir $out_dir

# Read the corner's libraries and both netlists, and link the lanes as netlists
foreach lib $::env(FLAT_LIBS) {
  read_liberty $lib
}
read_verilog $::env(FLAT_LANE_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
link_design -hier mud_top

# Read the top's parasitics, then the lane's on each lane instance
read_spef $::env(FLAT_TOP_SPEF)
set lanes {0 1 2 3}
foreach lane $lanes {
  read_spef -path "g_lane\\\[$lane\\\].u_lane" $::env(FLAT_LANE_SPEF)
}

# Read the mode's constraints, with clocks through the trees once both levels have them
set propagated [expr {$::env(FLAT_CLOCKS) eq "propagated"}]
if {$propagated} {
  set ::clock_tree_built 1
}
read_sdc $::env(FLAT_SDC)
if {$propagated} {
  set_propagated_clock [all_clocks]
}
report_parasitic_annotation -report_unannotated > $out_dir/annotation.rpt
set file [open $out_dir/annotation.rpt]
set missing [lsearch -all -inline -regexp [split [read $file] \n] {^ \S}]
close $file
set ties [llength [lsearch -all -regexp $missing {/L_(LO|HI)$}]]

proc ns {seconds} {
  format %.3f [expr {$seconds * 1e9}]
}

proc endpoint_count {delay} {
  llength [find_timing_paths -path_delay $delay -group_path_count 100000 -endpoint_path_count 1 -slack_max -0.001]
}

# Whole design
set summary [open $out_dir/summary.rpt w]
puts $summary "mode $mode, corner $corner"
puts $summary "clocks: $::env(FLAT_CLOCKS)"
foreach description $::env(FLAT_PARASITICS) {
  set file [open $description]
  set line [lsearch -inline [split [read $file] \n] "$corner *"]
  close $file
  if {$line eq ""} {
    error "flat: $description does not describe the $corner corner"
  }
  puts $summary "parasitics: [file rootname [file tail $description]] [lrange $line 1 end]"
}
puts $summary "drivers without parasitics: [llength $missing], of which $ties tie cells"
puts $summary ""
puts $summary [format "%-8s %9s %11s %11s" check "wns (ns)" "tns (ns)" "failing"]
puts $summary [format "%-8s %9.3f %11.3f %11d" setup [worst_slack -max] [total_negative_slack -max] \
  [endpoint_count max]]
puts $summary [format "%-8s %9.3f %11.3f %11d" hold [worst_slack -min] [total_negative_slack -min] \
  [endpoint_count min]]

# Five worst endpoints of each path group, the worst path of each in full, then the worst twenty
report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -format end > $out_dir/groups.rpt
report_checks -path_delay min -group_path_count 5 -endpoint_path_count 1 -format end >> $out_dir/groups.rpt
report_checks -path_delay max -group_path_count 1 -format full_clock_expanded > $out_dir/group_paths.rpt
report_checks -path_delay min -group_path_count 1 -format full_clock_expanded >> $out_dir/group_paths.rpt
set file [open $out_dir/groups.rpt]
puts $summary ""
puts $summary [string trim [read $file]]
close $file
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -sort_by_slack -format end \
  > $out_dir/endpoints.rpt
report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 -sort_by_slack -format end \
  >> $out_dir/endpoints.rpt

# Data pins of each lane, its clock pin left out
set boundary {}
foreach lane $lanes {
  set pins [get_pins "g_lane?$lane?.u_lane/*"]
  dict set boundary $lane [lsearch -all -inline -not -glob [lmap pin $pins { get_full_name $pin }] */clk]
}

# Worst paths that cross each lane's boundary, in either direction
puts $summary ""
puts $summary [format "%-6s %16s %16s %8s" lane "setup wns (ns)" "hold wns (ns)" paths]
set all_pins {}
close [open $out_dir/boundary_paths.rpt w]
foreach lane $lanes {
  set pins [get_pins [dict get $boundary $lane]]
  lappend all_pins {*}$pins
  set late [find_timing_paths -through $pins -path_delay max -group_path_count 100000 -endpoint_path_count 1]
  set early [find_timing_paths -through $pins -path_delay min -group_path_count 100000 -endpoint_path_count 1]
  if {![llength $late] || ![llength $early]} {
    error "flat: no timed path crosses the boundary of lane $lane"
  }
  set worst_late [tcl::mathfunc::min {*}[lmap end $late { $end slack }]]
  set worst_early [tcl::mathfunc::min {*}[lmap end $early { $end slack }]]
  puts $summary [format "%-6s %16s %16s %8d" $lane [ns $worst_late] [ns $worst_early] [llength $late]]
  report_checks -through $pins -path_delay max -group_path_count 3 -endpoint_path_count 1 \
    -sort_by_slack -format full_clock_expanded >> $out_dir/boundary_paths.rpt
  report_checks -through $pins -path_delay min -group_path_count 3 -endpoint_path_count 1 \
    -sort_by_slack -format full_clock_expanded >> $out_dir/boundary_paths.rpt
}
report_checks -through $all_pins -path_delay max -group_path_count 20 -endpoint_path_count 1 \
  -sort_by_slack -format end > $out_dir/boundary_endpoints.rpt
report_checks -through $all_pins -path_delay min -group_path_count 20 -endpoint_path_count 1 \
  -sort_by_slack -format end >> $out_dir/boundary_endpoints.rpt

# Release of rst_n at each lane's reset synchronizer, and the worst of all reset pins that the
# lane's rst_n reaches (in shift, through the synchronizer's bypass)
puts $summary ""
puts $summary [format "%-6s %-12s %12s %8s  %s" lane reset "slack (ns)" pins endpoint]
close [open $out_dir/reset_paths.rpt w]
foreach lane $lanes {
  set lane_pin [get_pins "g_lane?$lane?.u_lane/rst_n"]
  set synchronizer [get_pins "g_lane?$lane?.u_lane/u_reset_sync.*/RESET_B"]
  if {[llength $lane_pin] != 1 || [llength $synchronizer] != 2} {
    error "flat: lane $lane has no rst_n pin or no two-stage reset synchronizer"
  }
  foreach {kind to} [list synchronizer $synchronizer lane {}] {
    set options [list -from [get_ports rst_n] -through $lane_pin -path_delay max \
      -group_path_count 100000 -endpoint_path_count 1]
    if {[llength $to]} {
      lappend options -to $to
    }
    set ends [find_timing_paths {*}$options]
    if {![llength $ends]} {
      error "flat: no timed path from rst_n to the $kind reset pins of lane $lane"
    }
    set worst [lindex $ends 0]
    foreach end $ends {
      if {[$end slack] < [$worst slack]} {
        set worst $end
      }
    }
    puts $summary [format "%-6s %-12s %12s %8d  %s" $lane $kind [ns [$worst slack]] [llength $ends] \
      [get_full_name [get_property $worst endpoint]]]
    report_checks {*}[lreplace $options 7 7 1] -format full_clock_expanded \
      >> $out_dir/reset_paths.rpt
  }
}

# Skew on the hops between the spine's relay registers and the lane's port registers: the
# capture register's clock latency less the launch register's, both as late rising arrivals at
# their clock pins, for the earliest path into each endpoint
proc clock_pin {pin} {
  foreach candidate [get_pins -of_objects [get_property $pin instance]] {
    if {[get_property $candidate is_register_clock]} {
      return $candidate
    }
  }
  error "flat: [get_full_name $pin] is on no register"
}

puts $summary ""
puts $summary [format "%-6s %-8s %6s %20s %20s %15s %10s %10s" lane hop paths "launch latency (ns)" \
  "capture latency (ns)" "skew (ns)" "setup (ns)" "hold (ns)"]
set skew_detail [open $out_dir/skew.rpt w]
puts $skew_detail "launch register, capture register, launch latency, capture latency, skew, hold slack (ns)"
set worst_skew 0.0
foreach lane $lanes {
  set pins [get_pins [dict get $boundary $lane]]
  set relays "g_lane?$lane?.u"
  foreach {hop from to} [list \
      window [get_cells ${relays}_window_relay.*] {} \
      report {} [get_cells ${relays}_report_relay.*] \
      answer [get_cells ${relays}_answer_relay.*] {}] {
    set options [list -through $pins -path_delay min -group_path_count 100000 -endpoint_path_count 1]
    if {[llength $from]} {
      lappend options -from $from
    }
    if {[llength $to]} {
      lappend options -to $to
    }
    set ends [find_timing_paths {*}$options]
    set late [find_timing_paths {*}[lreplace $options 3 3 max]]
    if {![llength $ends] || ![llength $late]} {
      error "flat: no path on the $hop hop of lane $lane"
    }
    set setup [tcl::mathfunc::min {*}[lmap end $late { get_property $end slack }]]
    set launches {}
    set captures {}
    set skews {}
    set slacks {}
    foreach end $ends {
      set launch_pin [clock_pin [get_property $end startpoint]]
      set capture_pin [clock_pin [get_property $end endpoint]]
      set launch [get_property $launch_pin arrival_max_rise]
      set capture [get_property $capture_pin arrival_max_rise]
      set skew [expr {$capture - $launch}]
      set slack [get_property $end slack]
      lappend launches $launch
      lappend captures $capture
      lappend skews $skew
      lappend slacks $slack
      puts $skew_detail "[get_full_name $launch_pin] [get_full_name $capture_pin]\
        [format "%.3f %.3f %.3f %.3f" $launch $capture $skew $slack]"
      set worst_skew [expr {max($worst_skew, abs($skew))}]
    }
    if {$propagated} {
      puts $summary [format "%-6s %-8s %6d %9.3f to %-8.3f %9.3f to %-8.3f %6.3f to %-6.3f %10.3f %10.3f" $lane \
        $hop [llength $ends] [tcl::mathfunc::min {*}$launches] [tcl::mathfunc::max {*}$launches] \
        [tcl::mathfunc::min {*}$captures] [tcl::mathfunc::max {*}$captures] \
        [tcl::mathfunc::min {*}$skews] [tcl::mathfunc::max {*}$skews] $setup [tcl::mathfunc::min {*}$slacks]]
    } else {
      puts $summary [format "%-6s %-8s %6d %20s %20s %15s %10.3f %10.3f" $lane $hop [llength $ends] ideal ideal - \
        $setup [tcl::mathfunc::min {*}$slacks]]
    }
  }
}
close $skew_detail
if {$propagated} {
  puts $summary "largest skew at the lane boundary [format %.3f $worst_skew] ns"

  # Insertion delay of each clock over all registers
  report_clock_latency > $out_dir/latency.rpt
  puts $summary ""
  set file [open $out_dir/latency.rpt]
  puts $summary [string trim [read $file]]
  close $file
} else {
  puts $summary "clocks are ideal: skew and insertion delay wait for both levels' clock trees"
}
puts $summary "done"
close $summary
puts "flat: wrote $out_dir/summary.rpt"

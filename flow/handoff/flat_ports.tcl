# Flat timing of mud_top with its lanes as netlists: top ports and lane pin groups
set out $::env(HANDOFF_OUT)

# Link both levels and read each level's parasitics, the lane's on every instance
foreach lib $::env(HANDOFF_LIBS) {
  read_liberty $lib
}
read_verilog $::env(HANDOFF_LANE_NETLIST)
read_verilog $::env(HANDOFF_TOP_NETLIST)
link_design -hier mud_top
read_spef $::env(HANDOFF_TOP_SPEF)
set lanes {0 1 2 3}
foreach lane $lanes {
  read_spef -path "g_lane\\\[$lane\\\].u_lane" $::env(HANDOFF_LANE_SPEF)
}

# Read the top's resolved constraints
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)
set_propagated_clock [all_clocks]

# Worst slack of the paths through each top port
set file [open $out/ports.tsv w]
puts $file "port\tdirection\tsetup_ns\thold_ns"
foreach port [concat [all_inputs] [all_outputs]] {
  set name [get_full_name $port]
  if {[llength [get_clocks -quiet $name]]} {
    continue
  }
  puts $file "$name\t[get_property $port direction]\t[get_property $port slack_max]\t[get_property $port slack_min]"
}
close $file

# Worst slack of the paths through each pin group of each lane
proc worst {pins delay} {
  set ends [find_timing_paths -through $pins -path_delay $delay -group_path_count 1 -endpoint_path_count 1]
  if {![llength $ends]} {
    return ""
  }
  format %.3f [tcl::mathfunc::min {*}[lmap end $ends { get_property $end slack }]]
}

set file [open $out/lane_groups.tsv w]
puts $file "lane\tgroup\tpins\tsetup_ns\thold_ns"
foreach lane $lanes {
  foreach group {win rpt ans cfg sts scan} {
    set pins [get_pins -quiet "g_lane?$lane?.u_lane/${group}_*"]
    if {![llength $pins]} {
      error "flat: lane $lane has no ${group}_ pins"
    }
    puts $file "$lane\t$group\t[llength $pins]\t[worst $pins max]\t[worst $pins min]"
  }
}
close $file
puts "flat: wrote $out/ports.tsv and $out/lane_groups.tsv"

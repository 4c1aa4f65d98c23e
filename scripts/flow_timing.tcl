# Timing of a level's last database in one mode for the flow check
set out $::env(FLOWCHECK_OUT)
file mkdir $out
set database $::env(FLOWCHECK_DB)
set sdc $::env(FLOWCHECK_SDC)

# Read each corner's libraries as the flow read them
set libraries [dict create]
foreach {corner library} $::env(FLOWCHECK_LIBS) {
  dict lappend libraries $corner $library
}
set corners [dict keys $libraries]
define_corners {*}$corners
dict for {corner files} $libraries {
  foreach library $files {
    read_liberty -corner $corner $library
  }
}
read_db $database

# Read the mode's constraints as sign-off does once the tree is built
set built [regexp {^[4-6]_} [file tail $database]]
if {$built} {
  set ::clock_tree_built 1
}
puts "flowcheck: reading $sdc"
read_sdc $sdc
puts "flowcheck: read $sdc"
if {$built} {
  set_propagated_clock [all_clocks]
}

# Take the extracted wires at each corner's RC, or estimate them before the router has run
set summary [open $out/timing.rpt w]
puts $summary "database $database"
puts $summary "sdc $sdc"
if {[file exists $::env(FLOWCHECK_SPEF)]} {
  source [file dirname [file normalize [info script]]]/../flow/common/rc_corners.tcl
  rc_corner_read_spef $::env(FLOWCHECK_SPEF) $out
  puts $summary "parasitics extracted"
} else {
  source $::env(FLOWCHECK_RC)
  estimate_parasitics -placement
  puts $summary "parasitics estimated from the placement"
}
dict for {corner files} $libraries {
  puts $summary "corner $corner $files"
}

# Worst setup and hold slack at each corner
foreach corner $corners {
  puts $summary "slack setup $corner [worst_slack -max -corner $corner]"
  puts $summary "slack hold $corner [worst_slack -min -corner $corner]"
  report_checks -path_delay max -corner $corner -group_path_count 5 -format end > $out/setup_$corner.rpt
  report_checks -path_delay min -corner $corner -group_path_count 5 -format end > $out/hold_$corner.rpt
}

# List the inputs that no cell reads, which check_setup counts as unconstrained endpoints
set unread {}
foreach port [all_inputs] {
  set net [get_nets -of_objects $port]
  if {![llength $net] || ![llength [get_pins -of_objects $net -filter "direction == input"]]} {
    lappend unread [get_full_name $port]
  }
}
puts $summary "unread_inputs [llength $unread]"
foreach name $unread {
  puts $summary "unread_input $name"
}

# Gaps in the constraints
check_setup -verbose > $out/check_setup.rpt
puts $summary "check_setup $out/check_setup.rpt"

# check_setup also lists a register pin whose only path starts at an unclocked input, such as
# a synchronizer fed straight from a reset port in shift mode. Note each that a maximum delay
# bounds, with its slack.
set listing [open $out/check_setup.rpt]
foreach line [split [read $listing] "\n"] {
  set name [string trim $line]
  if {![string match "  *" $line] || [string first / $name] < 0} continue
  set pin [get_pins -quiet $name]
  if {![llength $pin]} continue
  set path [find_timing_paths -to $pin -path_delay max]
  if {[llength $path]} {
    set slack [get_property $path slack]
    if {[string is double -strict $slack] && abs($slack) < 1e6} {
      puts $summary "bounded $name $slack"
    }
  }
}
close $listing

puts $summary "done"
close $summary
puts "flowcheck: wrote $out/timing.rpt"

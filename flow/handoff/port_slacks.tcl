# Port slacks of a routed level under one mode's constraints
set out $::env(HANDOFF_OUT)

# Load the corner
foreach lib $::env(HANDOFF_LIBS) {
  read_liberty $lib
}
read_db $::env(HANDOFF_DB)
read_spef $::env(HANDOFF_SPEF)

# Leave out clock reconvergence credit where asked, to compare delays that differ only in
# their reference register
if {$::env(HANDOFF_CRPR) eq "off"} {
  set ::sta_crpr_enabled 0
}

# Read the constraints with the clocks through the tree
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)
set_propagated_clock [all_clocks]

# Write the constraints as read, with the reference registers' clock arrivals beside them
if {[info exists ::env(HANDOFF_RAW_SDC)]} {
  write_sdc $::env(HANDOFF_RAW_SDC)
  set file [open $::env(HANDOFF_RAW_SDC)]
  set text [read $file]
  close $file
  set arrivals [open $::env(HANDOFF_ARRIVALS) w]
  puts $arrivals "pin\tearly_ns\tlate_ns"
  foreach name [lsort -unique [regexp -all -inline -- {-reference_pin \[get_pins \{[^\}]+\}\]} $text]] {
    regexp {\{([^\}]+)\}} $name -> pin_name
    set pin [get_pins $pin_name]
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    puts $arrivals "$pin_name\t$early\t$late"
  }
  close $arrivals
}

# Worst setup and hold slack of the paths through each port
set file [open $out w]
puts $file "port\tdirection\tsetup_ns\thold_ns"
foreach port [concat [all_inputs] [all_outputs]] {
  set name [get_full_name $port]
  if {[llength [get_clocks -quiet $name]]} {
    continue
  }
  puts $file "$name\t[get_property $port direction]\t[get_property $port slack_max]\t[get_property $port slack_min]"
}
close $file
puts "port slacks: wrote $out"

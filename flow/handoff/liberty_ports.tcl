# Port slacks of a level by its timing view alone
read_liberty $::env(HANDOFF_CELLS)
read_liberty $::env(HANDOFF_LIB)
read_verilog $::env(HANDOFF_WRAPPER)
link_design $::env(HANDOFF_CELL)_wrapper

# Read the resolved constraints, less the design name
set file [open $::env(HANDOFF_SDC)]
set lines [split [read $file] \n]
close $file
set sdc [file rootname $::env(HANDOFF_OUT)].sdc
set file [open $sdc w]
puts $file [join [lsearch -all -inline -not -regexp $lines {^\s*current_design\s}] \n]
close $file
read_sdc $sdc

set file [open $::env(HANDOFF_OUT) w]
puts $file "port\tdirection\tsetup_ns\thold_ns"
foreach port [concat [all_inputs] [all_outputs]] {
  set name [get_full_name $port]
  if {[llength [get_clocks -quiet $name]]} {
    continue
  }
  set setup [get_property $port slack_max]
  set hold [get_property $port slack_min]
  puts $file "$name\t[get_property $port direction]\t$setup\t$hold"
}
close $file
puts "liberty: wrote $::env(HANDOFF_OUT)"

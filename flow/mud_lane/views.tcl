# Abstract and timing views of mud_lane, one corner a session
set view $::env(LANE_VIEW)
set results $::env(LANE_RESULTS)
set stage $::env(LANE_VIEW_STAGE)
set views $::env(LANE_BUILD)/views
set sram $::env(LANE_SRAM)

# Abstract: every layer that the lane uses is blocked over its whole die
if {$view eq "abstract"} {
  read_db $results/$stage.odb
  write_abstract_lef -bloat_occupied_layers $views/mud_lane.lef
  puts "views: wrote $views/mud_lane.lef"
  exit
}

# Timing view of one mode at one corner: slow, typ and fast are the functional mode's,
# shift_slow, shift_typ and shift_fast the shift mode's. With one corner loaded,
# clock-to-output is that corner's.
if {[string match shift_* $view]} {
  lassign [split $view _] mode corner
} else {
  set mode func
  set corner $view
}
set libraries {
  slow {sg13g2_stdcell_slow_1p08V_125C slow_1p08V_125C}
  typ {sg13g2_stdcell_typ_1p20V_25C typ_1p20V_25C}
  fast {sg13g2_stdcell_fast_1p32V_m40C fast_1p32V_m55C}
}
lassign [dict get $libraries $corner] cells sram_corner
read_liberty $::env(LANE_KIT)/lib/$cells.lib
read_liberty $::env(LANE_SRAM_DIR)/lib/${sram}_$sram_corner.lib
read_db $results/$stage.odb

# Leave out the SDC's port drivers, whose delay would go into every arc of the view
set ::lane_views 1
if {$stage ne "3_place"} {
  set ::clock_tree_built 1
}
read_sdc $::env([dict get {func LANE_SDC shift LANE_SHIFT_SDC} $mode])
if {$stage ne "3_place"} {
  set_propagated_clock [all_clocks]
}
source $::env(LANE_KIT)/setRC.tcl
if {$stage eq "6_final"} {
  # Extract the routed wires at the corner's RC, as sign-off does
  source [file dirname [file normalize [info script]]]/../common/rc_corners.tcl
  rc_corner_via_resistance $::env(LANE_KIT)/lef/sg13g2_tech.lef
  define_process_corner -ext_model_index 0 nominal
  extract_parasitics -ext_model_file $::env(LANE_KIT)/rcx_patterns.rules
  write_spef $views/mud_lane_$view.nominal.spef
  rc_corner_spef $views/mud_lane_$view.nominal.spef $corner $views/mud_lane_$view.spef
  read_spef $views/mud_lane_$view.spef
  file delete $views/mud_lane_$view.nominal.spef $views/mud_lane_$view.spef
} else {
  estimate_parasitics -placement
}

set library $views/mud_lane_$view.lib
write_timing_model -library_name mud_lane_$view -cell_name mud_lane $library

# Name the check on rst_n as the recovery and removal check of the lane's reset synchronizer.
# The model writer calls every input check setup or hold, and the top then counts the pin,
# whose release comes from an unclocked port, as an unconstrained endpoint.
set file [open $library]
set text [read $file]
close $file
if {![regexp -indices {\n\s*pin\("?rst_n"?\)\s*\{} $text pin_start]} {
  error "views: $library has no pin rst_n"
}
set start [lindex $pin_start 0]
if {![regexp -indices -start [expr {$start + 1}] {\n\s*(pin|bus)\(} $text next]} {
  set next [list [string length $text]]
}
set end [expr {[lindex $next 0] - 1}]
set pin [string range $text $start $end]
set checks [regexp -all {timing_type\s*:\s*(setup|hold)_rising\s*;} $pin]
if {!$checks} {
  error "views: $library has no check on rst_n against clk"
}
set pin [string map {setup_rising recovery_rising hold_rising removal_rising} $pin]
set file [open $library w]
puts -nonewline $file [string replace $text $start $end $pin]
close $file
puts "views: wrote $library, with $checks recovery or removal check on rst_n"

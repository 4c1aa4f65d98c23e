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
  extract_parasitics -for_timing -ext_model_file $::env(LANE_KIT)/rcx_patterns.rules
} else {
  estimate_parasitics -placement
}

write_timing_model -library_name mud_lane_$view -cell_name mud_lane $views/mud_lane_$view.lib
puts "views: wrote $views/mud_lane_$view.lib"

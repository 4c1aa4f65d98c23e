# Picture of the placed or routed mud_lane
set kit $::env(LANE_KIT)
read_lef $kit/lef/sg13g2_tech.lef
read_lef $kit/lef/sg13g2_stdcell.lef
read_lef $::env(LANE_SRAM_DIR)/lef/$::env(LANE_SRAM).lef
set def $::env(LANE_BUILD)/placed/mud_lane.def
if {[info exists ::env(LANE_DEF)]} {
  set def $::env(LANE_DEF)
}
read_def $def

# Show cells and macros with the supply straps, without the signal routing layers' tracks
gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Layers/TopMetal1" visible true
gui::set_display_controls "Layers/Metal5" visible true
if {[info exists ::env(LANE_DEF)]} {
  gui::set_display_controls "Layers/*" visible true
}
gui::set_display_controls "Instances/*" visible true
save_image -resolution 4.0 $::env(LANE_PICTURE)
puts "picture: wrote $::env(LANE_PICTURE)"

# Picture of a mud_top layout
set kit $::env(TOP_KIT)
read_lef $kit/lef/sg13g2_tech.lef
read_lef $kit/lef/sg13g2_stdcell.lef
foreach sram $::env(TOP_SRAMS) {
  read_lef $::env(TOP_SRAM_DIR)/lef/$sram.lef
}
read_lef $::env(LANE_VIEWS)/mud_lane.lef
read_def $::env(TOP_DEF)

# Draw cells, macros and pins without the power grid
gui::show {
  gui::fit
  gui::set_display_controls "Nets/Power" visible false
  gui::set_display_controls "Nets/Ground" visible false
  gui::set_display_controls "Layers/TopMetal2" visible false
  gui::set_display_controls "Layers/TopMetal1" visible false
  gui::set_display_controls "Misc/Scale bar" visible true
  save_image -width 900 $::env(TOP_PICTURE)
} false
puts "picture: wrote $::env(TOP_PICTURE)"

# Placed mud_lane as DEF and netlist
set results $::env(LANE_RESULTS)
set placed $::env(LANE_BUILD)/placed

read_db $results/3_place.odb
write_def $placed/mud_lane.def
write_verilog $placed/mud_lane.v
puts "placed: wrote $placed/mud_lane.def and mud_lane.v"

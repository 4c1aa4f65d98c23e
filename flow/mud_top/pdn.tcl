# Power grid of mud_top

# Supply pins of cells, SRAMs and lanes
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# Top grid: Metal1 rails, TopMetal1 straps outside the lanes, TopMetal2 straps everywhere
define_pdn_grid -name top -voltage_domains CORE -pins TopMetal2
add_pdn_stripe -grid top -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid top -layer TopMetal1 -width 2.2 -pitch 75.6 -offset 13.6
add_pdn_stripe -grid top -layer TopMetal2 -width 5.0 -pitch 75.6 -offset 20.0
add_pdn_connect -grid top -layers {Metal1 TopMetal1}
add_pdn_connect -grid top -layers {TopMetal1 TopMetal2}

# Lanes: the top's TopMetal2 straps land on each lane's TopMetal1 supply pins
define_pdn_grid -name lanes -macro -cells mud_lane -grid_over_boundary
add_pdn_connect -grid lanes -layers {TopMetal1 TopMetal2}

# Top SRAMs, upright: their Metal4 supply bars run across each column, so TopMetal1 straps
# cross them, close enough that every column gets several of each net over both its VDD! part
# by the pins and its VDDARRAY! part
define_pdn_grid -name srams -macro -cells {RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist} \
  -orient {R90 MXR90} -halo {2 2 2 2}
add_pdn_stripe -grid srams -layer TopMetal1 -width 2.2 -pitch 12.0 -offset 4.0
add_pdn_connect -grid srams -layers {Metal4 TopMetal1}
add_pdn_connect -grid srams -layers {TopMetal1 TopMetal2}

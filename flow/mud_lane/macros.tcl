# Macro placement of mud_lane
source $::env(FLOORPLAN_GEOMETRY)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Find the three SRAMs by master and by the unit that holds them
set found {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $floorplan_sram_master} continue
  dict for {role place} $floorplan_macros {
    if {[string match "[dict get $place unit].*" [$inst getName]]} {
      dict set found $role $inst
    }
  }
}
if {[dict size $found] != [dict size $floorplan_macros]} {
  error "macros: found [dict keys $found], the floorplan has [dict keys $floorplan_macros]"
}

# Place each SRAM in its slot and fix it
dict for {role inst} $found {
  set place [dict get $floorplan_macros $role]
  place_macro -macro_name [$inst getName] -location [list [dict get $place x] [dict get $place y]] \
    -orientation [dict get $place orient] -exact
  $inst setPlacementStatus FIRM
  puts "macros: $role [$inst getName] [dict get $place orient] at [dict get $place x] [dict get $place y]"
}

# Keep cells out of the halos and the gap between the back-to-back pair
foreach box $floorplan_blockages {
  lassign [lmap value $box { expr {round($value * $dbu)} }] x0 y0 x1 y1
  odb::dbBlockage_create $block $x0 $y0 $x1 $y1
}
puts "macros: [llength $floorplan_blockages] placement blockages round the SRAMs"

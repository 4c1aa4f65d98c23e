# Macro placement of mud_top
source $::env(FLOORPLAN_GEOMETRY)

set block [ord::get_db_block]

# Find the lanes and SRAMs by their masters, and the two user-state SRAMs by their role
set slots {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set name [$inst getName]
  if {$master eq "mud_lane"} {
    if {![regexp {\[(\d+)\\?\]} $name -> lane]} {
      error "macros: no lane number in $name"
    }
    dict set slots lane$lane $inst
  } elseif {[string match RM_IHPSG13_1P_64x64_* $master]} {
    if {![regexp {(loop|count)_memory} $name -> role]} {
      error "macros: no role in $name"
    }
    dict set slots ${role}_memory $inst
  } elseif {[string match RM_IHPSG13_1P_256x32_* $master]} {
    dict set slots fifo $inst
  }
}

if {[dict size $slots] != [dict size $floorplan_macros]} {
  error "macros: found [dict keys $slots], the floorplan has [dict keys $floorplan_macros]"
}

# Place each macro in its slot and fix it. The lanes stand on the outline, outside the core
# that is inset from it, so they are placed by location rather than by the macro placer.
set dbu [$block getDbUnitsPerMicron]
dict for {slot inst} $slots {
  set place [dict get $floorplan_macros $slot]
  $inst setOrient [dict get $place orient]
  $inst setLocation [expr {round([dict get $place x] * $dbu)}] [expr {round([dict get $place y] * $dbu)}]
  $inst setPlacementStatus FIRM
  puts "macros: $slot [$inst getName] [dict get $place orient] at [dict get $place x] [dict get $place y]"
}

# Keep cells out of a halo round each SRAM
foreach slot {loop_memory count_memory fifo} {
  set box [[dict get $slots $slot] getBBox]
  set x0 [expr {max(0.0, [$box xMin] / double($dbu) - $floorplan_halo)}]
  set y0 [expr {max(0.0, [$box yMin] / double($dbu) - $floorplan_halo)}]
  set x1 [expr {[$box xMax] / double($dbu) + $floorplan_halo}]
  set y1 [expr {[$box yMax] / double($dbu) + $floorplan_halo}]
  create_blockage -region [list $x0 $y0 $x1 $y1] -inst [[dict get $slots $slot] getName]
}

# Keep cells out of the channels between lanes and the slivers beside the SRAMs
foreach box $floorplan_blockages {
  create_blockage -region $box
}

# Thin out the corridor above the bottom ports
foreach box $floorplan_sparse {
  create_blockage -region $box -max_density $floorplan_sparse_density
}

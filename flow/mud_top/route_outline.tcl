# Rectangular die for the detailed router

# The router counts the notch of an L-shaped die as an obstruction that starts right at the
# window pins, and marks each pin. Route on the L's bounding box instead, with the notch
# blocked on every routing layer from the L's edge, so that wires keep their spacing from it,
# but for a window round each window pin, one minimum spacing wide and deep, so that the pins
# on the edge keep their spacing and no wire fits into the notch beside them. The L comes back
# once routing is done.
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set ::top_outline [$block getDieAreaPolygon]
set die [$::top_outline getEnclosingRect]
set x1 [$die xMax]
set y1 [$die yMax]

# The notch's inner corner is the one corner of the L off the box's edges
foreach point [$::top_outline getPoints] {
  lassign $point x y
  if {$x != 0 && $x != $x1 && $y != 0 && $y != $y1} {
    set x0 $x
    set y0 $y
  }
}

# Replace the floorplan's blockages over the notch
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box xMin] >= $x0 && [$box yMin] >= $y0} {
    odb::dbObstruction_destroy $obstruction
  }
}
set windows {}
foreach term [$block getBTerms] {
  foreach pin [$term getBPins] {
    foreach box [$pin getBoxes] {
      if {[$box yMax] == $y0 && [$box xMin] > $x0} {
        lappend windows [list [[$box getTechLayer] getName] [$box xMin] [$box xMax]]
      }
    }
  }
}
set windows [lsort -integer -index 1 $windows]
foreach layer [$tech getLayers] {
  # Block the via cuts from the L's edge, so that a via beside the edge keeps its cut
  # spacing from the notch, as sign-off's routing check counts it
  if {[$layer getType] eq "CUT"} {
    odb::dbObstruction_create $block $layer $x0 $y0 $x1 $y1
    continue
  }
  if {[$layer getType] ne "ROUTING"} continue
  set spacing [$layer getSpacing]
  odb::dbObstruction_create $block $layer $x0 [expr {$y0 + $spacing}] $x1 $y1
  set start $x0
  foreach window $windows {
    lassign $window pin_layer pin_x0 pin_x1
    if {$pin_layer ne [$layer getName]} continue
    if {$pin_x0 - $spacing > $start} {
      odb::dbObstruction_create $block $layer $start $y0 [expr {$pin_x0 - $spacing}] [expr {$y0 + $spacing}]
    }
    set start [expr {$pin_x1 + $spacing}]
  }
  odb::dbObstruction_create $block $layer $start $y0 $x1 [expr {$y0 + $spacing}]
}

$block setDieArea $die
puts "route_outline: routing on the L's bounding box, the notch blocked but for [llength $windows] pin windows"

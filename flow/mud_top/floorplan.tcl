# Floorplan of mud_top after the die is made
source $::env(FLOORPLAN_GEOMETRY)

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]

# Block every routing layer over the notch, which belongs to the channelizer and stager.
# The blockage starts 1 um inside the notch so that the window pins on its edge keep their spacing.
lassign [lmap value $floorplan_notch { expr {round($value * $dbu)} }] x0 y0 x1 y1
set x0 [expr {$x0 + $dbu}]
set y0 [expr {$y0 + $dbu}]
foreach layer [$tech getLayers] {
  if {[$layer getType] eq "ROUTING"} {
    odb::dbObstruction_create $block $layer $x0 $y0 $x1 $y1
  }
}

# Place the pins by edge
source [file join [file dirname [info script]] pins.tcl]

# Swap the top's own flops for scan flops, as in the lane
source $::env(SCAN_SWAP_TCL)

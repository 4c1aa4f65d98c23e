# Floorplan of mud_top after the die is made
source $::env(FLOORPLAN_GEOMETRY)

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]

# Block every routing layer over the notch, which belongs to the channelizer and stager. Each
# blockage stops one minimum spacing short of the L's edge, so that the window pins on that
# edge keep their spacing and no wire fits between the edge and the blockage.
lassign [lmap value $floorplan_notch { expr {round($value * $dbu)} }] x0 y0 x1 y1
foreach layer [$tech getLayers] {
  if {[$layer getType] eq "ROUTING"} {
    set spacing [$layer getSpacing]
    odb::dbObstruction_create $block $layer [expr {$x0 + $spacing}] [expr {$y0 + $spacing}] $x1 $y1
  }
}

# Place the pins by edge
source [file join [file dirname [info script]] pins.tcl]

# Swap the top's own flops for scan flops, as in the lane
source $::env(SCAN_SWAP_TCL)

# Keep the SRAM read nets from repair
source $::env(READ_NETS_TCL)

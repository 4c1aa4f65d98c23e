# Antenna diodes at the lanes' edges

# Put a diode beside each lane input and beside each gate that a lane drives. The lane's
# abstract carries no antenna figures, so the router sees neither the gates behind a lane's
# inputs nor the lane's own wire on the nets that it drives.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
set diode_height [$diode_master getHeight]
set ::lane_diodes 0

proc lane_diode {net x y} {
  set block [ord::get_db_block]
  set diode [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_antennanp] \
    lane_diode_[incr ::lane_diodes]]
  $diode setLocation $x $y
  $diode setPlacementStatus PLACED
  [$diode findITerm A] connect $net
}

set gates 0
foreach lane [$block getInsts] {
  if {[[$lane getMaster] getName] ne "mud_lane"} continue
  set edge [$lane getBBox]
  foreach pin [$lane getITerms] {
    set net [$pin getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue

    # Input: a diode just outside the lane, in front of the pin
    if {[$pin isInputSignal] || [[$pin getMTerm] getIoType] eq "INPUT"} {
      set box [$pin getBBox]
      if {[$box yMax] >= [$edge yMax]} {
        set y [expr {[$edge yMax] + $dbu}]
      } else {
        set y [expr {[$edge yMin] - $dbu - $diode_height}]
      }
      lane_diode $net [$box xMin] $y
      continue
    }

    # Output: a diode at each standard cell that the lane drives
    foreach load [$net getITerms] {
      set inst [$load getInst]
      if {$inst eq $lane || ![$load isInputSignal]} continue
      if {[[$inst getMaster] isBlock]} continue
      lassign [$inst getLocation] x y
      lane_diode $net $x $y
      incr gates
    }
  }
}
puts "lane diodes: $::lane_diodes diodes, $gates of them at gates driven by a lane"
global_connect
detailed_placement

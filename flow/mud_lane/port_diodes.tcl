# Antenna diodes at the lane's inputs

# Put a diode beside each input pin before global routing. The lane's abstract carries no
# antenna figures, so the top's router can't see the gates behind these pins and would leave
# its long spine wires to them unprotected.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
set core [$block getCoreArea]
set diodes 0
foreach port [$block getBTerms] {
  if {[$port getIoType] ne "INPUT" || [$port getSigType] ne "SIGNAL"} continue
  set box [$port getBBox]
  set x [expr {max([$box xMin], [$core xMin])}]
  set y [expr {max([$box yMin], [$core yMin])}]
  set diode [odb::dbInst_create $block $diode_master port_diode_[incr diodes]]
  $diode setLocation $x $y
  $diode setPlacementStatus PLACED
  [$diode findITerm A] connect [$port getNet]
}
puts "port diodes: $diodes inputs"
global_connect
detailed_placement

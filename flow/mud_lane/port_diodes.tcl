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

# Put a buffer back between each input pin and the logic it reaches. Timing repair after the
# tree may hang a register straight on a pin's net (scan_en to a scan enable, for one), and
# sign-off wants a buffer at every port that switches.
set buffer_master [[ord::get_db] findMaster sg13g2_buf_4]
set pin_buffers 0
foreach port [$block getBTerms] {
  if {[$port getIoType] ne "INPUT" || [$port getSigType] ne "SIGNAL"} continue
  set net [$port getNet]
  set logic [lmap iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$master getName] in {sg13g2_antennanp} || [string match sg13g2_buf_* [$master getName]]} continue
    set iterm
  }]
  if {![llength $logic]} continue
  regsub -all {[][]} [$port getName] _ name
  set inner [odb::dbNet_create $block ${name}_pin_buffered]
  set box [$port getBBox]
  set buffer [odb::dbInst_create $block $buffer_master ${name}_pin_buffer]
  $buffer setLocation [expr {max([$box xMin], [$core xMin])}] [expr {max([$box yMin], [$core yMin])}]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $inner
  foreach iterm $logic {
    $iterm disconnect
    $iterm connect $inner
  }
  incr pin_buffers
}
puts "pin buffers: $pin_buffers inputs reached logic directly"

global_connect
detailed_placement

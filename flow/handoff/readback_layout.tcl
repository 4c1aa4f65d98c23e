# Read the hand-off abstracts and timing views into the layout tool
set out [open $::env(HANDOFF_OUT) w]

# Technology, cells and SRAMs, then the hand-off abstracts
foreach lef $::env(HANDOFF_KIT_LEFS) {
  read_lef $lef
}
foreach lef $::env(HANDOFF_LEFS) {
  read_lef $lef
}
foreach lib $::env(HANDOFF_LIBS) {
  read_liberty $lib
  puts $out "LIBERTY [file tail $lib]"
}

# Write what was read of each block: outline, blockages and pin shapes
set db [ord::get_db]
foreach name $::env(HANDOFF_MACROS) {
  set master [$db findMaster $name]
  if {$master eq "NULL"} {
    error "readback: no macro $name was read"
  }
  puts $out "MACRO $name [ord::dbu_to_microns [$master getWidth]] [ord::dbu_to_microns [$master getHeight]]"
  foreach box [$master getObstructions] {
    puts $out "OBS [[$box getTechLayer] getName] [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]]\
      [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]"
  }
  foreach term [$master getMTerms] {
    foreach pin [$term getMPins] {
      foreach box [$pin getGeometry] {
        puts $out "PIN [$term getName] [$term getIoType] [$term getSigType] [[$box getTechLayer] getName]\
          [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]]\
          [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]"
      }
    }
  }
}
close $out
puts "readback: wrote $::env(HANDOFF_OUT)"

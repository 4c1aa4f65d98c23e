# Port buffers of mud_top beside their pins

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Port buffers take the port's name with its brackets replaced: sign-off's parasitics did not
# find cells such as res_data[0]_port again by name

# Buffer the inputs that the port buffering passes over: scan_en and test_mode are under case
# analysis in functional mode, yet switch in test, and clocks get their own trees. Inputs that
# the logic does not read (reg_addr[1:0], the upper write data bits) stay unbuffered.
foreach term [$block getBTerms] {
  set name [$term getName]
  set net [$term getNet]
  if {$net eq "NULL" || [$term getIoType] ne "INPUT" || $name in {clk reg_clk}} continue
  set loads [$net getITerms]
  if {[llength $loads] == 0} continue
  if {[llength $loads] == 1} {
    set master [[[lindex $loads 0] getInst] getMaster]
    if {[string match sg13g2_buf* [$master getName]]} continue
  }
  set base [string map {[ _ ] _} $name]
  insert_buffer -buffer_cell sg13g2_buf_4 -net [$net getName] -buffer_name ${base}_port -net_name ${base}_buffered
}

# Buffer the outputs that come straight from a block or a gate, such as the lanes' scan outputs
foreach term [$block getBTerms] {
  set name [$term getName]
  set net [$term getNet]
  if {$net eq "NULL" || [$term getIoType] ne "OUTPUT"} continue
  set terms [$net getITerms]
  if {[llength $terms] == 1} {
    set master [[[lindex $terms 0] getInst] getMaster]
    if {[string match sg13g2_buf* [$master getName]]} continue
  }
  set base [string map {[ _ ] _} $name]
  insert_buffer -buffer_cell sg13g2_buf_4 -net [$net getName] -buffer_name ${base}_port -net_name ${base}_driven
}

# Move each port's buffer next to its pin, on the die side of the edge, so that repair treats
# the wire across the die as an inner net and buffers it
set moved 0
foreach term [$block getBTerms] {
  set net [$term getNet]
  if {$net eq "NULL"} continue
  set terms [$net getITerms]
  if {[llength $terms] != 1} continue
  set inst [[lindex $terms 0] getInst]
  if {![string match sg13g2_buf* [[$inst getMaster] getName]]} continue
  set pin [$term getBBox]
  set height [[$inst getMaster] getHeight]
  set x [expr {[$pin xMin]}]
  if {[$pin yMin] == 0} {
    set y [expr {[$pin yMax] + 2 * $dbu}]
  } else {
    set y [expr {[$pin yMin] - 2 * $dbu - $height}]
  }
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  incr moved
}
puts "ports: $moved port buffers moved beside their pins"

# Move each SRAM's read-data register beside its data pin, just outside the SRAM's halo, as
# the plan places it. Left where
# the placer put it, one register of the counter memory sat far enough away that the SRAM's
# output pin carried 69 fF at sign-off, over the macro's 64 fF.
set registers 0
# The floorplan keeps a 10 um halo round each SRAM (SRAM_HALO in floorplan.py)
set halo 10.0
foreach inst [$block getInsts] {
  if {![string match RM_IHPSG13_* [[$inst getMaster] getName]]} continue
  foreach iterm [$inst getITerms] {
    if {![string match A_DOUT* [[$iterm getMTerm] getName]]} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    set pin [$iterm getBBox]
    foreach load [$net getITerms] {
      set register [$load getInst]
      if {$register eq $inst || ![[$register getMaster] isSequential]} continue
      set height [[$register getMaster] getHeight]
      $register setLocation [$pin xMin] [expr {[$pin yMin] - round(($halo + 1.0) * $dbu) - $height}]
      $register setPlacementStatus PLACED
      incr registers
    }
  }
}
puts "srams: $registers read-data registers moved beside their pins"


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

# SRAM read registers beside their pins
source $::env(READ_REGISTERS_TCL)

# Before the fill cells of mud_top

# Remove the buffers and tie cells that synthesis put behind the top chains' scan_out ports.
# The scan stitch joins each of those ports to its chain's last flop, and a buffer left behind
# keeps driving a net of the port's name, which sign-off counts as a second driver of the port.
# Its wires go with it, and the fill cells then close the gap.
set block [ord::get_db_block]
set removed 0
set names [lmap net [$block getNets] {
  if {![string match {scan_out\[*\]} [$net getName]]} continue
  $net getName
}]
foreach name $names {
  set net [$block findNet $name]
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set driver ""
    set loads 0
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} {
        set driver [$term getInst]
      } else {
        incr loads
      }
    }
    if {$loads || $driver eq "" || ![regexp {tie|buf} [[$driver getMaster] getName]]} break
    set next "NULL"
    foreach term [$driver getITerms] {
      if {[$term isInputSignal] && [$term getNet] ne "NULL"} {
        set next [$term getNet]
      }
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    incr removed
    set net $next
  }
}
puts "fill_pre: $removed cells left behind the scan_out ports removed"

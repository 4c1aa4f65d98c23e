# Port registers beside the lane's pins

# Move every register on a port's net into the rows along the pin edge, straight in from its pin,
# before the chains are stitched. At 2 bins per cycle the placer drew the report registers and
# their port buffers up into the datapath band, 0.8 mm from their pins, and the top's load on
# those wires broke the slew limit. The legalizer then settles the rows.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Rows from the pin edge upwards
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend rows [list [$box yMin] [$box xMin] [$box xMax] [$row getOrient]]
}
set rows [lsort -integer -index 0 $rows]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set site_origin [lindex [[lindex [$block getRows] 0] getOrigin] 0]

# Registers on each port's net, and the port buffer between, by pin position; wide nets
# (clock, resets, scan enable) stay
proc port_cells {net output} {
  set cells {}
  foreach iterm [$net getITerms] {
    if {$output != [$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master isSequential]} {
      lappend cells $inst
    } elseif {[string match sg13g2_buf_* [$master getName]]} {
      lappend cells $inst
      foreach other [$inst getITerms] {
        set next [$other getNet]
        if {$next eq "NULL" || $next eq $net || [$next getSigType] ne "SIGNAL"} continue
        if {[llength [$next getITerms]] > 4} continue
        foreach end [$next getITerms] {
          if {$end ne $other && $output == [$end isOutputSignal] && [[[$end getInst] getMaster] isSequential]} {
            lappend cells [$end getInst]
          }
        }
      }
    }
  }
  return $cells
}

set port_registers {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > 4} continue
  set box [$bterm getBBox]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
  foreach inst [port_cells $net [expr {[$bterm getIoType] eq "OUTPUT"}]] {
    if {[$inst getPlacementStatus] ne "FIRM"} {
      lappend port_registers [list $pin_x $inst]
    }
  }
}

puts "port registers: [llength $port_registers] registers and port buffers on the ports' nets"

# Fill the first rows from the left, each register at its pin or just past the one before
set rows [lrange $rows 0 15]
set ends [lmap row $rows { lindex $row 1 }]
set moved 0
foreach entry [lsort -integer -index 0 $port_registers] {
  lassign $entry pin_x inst
  set width [[$inst getMaster] getWidth]
  set start [expr {$pin_x - $width / 2}]
  set start [expr {$site_origin + (($start - $site_origin) / $site_width) * $site_width}]
  set placed 0
  foreach row $rows end $ends index [lsearch -all $rows *] {
    lassign $row y x0 x1 orient
    set x [expr {max($start, $end, $x0)}]
    if {$x + $width > $x1 || $x - $start > 30 * $dbu} continue
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    lset ends $index [expr {$x + $width}]
    set placed 1
    break
  }
  if {!$placed} {
    error "port registers: no room for [$inst getName] near its pin"
  }
  incr moved
}
puts "port registers: $moved cells moved beside their pins"

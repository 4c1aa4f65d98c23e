# SRAM read registers beside their pins

# Move each SRAM's read-data register just outside the SRAM's placement halo, straight across
# from its data pin: every SRAM read is registered at once, over one short net with no buffer,
# which the floorplan keeps from repair. Left where the placer put it, one register of the
# top's counter memory sat far enough away for its pin to carry 69 fF against the SRAM's
# 64 fF.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
# Both floorplans keep a 10 um halo round each SRAM
set sram_halo [expr {round(10.0 * $dbu)}]

# Row segments and the site grid of the standard-cell rows
set row_boxes {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend row_boxes [list [$box yMin] [$box xMin] [$box xMax] [$row getOrient]]
}
set row_ys [lsort -integer -unique [lmap box $row_boxes { lindex $box 0 }]]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set site_origin [lindex [[lindex [$block getRows] 0] getOrigin] 0]

proc row_orient {row_boxes y x width} {
  foreach box $row_boxes {
    lassign $box row_y row_x0 row_x1 orient
    if {$row_y == $y && $x >= $row_x0 && $x + $width <= $row_x1} {
      return $orient
    }
  }
  return ""
}

# Place the registers in the rows clear of the halo on the pin side, in pin order, each at its
# pin or just past the one before, starting a row further out where a row is full, and fix
# them there. Left to the legalizer, a register of the top's loop memory went 90 um off into
# the gap between the two user-state SRAMs, because the logic below them had taken the sites.
set sram_registers 0
foreach inst [$block getInsts] {
  if {![string match RM_IHPSG13_* [[$inst getMaster] getName]]} continue
  set outline [$inst getBBox]
  set reads {}
  foreach iterm [$inst getITerms] {
    if {![string match A_DOUT* [[$iterm getMTerm] getName]]} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    foreach load [$net getITerms] {
      set register [$load getInst]
      if {$register ne $inst && [[$register getMaster] isSequential]} {
        lappend reads [list [[$iterm getBBox] xMin] [[$iterm getBBox] yMin] $register]
      }
    }
  }
  if {![llength $reads]} continue

  # Pins on an upright edge: each register in the row level with its pin, in the first sites
  # clear of the halo, further out where the row's sites are taken
  lassign [lindex $reads 0] pin_x pin_y
  set height [[[lindex $reads 0 2] getMaster] getHeight]
  set upright [expr {min($pin_x - [$outline xMin], [$outline xMax] - $pin_x) <
                     min($pin_y - [$outline yMin], [$outline yMax] - $pin_y)}]
  if {$upright} {
    set east [expr {$pin_x - [$outline xMin] > [$outline xMax] - $pin_x}]
    set taken {}
    foreach read [lsort -integer -index 1 $reads] {
      lassign $read pin_x pin_y register
      set width [[$register getMaster] getWidth]
      set placed 0
      set nearest [lsort -real -index 1 [lmap y $row_ys { list $y [expr {abs($y + $height / 2.0 - $pin_y)}] }]]
      foreach row [lrange $nearest 0 7] {
        set y [lindex $row 0]
        if {$east} {
          set x [expr {[$outline xMax] + $sram_halo}]
          set x [expr {$site_origin + (($x - $site_origin + $site_width - 1) / $site_width) * $site_width}]
        } else {
          set x [expr {[$outline xMin] - $sram_halo - $width}]
          set x [expr {$site_origin + (($x - $site_origin) / $site_width) * $site_width}]
        }
        if {[dict exists $taken $y]} {
          set x [expr {$east ? max($x, [dict get $taken $y]) : min($x, [dict get $taken $y] - $width)}]
        }
        if {[row_orient $row_boxes $y $x $width] eq ""} continue
        $register setOrient [row_orient $row_boxes $y $x $width]
        $register setLocation $x $y
        $register setPlacementStatus FIRM
        dict set taken $y [expr {$east ? $x + $width : $x}]
        set placed 1
        break
      }
      if {!$placed} {
        error "srams: no room for [$register getName] beside [$inst getName]"
      }
      incr sram_registers
    }
    continue
  }

  # Rows outward from the SRAM's edge nearest the pins
  set pin_y [lindex $reads 0 1]
  set height [[[lindex $reads 0 2] getMaster] getHeight]
  if {$pin_y - [$outline yMin] <= [$outline yMax] - $pin_y} {
    set limit [expr {[$outline yMin] - $sram_halo - $height}]
    set rows [lreverse [lmap row $row_ys { if {$row > $limit} continue; set row }]]
  } else {
    set limit [expr {[$outline yMax] + $sram_halo}]
    set rows [lmap row $row_ys { if {$row < $limit} continue; set row }]
  }
  set rows [lrange $rows 0 7]
  set ends [lmap row $rows { expr {[$outline xMin] - $sram_halo} }]
  set right [expr {[$outline xMax] + $sram_halo}]

  foreach read [lsort -integer -index 0 $reads] {
    lassign $read pin_x pin_y register
    set width [[$register getMaster] getWidth]
    set start [expr {$site_origin + (($pin_x - $site_origin) / $site_width) * $site_width}]
    set placed 0
    foreach y $rows end $ends index [lsearch -all $rows *] {
      set x [expr {max($start, $end)}]
      while {$x + $width <= $right && [row_orient $row_boxes $y $x $width] eq ""} {
        incr x $site_width
      }
      if {$x + $width > $right} continue
      $register setOrient [row_orient $row_boxes $y $x $width]
      $register setLocation $x $y
      $register setPlacementStatus FIRM
      lset ends $index [expr {$x + $width}]
      set placed 1
      break
    }
    if {!$placed} {
      error "srams: no room for [$register getName] beside [$inst getName]"
    }
    incr sram_registers
  }
}
puts "srams: $sram_registers read-data registers fixed beside their pins"

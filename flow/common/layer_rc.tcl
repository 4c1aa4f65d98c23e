# Wire parasitics by corner

# Estimate wires at sign-off's RC corners: the kit's layer values with the capacitance scaled
# by each corner's factor, and the technology LEF's via resistance, which sign-off's extraction
# uses and which is ten times the kit's estimate. A session with one corner names it in
# RC_CORNER.
source [file join [file dirname [file normalize [info script]]] rc_corners.tcl]
rc_corner_via_resistance $::env(PLATFORM_DIR)/lef/sg13g2_tech.lef

set rc_file [open $::env(PLATFORM_DIR)/setRC.tcl]
set rc_lines [split [read $rc_file] "\n"]
close $rc_file

foreach rc_corner [sta::corners] {
  set rc_name [$rc_corner name]
  set rc_key $rc_name
  if {[info exists ::env(RC_CORNER)] && [llength [sta::corners]] == 1} {
    set rc_key $::env(RC_CORNER)
  }
  set rc_scale [rc_corner_factor $rc_key]

  # Repeat each of the kit's wire lines for this corner
  foreach line $rc_lines {
    if {![regexp {^\s*set_(layer|wire)_rc\s} $line] || [lsearch -exact $line -via] >= 0} continue
    set options [lrange $line 1 end]
    set index [lsearch -exact $options -capacitance]
    if {$index >= 0} {
      lset options [expr {$index + 1}] [expr {[lindex $options [expr {$index + 1}]] * $rc_scale}]
    }
    [lindex $line 0] {*}$options -corner $rc_name
  }

  # Take a routing layer that the kit leaves at zero (TopMetal1, which the top routes on) from
  # the technology LEF's sheet resistance and capacitance at the layer's own width, and every
  # via from the LEF
  foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] eq "CUT" && [$layer getResistance] > 0} {
      set_layer_rc -via [$layer getName] -resistance [expr {[$layer getResistance] / 1000.0}] -corner $rc_name
    }
    if {[$layer getType] ne "ROUTING" || [$layer getRoutingLevel] < 2} continue
    if {[lsearch -regexp $rc_lines "-layer\\s+[$layer getName]\\s"] >= 0} continue
    set width [expr {[$layer getWidth] / double([[ord::get_db_tech] getDbUnitsPerMicron])}]
    set resistance [expr {[$layer getResistance] / $width / 1000.0}]
    set capacitance [expr {([$layer getCapacitance] * $width + 2 * [$layer getEdgeCapacitance]) * $rc_scale}]
    if {$resistance > 0 && $capacitance > 0} {
      set_layer_rc -layer [$layer getName] -resistance $resistance -capacitance $capacitance -corner $rc_name
    }
  }
  puts "layer_rc: corner $rc_name at [format %.2f $rc_scale] of the kit's wire capacitance"
}

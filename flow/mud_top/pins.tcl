# Pin placement of mud_top by edge
source $::env(FLOORPLAN_GEOMETRY)

# Pins alternate between the two lower vertical layers
set ::pin_layers {Metal2 Metal4}
set ::pin_length 1.0

# Ports of one group, buses in bit order
proc ports_of {patterns} {
  set found {}
  foreach pattern $patterns {
    set names [lmap term [[ord::get_db_block] getBTerms] {
      set name [$term getName]
      if {![string match $pattern $name]} continue
      set name
    }]
    set names [lsort -dictionary $names]
    foreach name $names {
      if {$name ni $found} {
        lappend found $name
      }
    }
  }
  return $found
}

# Spread one group along an edge, alternating layers, each pin on a track of its layer
proc place_on_edge {names edge} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set dbu [$block getDbUnitsPerMicron]
  set pin_layers $::pin_layers
  set pin_length $::pin_length
  set x0 [dict get $edge x0]
  set x1 [dict get $edge x1]
  set y [dict get $edge y]
  set count [llength $names]
  set pitch [expr {min([dict get $edge pitch], ($x1 - $x0) / max(1, $count - 1))}]
  set index 0
  foreach name $names {
    set layer [lindex $pin_layers [expr {$index % [llength $pin_layers]}]]
    set grid [$block findTrackGrid [$tech findLayer $layer]]
    lassign [$grid getGridPatternX 0] origin lines step
    set x [expr {$x0 + $index * $pitch}]
    set x [expr {($origin + round(($x * $dbu - $origin) / double($step)) * $step) / double($dbu)}]
    set width [expr {[[$tech findLayer $layer] getWidth] / double($dbu)}]
    if {[dict get $edge side] eq "notch"} {
      set center [expr {$y - $pin_length / 2}]
    } else {
      set center [expr {$y + $pin_length / 2}]
    }
    place_pin -pin_name $name -layer $layer -location [list $x $center] -pin_size [list $width $pin_length]
    incr index
  }
  puts "pins: $count on the [dict get $edge side] edge from $x0 um, pitch [format %.2f $pitch] um"
}

# Window bus, clk and rst_n on the notch's inner edge, from the elbow outward
set window [ports_of {clk rst_n win_valid win_first win_last win_ready win_data*}]
place_on_edge $window [dict get $floorplan_edges window]

# Scan, register port, reg_clk and results on the bottom edge under the corridor
set bottom [ports_of {scan_en test_mode scan_in* scan_out* reg_clk reg_rst_n reg_req reg_we reg_ack
  reg_addr* reg_wdata* reg_rdata* res_valid res_ready res_data*}]
place_on_edge $bottom [dict get $floorplan_edges bottom]

# Every port must have found its edge
set block [ord::get_db_block]
set missing [lmap term [$block getBTerms] {
  set name [$term getName]
  if {$name in $window || $name in $bottom} continue
  set name
}]
if {[llength $missing]} {
  error "pins: no edge for [join $missing {, }]"
}

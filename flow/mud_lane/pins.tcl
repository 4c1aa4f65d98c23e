# Pin placement of mud_lane
source $::env(FLOORPLAN_GEOMETRY)

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]

# Ports of the groups in edge order, buses in bit order
set groups {
  {win_valid win_first win_data* win_ready}
  {cfg_threshold* cfg_users*}
  {clk rst_n test_mode scan_en scan_in* scan_out*}
  {rpt_valid rpt_ready rpt_data*}
  {ans_valid ans_data*}
  {sts_busy sts_done sts_tag sts_windows* sts_cycles* sts_trip*}
}
set order {}
foreach group $groups {
  foreach pattern $group {
    set names [lmap term [$block getBTerms] {
      set name [$term getName]
      if {![string match $pattern $name] || $name in $order} continue
      set name
    }]
    lappend order {*}[lsort -dictionary $names]
  }
}

# Every port must be in a group
set missing [lmap term [$block getBTerms] {
  set name [$term getName]
  if {$name in $order} continue
  set name
}]
if {[llength $missing]} {
  error "pins: no group for [join $missing {, }]"
}

# Spread the pins over the span, alternating layers, each on a track of its layer
set layers [dict get $floorplan_pins layers]
set x0 [dict get $floorplan_pins x0]
set x1 [dict get $floorplan_pins x1]
set pitch [expr {($x1 - $x0) / ([llength $order] - 1)}]
set length 1.0
set index 0
foreach name $order {
  set layer [lindex $layers [expr {$index % [llength $layers]}]]
  set grid [$block findTrackGrid [$tech findLayer $layer]]
  lassign [$grid getGridPatternX 0] origin lines step
  set x [expr {$x0 + $index * $pitch}]
  set x [expr {($origin + round(($x * $dbu - $origin) / double($step)) * $step) / double($dbu)}]
  set width [expr {[[$tech findLayer $layer] getWidth] / double($dbu)}]

  # Step the end pins one track inward when snapping puts their edge outside the span
  if {$x - $width / 2 < $x0} {
    set x [expr {$x + $step / double($dbu)}]
  }
  if {$x + $width / 2 > $x1} {
    set x [expr {$x - $step / double($dbu)}]
  }
  place_pin -pin_name $name -layer $layer -location [list $x [expr {$length / 2}]] \
    -pin_size [list $width $length]
  incr index
}
puts "pins: [llength $order] on the bottom edge from $x0 to $x1 um, pitch [format %.2f $pitch] um"

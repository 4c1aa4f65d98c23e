# Repair of mud_top after the clock tree

# Clock each SRAM from a buffer of its own beside its clock pin, driven by the net that feeds
# the nearest leaf buffer of the register tree, so that the SRAM is clocked with the registers
# around it
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set leaves {}
foreach net [$block getNets] {
  if {![string match clknet_leaf_*_clk [$net getName]]} continue
  foreach term [$net getITerms] {
    if {[[$term getMTerm] getIoType] ne "OUTPUT"} continue
    set leaf [$term getInst]
    if {[$leaf findITerm X] eq "NULL"} continue
    set feed [[$leaf findITerm A] getNet]
    lappend leaves [list $leaf $feed {*}[$leaf getLocation]]
  }
}
set buffers {}
foreach inst [$block getInsts] {
  if {![string match RM_IHPSG13_* [[$inst getMaster] getName]]} continue
  set pin [$inst findITerm A_CLK]
  set box [$pin getBBox]
  set best ""
  foreach leaf $leaves {
    lassign $leaf buffer feed x y
    # Keep each feed within the library's fanout of 8, counting SRAM buffers already added
    if {[llength [$feed getITerms]] - 1 >= 8} continue
    set distance [expr {abs($x - [$box xMin]) + abs($y - [$box yMin])}]
    if {$best eq "" || $distance < [lindex $best 2]} {
      set best [list $buffer $feed $distance]
    }
  }
  lassign $best leaf feed distance
  set name [lindex [split [$inst getName] .] end-1]
  set net [odb::dbNet_create $block ${name}_sram_clock]
  $net setSigType CLOCK
  set buffer [odb::dbInst_create $block [$leaf getMaster] ${name}_sram_clock_buffer]
  # Stand the buffer just outside the SRAM's edge that holds the pin
  set edge [$inst getBBox]
  set master [$leaf getMaster]
  set sides [list \
    [list [expr {[$box xMin] - [$edge xMin]}] [expr {[$edge xMin] - 2 * $dbu - [$master getWidth]}] [$box yMin]] \
    [list [expr {[$edge xMax] - [$box xMax]}] [expr {[$edge xMax] + 2 * $dbu}] [$box yMin]] \
    [list [expr {[$box yMin] - [$edge yMin]}] [$box xMin] [expr {[$edge yMin] - 2 * $dbu - [$master getHeight]}]] \
    [list [expr {[$edge yMax] - [$box yMax]}] [$box xMin] [expr {[$edge yMax] + 2 * $dbu}]]]
  lassign [lindex [lsort -integer -index 0 $sides] 0] -> x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $feed
  [$buffer findITerm X] connect $net
  $pin connect $net
  lappend buffers [$buffer getName]
  puts "sram clock: [$inst getName] from [$feed getName], beside leaf [$leaf getName]\
    [format %.0f [expr {$distance / double($dbu)}]] um away"
}
set_dont_touch [get_cells $buffers]
global_connect
detailed_placement

# Time with the built tree: port budgets now count from the mean register arrival, and the
# lanes' clock pins carry their own insertion delay from the lane's timing view
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Limit slews to 0.75 ns before repair. The library allows 2.5 ns, and single-drive gates left
# on long wires with 1.4 to 1.7 ns slews read 0.6 ns slower at sign-off's highest RC than here.
set_max_transition 0.75 [current_design]
repair_design

# Repair the scan enable's nets too, which the functional mode holds constant and the timer
# then passes over: the shift mode found their buffers over the capacitance limit
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]

# Repair setup and hold at both corners; the SRAM inputs take their hold margin from the flow
repair_timing_helper
detailed_placement
estimate_parasitics -placement
puts "cts: worst setup [format %.3f [worst_slack -max]] ns, worst hold [format %.3f [worst_slack -min]] ns"

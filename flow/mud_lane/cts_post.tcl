# SRAM clock branch and repair after the tree

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# Put a buffer of the given master at a point in microns, between two nets
proc branch_buffer {name master x y in out} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  $buffer setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $in
  [$buffer findITerm X] connect $out
  return $buffer
}

# Clock each SRAM early against its read-data registers: a trunk from the clock port, then
# one buffer beside each SRAM's clock pin. Its read path (6.4 to 6.6 ns of clock to output)
# then gains the register tree's insertion delay, and the SRAM's input paths, which have
# several ns to spare, give it up.
set port [$block findBTerm clk]
set root [$port getNet]
set pin_box [$port getBBox]
set trunk [odb::dbNet_create $block sram_clock_trunk]
$trunk setSigType CLOCK
set buffers [list [branch_buffer sram_clock_root sg13g2_buf_16 \
  [expr {[$pin_box xMin] / double($dbu)}] 8.0 $root $trunk]]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $::env(LANE_SRAM)} continue
  set name [lindex [split [$inst getName] .] 0]
  set branch [odb::dbNet_create $block ${name}_sram_clock]
  $branch setSigType CLOCK
  set clock_pin [$inst findITerm A_CLK]
  set box [$clock_pin getBBox]
  set x [expr {[$box xMin] / double($dbu)}]
  set y [expr {[$box yMin] / double($dbu)}]
  lappend buffers [branch_buffer ${name}_sram_clock_buffer sg13g2_buf_8 $x $y $trunk $branch]
  $clock_pin connect $branch
}
puts "sram clock: [llength $buffers] buffers on the SRAM branch"
set_dont_touch [get_cells [lmap buffer $buffers { $buffer getName }]]
global_connect

# Route clock trunks on Metal4 and Metal5. On the lower layers the SRAM trunk, up to 1.2 mm
# long, was slow by its wire alone, so at the fast corner the spectrum SRAMs were clocked
# only 0.09 ns before their write-data registers, against 0.36 ns of hold at A_DIN.
set_routing_layers -signal Metal2-Metal5 -clock Metal4-Metal5

# Time with the built tree: port budgets now count from the mean register arrival
set ::clock_tree_built 1
read_sdc $::env(LANE_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Repair the scan enable's nets too, which the functional mode holds constant and the timer
# then passes over: the shift mode found one of their buffers over its capacitance limit
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]
repair_timing_helper
detailed_placement
estimate_parasitics -placement

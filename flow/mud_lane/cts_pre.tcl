# SRAM clock pins off the tree

# Take the SRAMs' clock pins off clk, so that the tree builder does not balance them with
# the registers. cts_post.tcl hangs them on a short branch of their own from the clock port.
set block [ord::get_db_block]
set detached 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $::env(LANE_SRAM)} continue
  [$inst findITerm A_CLK] disconnect
  incr detached
}
puts "sram clock: $detached SRAM clock pins taken off the tree"

# SRAM clock pins off the tree

# Take the top SRAMs' clock pins off clk before the tree is built. Left on, they were put with
# the lanes' clock pins, whose insertion delay makes them early, and were clocked 1 ns before
# the matcher's registers that drive their addresses. cts_post.tcl hangs each on a leaf nearby.
set block [ord::get_db_block]
set detached 0
foreach inst [$block getInsts] {
  if {![string match RM_IHPSG13_* [[$inst getMaster] getName]]} continue
  [$inst findITerm A_CLK] disconnect
  incr detached
}
puts "sram clock: $detached SRAM clock pins taken off the tree"

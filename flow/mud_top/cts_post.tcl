# Repair of mud_top after the clock tree

# Time with the built tree: port budgets now count from the mean register arrival, and the
# lanes' clock pins carry their own insertion delay from the lane's timing view
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Repair setup and hold at both corners; the SRAM inputs take their hold margin from the flow
repair_timing_helper
detailed_placement
estimate_parasitics -placement
puts "cts: worst setup [format %.3f [worst_slack -max]] ns, worst hold [format %.3f [worst_slack -min]] ns"

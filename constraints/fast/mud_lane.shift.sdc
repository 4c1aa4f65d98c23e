# mud_lane scan shift mode, 150 MHz grade

# Clock
create_clock -name clk -period 40.0 [get_ports clk]
set_clock_uncertainty -setup 0.23 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# Mode
# test_mode makes the reset synchronizer pass rst_n, so the tester holds reset. scan_en stays
# free so that its buffer tree and both the shift and capture paths are timed.
set_case_analysis 1 [get_ports test_mode]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Drivers and loads
# The timing views leave the driver out, because the top's own cells drive the lane's pins.
if {![info exists ::lane_views] || !$::lane_views} {
  set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
}
set_load 0.010 [all_outputs]

# Port budgets
# Functional ports keep their budgets from the functional mode. Scan ports come from the
# bottom edge of the die through the top, so the top gets half of the 40 ns shift period.
source /opt/signoff/sdc.tcl
set clk_outside [at_mean_arrival clk]
set inputs [get_ports {win_valid win_first win_data[*] rpt_ready ans_valid ans_data[*]
  cfg_threshold[*] cfg_users[*]}]
set_input_delay {*}$clk_outside -max 4.2 $inputs
set_input_delay {*}$clk_outside -min 0.1 $inputs
set outputs [get_ports {win_ready rpt_valid rpt_data[*] sts_windows[*] sts_cycles[*] sts_trip[*]
  sts_busy sts_done sts_tag}]
set_output_delay {*}$clk_outside -max 4.2 $outputs
set_output_delay {*}$clk_outside -min 0.0 $outputs

# Scan
set scan_inputs [get_ports {scan_en scan_in[*]}]
set_input_delay {*}$clk_outside -max 20.0 $scan_inputs
set_input_delay {*}$clk_outside -min 0.1 $scan_inputs
set_output_delay {*}$clk_outside -max 20.0 [get_ports scan_out[*]]
set_output_delay {*}$clk_outside -min 0.0 [get_ports scan_out[*]]

# Reset
# With test_mode at 1, rst_n reaches every register's reset pin directly. The tester holds it
# for the whole pattern, so bound it to half a shift period and leave out hold.
set_max_delay -ignore_clock_latency 20.0 -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

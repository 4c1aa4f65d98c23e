# mud_top functional mode

# Clocks
create_clock -name clk -period 7.692 [get_ports clk]
set_clock_uncertainty -setup 0.23 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

create_clock -name reg_clk -period 20.0 [get_ports reg_clk]
set_clock_uncertainty -setup 0.6 [get_clocks reg_clk]
set_clock_uncertainty -hold 0.05 [get_clocks reg_clk]

# Mode
# Scan shift and the reset bypass are off in functional mode.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# Port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set clk_outside [at_mean_arrival clk]
set reg_outside [at_mean_arrival reg_clk]

# Window input, from the stager beside the notch
set window_inputs [get_ports {win_valid win_first win_last win_data[*]}]
set_input_delay {*}$clk_outside -max 3.1 $window_inputs
set_input_delay {*}$clk_outside -min 0.0 $window_inputs
set_output_delay {*}$clk_outside -max 3.1 [get_ports win_ready]
set_output_delay {*}$clk_outside -min 0.0 [get_ports win_ready]

# Results, to the fabric across the die
set_input_delay {*}$clk_outside -max 3.8 [get_ports res_ready]
set_input_delay {*}$clk_outside -min 0.0 [get_ports res_ready]
set result_outputs [get_ports {res_valid res_data[*]}]
set_output_delay {*}$clk_outside -max 3.8 $result_outputs
set_output_delay {*}$clk_outside -min 0.0 $result_outputs

# Register port
set register_inputs [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*]}]
set_input_delay {*}$reg_outside -max 9.0 $register_inputs
set_input_delay {*}$reg_outside -min 0.0 $register_inputs
set register_outputs [get_ports {reg_ack reg_rdata[*]}]
set_output_delay {*}$reg_outside -max 9.0 $register_outputs
set_output_delay {*}$reg_outside -min 0.0 $register_outputs

# Resets
# Both resets are asserted asynchronously and released through a two-stage synchronizer in
# each domain and each lane, each synchronizer on its own. Bound them to one clk period, which
# keeps the spread of their arrivals under one period, so that the lanes and the top leave
# reset within about two clk cycles of each other, inside the 8 cycles in which win_ready stays
# low; hold is meaningless for an asynchronous input.
set_max_delay -ignore_clock_latency 7.692 -from [get_ports {rst_n reg_rst_n}]
set_false_path -hold -from [get_ports {rst_n reg_rst_n}]

# Scan ports
# The tester uses them in shift mode alone. A small budget on each chain's clock keeps scan_out,
# a copy of a functional flop, timed here without binding any functional path. Chain 22
# shifts on reg_clk.
set clk_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5]
  scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13]
  scan_in[14] scan_in[15] scan_in[16] scan_in[17] scan_in[18] scan_in[19] scan_in[20]
  scan_in[21]}]
set clk_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4]
  scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11]
  scan_out[12] scan_out[13] scan_out[14] scan_out[15] scan_out[16] scan_out[17] scan_out[18]
  scan_out[19] scan_out[20] scan_out[21]}]
set_input_delay {*}$clk_outside -max 1.0 $clk_scan_in
set_input_delay {*}$clk_outside -min 0.0 $clk_scan_in
set_output_delay {*}$clk_outside -max 1.0 $clk_scan_out
set_output_delay {*}$clk_outside -min 0.0 $clk_scan_out
set_input_delay {*}$reg_outside -max 1.0 [get_ports scan_in[22]]
set_input_delay {*}$reg_outside -min 0.0 [get_ports scan_in[22]]
set_output_delay {*}$reg_outside -max 1.0 [get_ports scan_out[22]]
set_output_delay {*}$reg_outside -min 0.0 [get_ports scan_out[22]]

# Register port crossings
# The handshake crosses through two-stage synchronizers, and the address, data and read data
# are held stable while the synchronized request or acknowledge travels. Bound each crossing
# to one period of the faster clock so that held words settle before the synchronizer's
# output is used; hold between asynchronous clocks has no meaning.
set_max_delay -ignore_clock_latency 7.692 -from [get_clocks reg_clk] -to [get_clocks clk]
set_max_delay -ignore_clock_latency 7.692 -from [get_clocks clk] -to [get_clocks reg_clk]
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]

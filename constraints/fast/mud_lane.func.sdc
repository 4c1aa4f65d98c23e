# mud_lane functional mode, 150 MHz grade

# Clock
create_clock -name clk -period 6.666 [get_ports clk]
set_clock_uncertainty -setup 0.23 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# Mode
# Scan shift and the reset bypass are off in functional mode.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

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
# Every lane port is registered next to its pin, and the top's boundary register for it sits
# in the spine beside the lane. The top's share covers that register's clock-to-output (about
# 0.4 ns) and up to 600 um of buffered wire through the spine and band (about 1.5 ns), with
# room for the skew between the two trees, so it gets 4.2 ns of the 6.666 ns period. The lane
# keeps 6.666 - 4.2 - 0.23 = 2.236 ns for its port buffer, at most 150 um of wire and the
# register's setup or clock-to-output. Hold at the pins counts on the top's register giving
# at least 0.1 ns after the mean clock arrival.
source /opt/signoff/sdc.tcl
set clk_outside [at_mean_arrival clk]
set inputs [get_ports {win_valid win_first win_data[*] rpt_ready ans_valid ans_data[*]
  cfg_threshold[*] cfg_users[*] scan_in[*]}]
set_input_delay {*}$clk_outside -max 4.2 $inputs
set_input_delay {*}$clk_outside -min 0.1 $inputs
set outputs [get_ports {win_ready rpt_valid rpt_data[*] sts_windows[*] sts_cycles[*] sts_trip[*]
  sts_busy sts_done sts_tag scan_out[*]}]
set_output_delay {*}$clk_outside -max 4.2 $outputs
set_output_delay {*}$clk_outside -min 0.0 $outputs

# Reset
# rst_n is asserted asynchronously and released through the lane's own reset synchronizer.
# Bound it to one period, which keeps the spread of its arrivals under one period, so that the
# lanes and the top leave reset within about two clk cycles of each other, inside the 8 cycles
# in which win_ready stays low; hold has no meaning for an asynchronous input.
set_max_delay -ignore_clock_latency 6.666 -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# CLOCKS
source [file join [file dirname [info script]] period.sdc]
create_clock -name core_clk -period 40.0 [get_ports core_clk]
create_clock -name parser_clk -period 40.0 [get_ports parser_clk]
set_clock_uncertainty -setup 0.36 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# TEST PINS
# Shift mode: every flop takes its scan input, clock gates are open and the reset synchronizers
# are bypassed.
set_case_analysis 1 [get_ports {scan_en test_mode}]

# DRIVERS AND LOADS
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

source [file join [file dirname [info script]] margins.sdc]

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set parser_outside [at_mean_arrival parser_clk]
set tester_delay [expr {0.4 * [get_property [get_clocks core_clk] period]}]

# PARSER_CLK PORTS
set parser_inputs [get_ports {s_axis_tdata* s_axis_tvalid s_axis_tlast scan_in[0]}]
set parser_outputs [get_ports {s_axis_tready scan_out[0]}]
set_input_delay {*}$parser_outside -max $tester_delay $parser_inputs
set_input_delay {*}$parser_outside -min 0.0 $parser_inputs
set_output_delay {*}$parser_outside -max $tester_delay $parser_outputs
set_output_delay {*}$parser_outside -min 0.0 $parser_outputs

# CORE_CLK PORTS
set core_inputs [get_ports {m_axis_tready scan_en test_mode scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_outputs [get_ports {m_axis_t* scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]} -filter "direction == output"]
set_input_delay {*}$core_outside -max $tester_delay $core_inputs
set_input_delay {*}$core_outside -min 0.0 $core_inputs
set_output_delay {*}$core_outside -max $tester_delay $core_outputs
set_output_delay {*}$core_outside -min 0.0 $core_outputs

# RESETS
set resets [get_ports {core_rst_n parser_rst_n}]

# With the synchronizers bypassed the reset pins reach the flops of both domains, core_rst_n also
# the FIFO's synchronizer of the other clock. The tester changes them only between patterns, with
# the clocks stopped, so they are bounded like in mode func and carry no tester delay.
set_max_delay $core_period -ignore_clock_latency -from $resets
set_false_path -hold -from $resets

# INPUT FIFO CROSSINGS
set synchronizer_inputs [get_pins {u_input_fifo.*stage1*/D}]
set storage [get_cells {u_input_fifo.g_entry*.storage*}]

# The functional paths between the clocks stay bounded as in mode func. No scan chain crosses
# between the clocks, so no shift path is cut.
set_max_delay $core_period -ignore_clock_latency -to $synchronizer_inputs
set_false_path -hold -to $synchronizer_inputs

# The paths from storage are the same as in mode func, to the decoder, the window and, in the
# base, the lanes.
set_max_delay $core_period -ignore_clock_latency -from $storage -to [get_clocks core_clk]
set_false_path -hold -from $storage -to [get_clocks core_clk]

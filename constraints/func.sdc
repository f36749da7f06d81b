# CLOCKS
source [file join [file dirname [info script]] period.sdc]
create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name parser_clk -period 13.333 [get_ports parser_clk]
set_clock_uncertainty -setup 0.36 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# TEST PINS
if {[info exists ::env(SIGNOFF_MODE)]} {
    # Sign-off holds scan enable and reset bypass at their functional values. The flow leaves
    # them free, so that the scan shift paths get hold repair from this file too.
    set_case_analysis 0 [get_ports {scan_en test_mode}]
}

# DRIVERS AND LOADS
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]
set_load 0.010 [get_ports s_axis_tready]
set_load 0.020 [get_ports {m_axis_t* scan_out*} -filter "direction == output"]

source [file join [file dirname [info script]] margins.sdc]

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set parser_outside [at_mean_arrival parser_clk]

# PARSER_CLK: INPUT STREAM
set stream_inputs [get_ports {s_axis_tdata* s_axis_tvalid s_axis_tlast}]
set_input_delay {*}$parser_outside -max 5.3 $stream_inputs
set_input_delay {*}$parser_outside -min 0.0 $stream_inputs
set_output_delay {*}$parser_outside -max 5.3 [get_ports s_axis_tready]
set_output_delay {*}$parser_outside -min 0.0 [get_ports s_axis_tready]

# CORE_CLK: OUTPUT STREAM
set_input_delay {*}$core_outside -max 5.4 [get_ports m_axis_tready]
set_input_delay {*}$core_outside -min 0.0 [get_ports m_axis_tready]
set stream_outputs [get_ports m_axis_t* -filter "direction == output"]
set_output_delay {*}$core_outside -max 5.4 $stream_outputs
set_output_delay {*}$core_outside -min 0.0 $stream_outputs

# SCAN PORTS
set core_scan [expr {0.4 * [get_property [get_clocks core_clk] period]}]
set parser_scan [expr {0.4 * [get_property [get_clocks parser_clk] period]}]
set core_chains [get_ports {scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_chain_ends [get_ports {scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$parser_outside -max $parser_scan [get_ports {scan_in[0] scan_en}]
set_input_delay {*}$parser_outside -min 0.0 [get_ports {scan_in[0] scan_en}]
set_input_delay {*}$core_outside -max $core_scan $core_chains
set_input_delay {*}$core_outside -min 0.0 $core_chains
set_input_delay {*}$core_outside -max $core_scan -add_delay [get_ports scan_en]
set_input_delay {*}$core_outside -min 0.0 -add_delay [get_ports scan_en]
set_output_delay {*}$parser_outside -max $parser_scan [get_ports {scan_out[0]}]
set_output_delay {*}$parser_outside -min 0.0 [get_ports {scan_out[0]}]
set_output_delay {*}$core_outside -max $core_scan $core_chain_ends
set_output_delay {*}$core_outside -min 0.0 $core_chain_ends

if {![info exists ::env(SIGNOFF_MODE)]} {
    # Left free in the flow, scan_en carries a delay on both clocks. It holds still in every mode,
    # so its paths from one clock's delay to flops of the other clock are not real.
    set_false_path -from [get_clocks parser_clk] -through [get_ports scan_en] -to [get_clocks core_clk]
    set_false_path -from [get_clocks core_clk] -through [get_ports scan_en] -to [get_clocks parser_clk]
}

# RESETS
set resets [get_ports {core_rst_n parser_rst_n}]

# The resets assert asynchronously and release through a reset synchronizer in their own domain,
# so they are bounded to one functional core_clk period instead of being timed to a clock.
set_max_delay $core_period -ignore_clock_latency -from $resets
set_false_path -hold -from $resets

# INPUT FIFO CROSSINGS
set synchronizer_inputs [get_pins {u_input_fifo.*stage1*/D}]
set storage [get_cells {u_input_fifo.g_entry*.storage*}]

# The Gray pointers and the stop handshake reach the other domain only through the FIFO's
# two-flop synchronizers, so the first stages are bounded to one core_clk period.
set_max_delay $core_period -ignore_clock_latency -to $synchronizer_inputs
set_false_path -hold -to $synchronizer_inputs

# The core reset clears the write side's copy of it at once and is released through that copy's
# two flops, so its reset pins are bounded like the synchronizer inputs.
set reset_bridge [get_pins {u_input_fifo.u_core_reset_sync.stage*/RESET_B}]
set_max_delay $core_period -ignore_clock_latency -to $reset_bridge
set_false_path -hold -to $reset_bridge

# Storage is read on core_clk only behind the synchronized write pointer, which lags the write
# by two core_clk cycles, so a word holds still for at least two cycles before it is read. Every
# path from storage is bounded to one core_clk period: through the read mux into the packet
# decoder's registers and the refill window, and in the base also through the decoder's block
# start into the registers and clock gates of every lane, which load in the same cycle.
set_max_delay $core_period -ignore_clock_latency -from $storage -to [get_clocks core_clk]
set_false_path -hold -from $storage -to [get_clocks core_clk]

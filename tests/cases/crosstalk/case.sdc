# CLOCK
create_clock -name clk -period 3.0 [get_ports clk]
set_clock_uncertainty 0.05 [all_clocks]
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# PORTS
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]
set_input_delay -clock clk 0.2 [get_ports {data_in toggle_in}]
set_input_delay -clock clk 1.2 [get_ports rst_n]
set_output_delay -clock clk 0.5 [get_ports data_out]
set_load 0.005 [get_ports data_out]

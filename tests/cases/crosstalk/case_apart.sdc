# CLOCK
create_clock -name clk -period 1.95 [get_ports clk]
set_clock_uncertainty 0.05 [all_clocks]
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# PORTS
# The toggle input switches late in the cycle, after the victim's window. Its own flop is given two
# cycles, since the case judges only the victim's path.
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]
set_input_delay -clock clk 0.2 [get_ports data_in]
set_input_delay -clock clk 1.9 [get_ports toggle_in]
set_input_delay -clock clk 1.2 [get_ports rst_n]
set_output_delay -clock clk 0.5 [get_ports data_out]
set_load 0.005 [get_ports data_out]
set_multicycle_path -setup 2 -from [get_ports toggle_in]
set_multicycle_path -hold 1 -from [get_ports toggle_in]

# Mianus-RANS decoder slice, 100 MHz speed grade of the base, sky130 fd_sc_hd: the specification's limits.
kind = "block"
kit = "sky130hd"
cells = 72000                      # twice the planned 36,000 placed cells

[limits]
ir_drop_pct = 3.0                  # static drop on each rail

[power]
macro_mw.sky130_sram_2kbyte_1rw1r_32x512_8 = 7.2   # each SRAM at full load: 6 mW at 83 MHz, scaled to 100 MHz

[routing]
top_layer = "met4"                 # signals on met1 to met4
top_supply_layer = "met5"          # straps on met4 and met5

[timing]
max_delay_ns = 10.0                # bound on a crossing or asynchronous input: one core_clk period

# Clocks: functional mode
[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 10.0                   # 100 MHz at ss_100C_1v60
uncertainty_ns = [0.05, 0.36]

[[timing.clock]]
name = ["parser_clk"]
modes = ["func"]
period_ns = 13.333                 # 75 MHz, asynchronous to core_clk
uncertainty_ns = [0.05, 0.36]

# Clocks: scan shift mode, 25 MHz on both
[[timing.clock]]
name = ["core_clk", "parser_clk"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.36]

# Input stream from the parser, abutting north, on parser_clk
[[timing.port]]
name = ["s_axis_*"]
modes = ["func"]
input_ns = [0.0, 5.3]
output_ns = [0.0, 5.3]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 10.0

# Output stream to the writer, across a short channel south, on core_clk: the writer's 5.4 ns stands
[[timing.port]]
name = ["m_axis_*"]
modes = ["func"]
input_ns = [0.0, 5.4]
output_ns = [0.0, 5.4]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 20.0

# Scan ports in functional mode: 40% of the clock each side
[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 20.0

# Every port in scan shift mode, from the tester: 40% of the 40 ns shift clock each side
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 16.0]
output_ns = [0.0, 16.0]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 20.0

# Clocks, resets and test_mode: driver and load only
[[timing.port]]
name = ["*"]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 10.0

[[goal]]
figure = "bench_symbols_per_cycle"  # FIGURE symbols_per_cycle of the workload run
min = 0.5

# Outline: the base's 4:1 rectangle between the two neighbours
[[goal]]
figure = "die_area_um2"
max = 3855000

[[goal]]
figure = "die_aspect_ratio"         # the die, as the neighbours see it, is 4:1 within 1%
value = "die_width_um / die_height_um"
min = 3.96
max = 4.04

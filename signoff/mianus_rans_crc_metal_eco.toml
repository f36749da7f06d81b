include = "signoff/mianus_rans.limits.toml"

design = "build/metal_eco/mianus_rans_crc/$change/design.json"
name = "mianus_rans_crc_metal_eco-$change"

# The change that the metal-only stage carried onto the spares: signoff run ... -D change=NAME,
# where a second change on top of an earlier one is FIRST_then_SECOND
[vars]
change = "lane_round"

[power]
# Both ends of every met5 strap, where the chip's rails join the block
sources.VDD = [
    ["met5", 11.12, 950.30],
    ["met5", 3881.86, 950.30],
    ["met5", 11.12, 938.59],
    ["met5", 3881.86, 938.59],
    ["met5", 11.12, 266.75],
    ["met5", 3881.86, 266.75],
    ["met5", 11.12, 210.88],
    ["met5", 3881.86, 210.88],
    ["met5", 11.12, 170.88],
    ["met5", 3881.86, 170.88],
    ["met5", 11.12, 130.88],
    ["met5", 3881.86, 130.88],
    ["met5", 11.12, 90.88],
    ["met5", 3881.86, 90.88],
    ["met5", 11.12, 50.88],
    ["met5", 3881.86, 50.88],
]
sources.VSS = [
    ["met5", 11.12, 953.70],
    ["met5", 3881.86, 953.70],
    ["met5", 11.12, 941.99],
    ["met5", 3881.86, 941.99],
    ["met5", 11.12, 263.35],
    ["met5", 3881.86, 263.35],
    ["met5", 11.12, 190.88],
    ["met5", 3881.86, 190.88],
    ["met5", 11.12, 150.88],
    ["met5", 3881.86, 150.88],
    ["met5", 11.12, 110.88],
    ["met5", 3881.86, 110.88],
    ["met5", 11.12, 70.88],
    ["met5", 3881.86, 70.88],
    ["met5", 11.12, 30.88],
    ["met5", 3881.86, 30.88],
]

[files]
synth = "build/metal_eco/mianus_rans_crc/$change/flow/synth/synth.v"
def = "build/metal_eco/mianus_rans_crc/$change/final.def"
gds = "build/metal_eco/mianus_rans_crc/$change/final.gds"

# The released layout, whose base layers the change keeps, a second change too
[frozen]
start = "build/crc/flow/final.def"
keep = ["base_layers", "ports", "pins", "pin_order", "outline"]
reason = "a metal-only change: every cell, fill cell and pin of the released layout stays, and only the wires of the nets that the change, or a change before it, touched are laid again"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "build/crc/flow/views/sky130_sram_2kbyte_1rw1r_32x512_8.lef"

[[timing.macro_pin]]
name = ["g_lane*.u_macro/addr0*", "g_lane*.u_macro/wmask0*"]
reason = "the SRAM view limits address and mask slew to 0.04 ns, which no cell of the kit meets; the SDC's 0.5 ns, the default of the same view, applies at every corner"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the plain ones after the floorplan and the chains are stitched after global placement"

[[retimed]]
registers = ["u_packer.beat_first*", "u_packer.segment_first*"]
reason = "synthesis gives these eight flags a next state that differs from the RTL only outside the states the design reaches, so the register-by-register comparison fails on them; make equivalence proves the final netlist a replacement for the RTL with registers not paired one to one"

[[crossing]]
scheme = "synchroniser"
from = ["u_input_fifo.write_gray*", "u_input_fifo.read_gray*", "u_input_fifo.write_ready", "u_input_fifo.read_running"]
reason = "FIFO Gray pointers and the stop handshake, each into a two-flop synchronizer of the other domain"

[[crossing]]
scheme = "reset"
from = ["u_core_reset.stage2"]
reason = "the core reset into the write side's own reset synchronizer on parser_clk, which clears at once and releases through its two flops"

[[crossing]]
scheme = "qualified"
from = ["u_input_fifo.g_entry*.storage*"]
reason = "FIFO words, read on core_clk only at entries that the synchronized write pointer has passed"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "parser_rst_n"]
modes = ["func"]
reason = "each reset pin asserts asynchronously and releases through the reset synchronizer of its own domain"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "parser_rst_n"]
modes = ["shift"]
reason = "test_mode bypasses the reset synchronizers, so the reset pins drive the flops' resets from the tester"

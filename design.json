{
 "top": "mianus_rans",
 "files": [
  "rtl/clock_gate.sv",
  "rtl/input_fifo.sv",
  "rtl/lane.sv",
  "rtl/mianus_rans.sv",
  "rtl/output_packer.sv",
  "rtl/packet_decoder.sv",
  "rtl/rebuild_engine.sv",
  "rtl/refill_unit.sv",
  "rtl/reset_synchronizer.sv",
  "rtl/round_sequencer.sv",
  "rtl/sram_bank.sv",
  "rtl/synchronizer.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "core_clk",
   "period_ns": 12.0,
   "target_ns": 12.0
  },
  {
   "port": "parser_clk",
   "period_ns": 13.333,
   "target_ns": 13.333
  }
 ],
 "reset": {
  "port": "core_rst_n",
  "active": "low",
  "sync": false
 },
 "more_resets": [
  {
   "port": "parser_rst_n",
   "active": "low"
  }
 ],
 "bench": {
  "top": "mianus_rans_tb",
  "files": [
   "tb/mianus_rans_tb.sv"
  ],
  "inc": [],
  "data": [
   "tests/cases"
  ],
  "seconds": 40,
  "plusargs": [
   "+test=workload",
   "+test=alphabets",
   "+test=segments",
   "+test=intervals",
   "+test=malformed",
   "+test=backpressure",
   "+test=core_reset",
   "+test=parser_reset",
   "+test=both_resets",
   "+test=cut_order",
   "+test=core_reset_stream",
   "+test=core_reset_stream +period_ns=10.0"
  ]
 },
 "spec": "doc/specification.rst",
 "model": "model/rans_model.py",
 "macros": [
  "sky130_sram_2kbyte_1rw1r_32x512_8"
 ],
 "platform": "sky130hd",
 "flow": {
  "config": "Makefile",
  "sdc": [
   "constraints/func.sdc"
  ]
 },
 "goal": {
  "figure": "bench_symbols_per_cycle",
  "claimed": null
 },
 "lineage": {
  "kind": "own",
  "documents": []
 }
}

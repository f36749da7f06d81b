{
 "top": "mianus_rans",
 "files": [
  "build/crc/source/rtl/clock_gate.sv",
  "build/crc/source/rtl/crc_unit.sv",
  "build/crc/source/rtl/input_fifo.sv",
  "build/crc/source/rtl/lane.sv",
  "build/crc/source/rtl/mianus_rans.sv",
  "build/crc/source/rtl/output_packer.sv",
  "build/crc/source/rtl/packet_decoder.sv",
  "build/crc/source/rtl/rebuild_engine.sv",
  "build/crc/source/rtl/refill_unit.sv",
  "build/crc/source/rtl/reset_synchronizer.sv",
  "build/crc/source/rtl/round_sequencer.sv",
  "build/crc/source/rtl/sram_bank.sv",
  "build/crc/source/rtl/synchronizer.sv"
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
   "build/crc/source/tb/crc_revision.vh",
   "build/crc/source/tb/mianus_rans_tb.sv"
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
   "+test=checks",
   "+test=trailer_backpressure",
   "+test=trailer_resets"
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

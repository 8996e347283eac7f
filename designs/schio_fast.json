{
 "top": "schio",
 "files": [
  "rtl/schio_code_pkg.sv",
  "rtl/schio.sv",
  "rtl/schio_async_fifo.sv",
  "rtl/schio_check_memory.sv",
  "rtl/schio_clock_gate.sv",
  "rtl/schio_cyclic_shifter.sv",
  "rtl/schio_decoder.sv",
  "rtl/schio_decoder_lane.sv",
  "rtl/schio_demapper.sv",
  "rtl/schio_demapper_lane.sv",
  "rtl/schio_exchange.sv",
  "rtl/schio_input.sv",
  "rtl/schio_llr_memory.sv",
  "rtl/schio_max_star.sv",
  "rtl/schio_output.sv",
  "rtl/schio_packet_parser.sv",
  "rtl/schio_posterior_memory.sv",
  "rtl/schio_regfile_128x64.sv",
  "rtl/schio_regfile_64x64.sv",
  "rtl/schio_scheduler.sv",
  "rtl/schio_slot_memory.sv",
  "rtl/schio_sram_256x128.sv",
  "rtl/schio_sram_256x64.sv",
  "rtl/schio_sync.sv",
  "rtl/schio_v2c_buffer.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "clk",
   "period_ns": 0.833,
   "target_ns": 0.833
  },
  {
   "port": "fe_clk",
   "period_ns": 2.5,
   "target_ns": 2.5
  }
 ],
 "reset": {
  "port": "rst_n",
  "active": "low",
  "sync": false
 },
 "more_resets": [
  {
   "port": "fe_rst_n",
   "active": "low",
   "sync": false
  }
 ],
 "bench": {
  "top": "schio_tb",
  "files": [
   "build/fast_sources/tb/schio_tb.sv"
  ],
  "inc": [],
  "data": [
   "tests/cases"
  ],
  "seconds": 40,
  "timescale": "1ns/1ps",
  "plusargs": [
   "+test=workload",
   "+test=config +then=sustained",
   "+test=backpressure +seed=1",
   "+test=backpressure +seed=2",
   "+test=malformed",
   "+test=core_reset +seed=1",
   "+test=core_reset +seed=2",
   "+test=parser_reset",
   "+test=fe_reset",
   "+test=reset_sweep +seed=1",
   "+test=core_lure",
   "+test=fe_lure"
  ]
 },
 "spec": "doc/specification.rst",
 "model": "model/schio_model.py",
 "macros": [
  "fakeram_256x128",
  "fakeram_256x64",
  "fakeregfile_128x64",
  "fakeregfile_64x64"
 ],
 "platform": "asap7",
 "flow": {
  "config": "Makefile",
  "sdc": [
   "constraints/schio_func.sdc"
  ]
 },
 "goal": {
  "figure": "bench_frame_cycles",
  "claimed": null
 },
 "lineage": {
  "kind": "own",
  "documents": [
   "Sign-Preserving Min-Sum decoders slides"
  ]
 }
}

{
 "top": "cgra_top",
 "files": [
  "build/relu/src/rtl/common/cgra_clock_gate.sv",
  "build/relu/src/rtl/common/cgra_reset_sync.sv",
  "build/relu/src/rtl/common/cgra_sync.sv",
  "build/relu/src/rtl/tile/cgra_address_generator.sv",
  "build/relu/src/rtl/tile/cgra_alu.sv",
  "build/relu/src/rtl/tile/cgra_context.sv",
  "build/relu/src/rtl/tile/cgra_crossbar.sv",
  "build/relu/src/rtl/tile/cgra_data_mem.sv",
  "build/relu/src/rtl/tile/cgra_link_register.sv",
  "build/relu/src/rtl/tile/cgra_mac.sv",
  "build/relu/src/rtl/tile/cgra_memory.sv",
  "build/relu/src/rtl/tile/cgra_regfile.sv",
  "build/relu/src/rtl/tile/cgra_shifter.sv",
  "build/relu/src/rtl/tile/cgra_tile.sv",
  "build/relu/src/rtl/top/cgra_csr_cfg.sv",
  "build/relu/src/rtl/top/cgra_csr_core.sv",
  "build/relu/src/rtl/top/cgra_dist_group.sv",
  "build/relu/src/rtl/top/cgra_dist_hub.sv",
  "build/relu/src/rtl/top/cgra_in_adapter.sv",
  "build/relu/src/rtl/top/cgra_loader.sv",
  "build/relu/src/rtl/top/cgra_out_adapter.sv",
  "build/relu/src/rtl/top/cgra_sequencer.sv",
  "build/relu/src/rtl/top/cgra_top.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "core_clk",
   "period_ns": 1.176,
   "target_ns": 1.176
  },
  {
   "port": "cfg_clk",
   "period_ns": 4.0,
   "target_ns": 4.0
  }
 ],
 "reset": {
  "port": "core_rst_n",
  "active": "low",
  "sync": true
 },
 "more_resets": [
  {
   "port": "cfg_rst_n",
   "active": "low",
   "sync": true
  }
 ],
 "bench": {
  "top": "cgra_tb",
  "files": [
   "build/relu/src/model/cgra_model.sv",
   "build/relu/src/model/model_csr.sv",
   "build/relu/src/model/model_in_adapter.sv",
   "build/relu/src/model/model_out_adapter.sv",
   "build/relu/src/model/model_sequencer.sv",
   "build/relu/src/model/model_tile.sv",
   "build/relu/src/tb/cgra_tb_pkg.sv",
   "build/relu/src/tb/cgra_tb.sv"
  ],
  "inc": [],
  "data": [],
  "seconds": 40,
  "timescale": "1ns/1ps",
  "plusargs": [
   "+test=workload",
   "+test=reset_core",
   "+test=reset_cfg",
   "+test=reset_both",
   "+test=stall",
   "+test=array",
   "+test=swap",
   "+test=commit",
   "+test=arith +relu",
   "+test=collisions",
   "+test=links",
   "+test=tlast"
  ]
 },
 "spec": "doc/interface.rst",
 "model": "build/relu/src/model/cgra_model.sv",
 "macros": [
  "cgra_tile"
 ],
 "platform": "asap7",
 "flow": {
  "config": "Makefile",
  "sdc": [
   "constraints/cgra_top.func.sdc"
  ]
 },
 "goal": {
  "figure": "bench_macs_per_cycle",
  "claimed": 64
 },
 "lineage": {
  "kind": "own",
  "documents": []
 }
}

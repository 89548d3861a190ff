{
 "top": "cgra_tile",
 "files": [
  "rtl/common/cgra_clock_gate.sv",
  "rtl/common/cgra_reset_sync.sv",
  "rtl/common/cgra_sync.sv",
  "rtl/tile/cgra_address_generator.sv",
  "rtl/tile/cgra_alu.sv",
  "rtl/tile/cgra_context.sv",
  "rtl/tile/cgra_crossbar.sv",
  "rtl/tile/cgra_data_mem.sv",
  "rtl/tile/cgra_link_register.sv",
  "rtl/tile/cgra_mac.sv",
  "rtl/tile/cgra_memory.sv",
  "rtl/tile/cgra_regfile.sv",
  "rtl/tile/cgra_shifter.sv",
  "rtl/tile/cgra_tile.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "core_clk",
   "period_ns": 1.176,
   "target_ns": 1.176
  }
 ],
 "reset": {
  "port": "rst_n",
  "active": "low",
  "sync": true
 },
 "bench": {
  "top": "cgra_tb",
  "files": [
   "rtl/top/cgra_csr_cfg.sv",
   "rtl/top/cgra_csr_core.sv",
   "rtl/top/cgra_dist_group.sv",
   "rtl/top/cgra_dist_hub.sv",
   "rtl/top/cgra_in_adapter.sv",
   "rtl/top/cgra_loader.sv",
   "rtl/top/cgra_out_adapter.sv",
   "rtl/top/cgra_sequencer.sv",
   "rtl/top/cgra_top.sv",
   "model/cgra_model.sv",
   "model/model_csr.sv",
   "model/model_in_adapter.sv",
   "model/model_out_adapter.sv",
   "model/model_sequencer.sv",
   "model/model_tile.sv",
   "tb/cgra_tb_pkg.sv",
   "tb/cgra_tb.sv"
  ],
  "inc": [],
  "data": [],
  "seconds": 40,
  "timescale": "1ns/1ps",
  "instance": "dut.u_tile_x2_y2",
  "plusargs": [
   "+test=workload",
   "+test=reset_core",
   "+test=reset_cfg",
   "+test=reset_both",
   "+test=stall",
   "+test=array",
   "+test=swap",
   "+test=commit",
   "+test=arith",
   "+test=collisions",
   "+test=links",
   "+test=tlast"
  ]
 },
 "spec": "doc/interface.rst",
 "model": "model/cgra_model.sv",
 "macros": [],
 "platform": "asap7",
 "flow": {
  "config": "Makefile",
  "sdc": [
   "constraints/cgra_tile.func.sdc"
  ]
 },
 "goal": {
  "figure": "area",
  "claimed": null
 },
 "lineage": {
  "kind": "own",
  "documents": []
 }
}

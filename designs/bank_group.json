{
 "top": "bank_group",
 "files": [
  "rtl/bank_group_pkg.sv",
  "rtl/bank_group.sv",
  "rtl/bank_pair.sv",
  "rtl/clock_gate.sv",
  "rtl/command_fanout.sv",
  "rtl/config_ring.sv",
  "rtl/crc_hash.sv",
  "rtl/error_counter.sv",
  "rtl/lookup_front.sv",
  "rtl/parity_bank.sv",
  "rtl/parity_match.sv",
  "rtl/pending_buffer.sv",
  "rtl/reset_bypass.sv",
  "rtl/reset_control.sv",
  "rtl/result_merge.sv",
  "rtl/ring_crossing.sv",
  "rtl/ring_node.sv",
  "rtl/scheduler.sv",
  "rtl/sram_256x128.sv",
  "rtl/sync_cell.sv",
  "rtl/update_engine.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "clk",
   "period_ns": 1.0,
   "target_ns": 1.0
  },
  {
   "port": "ring_clk",
   "period_ns": 10.0,
   "target_ns": 10.0
  }
 ],
 "reset": {
  "port": "rst_n",
  "active": "low",
  "sync": false
 },
 "more_resets": [
  {
   "port": "ring_rst_n",
   "active": "low",
   "sync": false
  }
 ],
 "bench": {
  "top": "bank_group_tb",
  "files": [
   "tb/sram_fault_pkg.sv",
   "tb/bank_group_model_pkg.sv",
   "tb/bank_group_tb.sv"
  ],
  "inc": [],
  "data": [],
  "seconds": 40,
  "plusargs": [
   "+test=workload",
   "+test=full_rate",
   "+test=conflicts",
   "+test=parity",
   "+test=replay",
   "+test=starvation",
   "+test=ring",
   "+test=reset",
   "+test=power_up",
   "+test=random +seed=1",
   "+test=random +seed=2",
   "+test=cases,repair_ways,pass_order"
  ],
  "timescale": "1ns/1ps"
 },
 "spec": "doc/interface.rst",
 "model": "tb/bank_group_model_pkg.sv",
 "macros": [
  "fakeram_256x128",
  "bank_pair",
  "parity_bank"
 ],
 "platform": "asap7",
 "flow": {
  "config": "Makefile",
  "sdc": [
   "constraints/bank_group.sdc"
  ]
 },
 "goal": {
  "figure": null,
  "claimed": null
 },
 "lineage": {
  "kind": "own",
  "documents": [
   "Thesis on single-port SRAM dual-port memories, Section 3.1 and Appendix C"
  ]
 }
}

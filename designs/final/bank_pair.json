{
 "top": "bank_pair",
 "files": [
  "build/final/src/rtl/bank_group_pkg.sv",
  "build/final/src/rtl/bank_pair.sv",
  "build/final/src/rtl/clock_gate.sv",
  "build/final/src/rtl/sram_256x128.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "clk",
   "period_ns": 1.0,
   "target_ns": 1.0
  }
 ],
 "reset": {
  "port": "rst_n",
  "active": "low",
  "sync": true
 },
 "bench": {
  "top": "bank_group_tb",
  "files": [
   "build/final/src/rtl/bank_group.sv",
   "build/final/src/rtl/command_fanout.sv",
   "build/final/src/rtl/config_ring.sv",
   "build/final/src/rtl/crc_hash.sv",
   "build/final/src/rtl/error_counter.sv",
   "build/final/src/rtl/lookup_front.sv",
   "build/final/src/rtl/parity_bank.sv",
   "build/final/src/rtl/parity_match.sv",
   "build/final/src/rtl/pending_buffer.sv",
   "build/final/src/rtl/reset_bypass.sv",
   "build/final/src/rtl/reset_control.sv",
   "build/final/src/rtl/result_merge.sv",
   "build/final/src/rtl/ring_crossing.sv",
   "build/final/src/rtl/ring_node.sv",
   "build/final/src/rtl/scheduler.sv",
   "build/final/src/rtl/sync_cell.sv",
   "build/final/src/rtl/update_engine.sv",
   "build/final/src/tb/sram_fault_pkg.sv",
   "build/final/src/tb/bank_group_model_pkg.sv",
   "build/final/src/tb/bank_group_tb.sv"
  ],
  "inc": [
   "build/final/src/tb"
  ],
  "data": [],
  "seconds": 40,
  "plusargs": [
   "+test=workload",
   "+test=conflicts",
   "+test=parity",
   "+test=replay",
   "+test=power_up"
  ],
  "timescale": "1ns/1ps",
  "instance": "dut.u_pair0"
 },
 "spec": "doc/plan.rst",
 "model": "build/final/src/tb/bank_group_model_pkg.sv",
 "macros": [
  "fakeram_256x128"
 ],
 "platform": "asap7",
 "flow": {
  "config": "Makefile",
  "sdc": [
   "constraints/bank_pair.sdc"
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

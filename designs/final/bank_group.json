{
 "top": "bank_group",
 "files": [
  "build/final/src/rtl/bank_group_pkg.sv",
  "build/final/src/rtl/bank_group.sv",
  "build/final/src/rtl/bank_pair.sv",
  "build/final/src/rtl/clock_gate.sv",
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
  "build/final/src/rtl/scrubber.sv",
  "build/final/src/rtl/sram_256x128.sv",
  "build/final/src/rtl/sync_cell.sv",
  "build/final/src/rtl/update_engine.sv"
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
   "+test=full_rate",
   "+test=conflicts",
   "+test=parity",
   "+test=replay",
   "+test=starvation",
   "+test=ring",
   "+test=reset",
   "+test=power_up",
   "+test=random +seed=1,2",
   "+test=cases,repair_ways,pass_order",
   "+test=scrub_cover,scrub_repair,scrub_syndrome,scrub_restart,scrub_workload"
  ],
  "timescale": "1ns/1ps"
 },
 "spec": "doc/interface.rst",
 "model": "build/final/src/tb/bank_group_model_pkg.sv",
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

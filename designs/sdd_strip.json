{
 "top": "sdd_strip",
 "files": [
  "rtl/sdd_pkg.sv",
  "rtl/clock_gate.sv",
  "rtl/sync_2ff.sv",
  "rtl/reset_sync.sv",
  "rtl/sram_256x128.sv",
  "rtl/sram_256x64.sv",
  "rtl/port_ingress.sv",
  "rtl/event_arbiter.sv",
  "rtl/credit_monitor.sv",
  "rtl/exchange_hash.sv",
  "rtl/exchange_table.sv",
  "rtl/initiator_totals.sv",
  "rtl/candidate_queue.sv",
  "rtl/ring_node.sv",
  "rtl/sdd_port_group.sv",
  "rtl/core_pll.sv",
  "rtl/ranked_list.sv",
  "rtl/candidate_input.sv",
  "rtl/candidate_premerge.sv",
  "rtl/candidate_merge.sv",
  "rtl/ring_master.sv",
  "rtl/clock_reset.sv",
  "rtl/sdd_strip.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "ref_clk",
   "period_ns": 9.412,
   "target_ns": 9.412
  },
  {
   "port": "ring_clk",
   "period_ns": 10,
   "target_ns": 10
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
  "top": "sdd_strip_tb",
  "files": [
   "tb/core_pll_sim_pkg.sv",
   "tb/strip_model_pkg.sv",
   "tb/strip_port_driver_pkg.sv",
   "tb/strip_scoreboard_pkg.sv",
   "tb/sdd_strip_tb.sv"
  ],
  "inc": [],
  "data": [],
  "seconds": 40,
  "timescale": "1ns/1ps",
  "plusargs": [
   "+test=workload",
   "+test=pll_bringup",
   "+test=ring_reset",
   "+test=core_reset",
   "+test=burst8",
   "+test=four_ports",
   "+test=rank_sum",
   "+test=long_interval",
   "+test=merge_order",
   "+test=master_reset",
   "+test=reset_pair",
   "+test=pll_reset_pins"
  ]
 },
 "spec": "doc/interface.rst",
 "model": "model/strip.py",
 "macros": [
  "sdd_port_group",
  "core_pll",
  "fakeram_256x128",
  "fakeram_256x64"
 ],
 "platform": "asap7",
 "flow": {
  "config": "flow/strip.mk",
  "sdc": [
   "sdc/sdd_strip.func.sdc"
  ]
 },
 "goal": {
  "figure": "bench_max_event_to_rank_cycles",
  "claimed": 23
 },
 "lineage": {
  "kind": "own",
  "documents": []
 }
}
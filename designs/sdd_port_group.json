{
 "top": "sdd_port_group",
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
  "rtl/sdd_port_group.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "clk",
   "period_ns": 0.941,
   "target_ns": 0.941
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
  "top": "sdd_port_group_tb",
  "files": [
   "tb/sdd_port_group_ref_pkg.sv",
   "tb/pg_report_pkg.sv",
   "tb/pg_credit_pkg.sv",
   "tb/pg_port_driver.sv",
   "tb/pg_ring_master.sv",
   "tb/pg_monitor.sv",
   "tb/pg_bench_control.sv",
   "tb/pg_traffic_tests.sv",
   "tb/pg_control_tests.sv",
   "tb/sdd_port_group_tb.sv"
  ],
  "inc": [],
  "data": [],
  "seconds": 40,
  "plusargs": [
   "+test=workload",
   "+test=four_ports",
   "+test=same_row",
   "+test=totals_row",
   "+test=candidates",
   "+test=alarms_credit",
   "+test=charge_queue",
   "+test=reset_core",
   "+test=reset_ring",
   "+test=ring_regs",
   "+test=threshold_write"
  ]
 },
 "spec": "doc/interface.rst",
 "model": "model/port_group.py",
 "macros": [
  "fakeram_256x128",
  "fakeram_256x64"
 ],
 "platform": "asap7",
 "flow": {
  "config": "Makefile",
  "sdc": [
   "sdc/sdd_port_group.func.sdc"
  ]
 },
 "goal": {
  "figure": "bench_events_per_kcycle",
  "claimed": 500
 },
 "lineage": {
  "kind": "own",
  "documents": []
 }
}
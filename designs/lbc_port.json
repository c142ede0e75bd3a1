{
 "top": "lbc_port",
 "files": [
  "rtl/lbc_pkg.sv",
  "rtl/lbc_clock_gate.sv",
  "rtl/lbc_divider.sv",
  "rtl/lbc_port.sv",
  "rtl/lbc_port_boundary.sv",
  "rtl/lbc_port_classify.sv",
  "rtl/lbc_port_delay.sv",
  "rtl/lbc_port_lookup.sv",
  "rtl/lbc_port_parser.sv",
  "rtl/lbc_port_regs.sv",
  "rtl/lbc_port_request.sv",
  "rtl/lbc_port_verdict.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "clk_core",
   "period_ns": 0.8889,
   "target_ns": 0.8889
  }
 ],
 "reset": {
  "port": "ctl_rst_n",
  "active": "low",
  "sync": true
 },
 "bench": {
  "top": "lbc_tb",
  "files": [
   "rtl/lbc_pkg.sv",
   "rtl/lbc_axi_slave.sv",
   "rtl/lbc_config_bridge.sv",
   "rtl/lbc_engine.sv",
   "rtl/lbc_event_fifo.sv",
   "rtl/lbc_flow_compare.sv",
   "rtl/lbc_flow_update.sv",
   "rtl/lbc_partition_control.sv",
   "rtl/lbc_radio_time.sv",
   "rtl/lbc_registers.sv",
   "rtl/lbc_reset_control.sv",
   "rtl/lbc_reset_sync.sv",
   "rtl/lbc_response_hold.sv",
   "rtl/lbc_rotation.sv",
   "rtl/lbc_sram_128x64.sv",
   "rtl/lbc_sram_64x64.sv",
   "rtl/lbc_symbol_compare.sv",
   "rtl/lbc_symbol_update.sv",
   "rtl/lbc_sync_pipeline.sv",
   "rtl/lbc_table_clear.sv",
   "rtl/lbc_top.sv",
   "rtl/macros/fakeregfile_128x64.sv",
   "rtl/macros/fakeregfile_64x64.sv",
   "tb/lbc_tb.sv"
  ],
  "inc": [],
  "data": [
   "tb/vectors"
  ],
  "seconds": 10,
  "instance": "dut.u_port0",
  "plusargs": [
   "+test=workload",
   "+test=mixed",
   "+test=correlate",
   "+test=sameflow",
   "+test=reset +seed=1",
   "+test=reset +seed=2",
   "+test=phase",
   "+test=events",
   "+test=broken",
   "+test=registers"
  ]
 },
 "spec": "doc/plan.rst",
 "model": "model/lbc_model.py",
 "macros": [],
 "platform": "asap7",
 "flow": {
  "config": "mk/flow.mk",
  "sdc": [
   "constraints/lbc_port.func.sdc"
  ]
 },
 "goal": {
  "figure": "bench_msgs_per_kcycle",
  "claimed": 500
 },
 "lineage": {
  "kind": "own",
  "documents": []
 }
}

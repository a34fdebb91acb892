{
 "top": "zone_lane",
 "files": [
  "rtl/zone_lane.v",
  "rtl/lane_encoder.v",
  "rtl/sram_1p_256x64.v",
  "rtl/clock_gate.v"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "clk_smp",
   "period_ns": 6.25,
   "target_ns": 6.25
  }
 ],
 "reset": {
  "port": "rst_smp_n",
  "active": "low",
  "sync": false
 },
 "bench": {
  "top": "zone_trigger_tb",
  "files": [
   "rtl/clock_mux.v",
   "rtl/column_extent.v",
   "rtl/column_split.v",
   "rtl/control_regs.v",
   "rtl/event_counters.v",
   "rtl/record_fifo.v",
   "rtl/record_queue.v",
   "rtl/request_crossbar.v",
   "rtl/reset_sync.v",
   "rtl/result_align.v",
   "rtl/sample_front.v",
   "rtl/sample_input.v",
   "rtl/sample_map.v",
   "rtl/setting_banks.v",
   "rtl/sram_2p_256x32.v",
   "rtl/sync_bit.v",
   "rtl/trigger_back.v",
   "rtl/zone_access.v",
   "rtl/zone_rule.v",
   "rtl/zone_trigger.v",
   "tb/zone_trigger_tb.sv"
  ],
  "inc": [],
  "data": [
   "tests/cases"
  ],
  "seconds": 30,
  "instance": "dut.u_lane0",
  "plusargs": [
   "+test=workload",
   "+test=fill",
   "+test=latency",
   "+test=cuts",
   "+test=control",
   "+test=queue",
   "+test=fine",
   "+test=reset_smp",
   "+test=reset_cfg",
   "+test=reset_disp_160",
   "+test=random +seed=1",
   "+test=random +seed=2"
  ]
 },
 "spec": "doc/interface.rst",
 "model": "model/zone_model.py",
 "macros": [
  "RM_IHPSG13_1P_256x64_c2_bm_bist"
 ],
 "platform": "ihp-sg13g2",
 "flow": {
  "config": "Makefile",
  "sdc": [
   "constraints/zone_lane.sdc"
  ]
 },
 "goal": null,
 "lineage": {
  "kind": "own",
  "documents": []
 }
}
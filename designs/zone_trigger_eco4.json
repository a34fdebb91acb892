{
 "top": "zone_trigger",
 "files": [
  "build/zone_trigger_eco4/src/rtl/clock_gate.v",
  "build/zone_trigger_eco4/src/rtl/clock_mux.v",
  "build/zone_trigger_eco4/src/rtl/column_extent.v",
  "build/zone_trigger_eco4/src/rtl/column_split.v",
  "build/zone_trigger_eco4/src/rtl/control_regs.v",
  "build/zone_trigger_eco4/src/rtl/event_counters.v",
  "build/zone_trigger_eco4/src/rtl/lane_encoder.v",
  "build/zone_trigger_eco4/src/rtl/record_fifo.v",
  "build/zone_trigger_eco4/src/rtl/record_queue.v",
  "build/zone_trigger_eco4/src/rtl/request_crossbar.v",
  "build/zone_trigger_eco4/src/rtl/reset_sequencer.v",
  "build/zone_trigger_eco4/src/rtl/reset_sync.v",
  "build/zone_trigger_eco4/src/rtl/result_align.v",
  "build/zone_trigger_eco4/src/rtl/sample_front.v",
  "build/zone_trigger_eco4/src/rtl/sample_input.v",
  "build/zone_trigger_eco4/src/rtl/sample_map.v",
  "build/zone_trigger_eco4/src/rtl/setting_banks.v",
  "build/zone_trigger_eco4/src/rtl/sram_1p_256x64.v",
  "build/zone_trigger_eco4/src/rtl/sram_2p_256x32.v",
  "build/zone_trigger_eco4/src/rtl/sync_bit.v",
  "build/zone_trigger_eco4/src/rtl/trigger_back.v",
  "build/zone_trigger_eco4/src/rtl/zone_access.v",
  "build/zone_trigger_eco4/src/rtl/zone_lane.v",
  "build/zone_trigger_eco4/src/rtl/zone_rule.v",
  "build/zone_trigger_eco4/src/rtl/zone_trigger.v"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "clk_smp",
   "period_ns": 7.272,
   "target_ns": 7.272
  },
  {
   "port": "clk_cfg",
   "period_ns": 14.544,
   "target_ns": 14.544
  },
  {
   "port": "clk_disp",
   "period_ns": 10.0,
   "target_ns": 10.0
  },
  {
   "port": "clk_scan",
   "period_ns": 40.0,
   "target_ns": 40.0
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
   "build/zone_trigger_eco4/src/tb/zone_trigger_tb.sv"
  ],
  "inc": [],
  "data": [
   "build/zone_trigger_eco4/src/tests/cases"
  ],
  "seconds": 30,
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
   "+test=reset_disp",
   "+test=random +seed=1",
   "+test=random +seed=2"
  ]
 },
 "spec": "doc/interface.rst",
 "model": "build/zone_trigger_eco4/src/model/zone_model.py",
 "macros": [
  "RM_IHPSG13_2P_256x32_c2_bm_bist",
  "RM_IHPSG13_1P_256x64_c2_bm_bist",
  "zone_lane"
 ],
 "platform": "ihp-sg13g2",
 "flow": {
  "config": "Makefile",
  "sdc": [
   "constraints/zone_trigger_eco4.sdc"
  ]
 },
 "goal": null,
 "lineage": {
  "kind": "own",
  "documents": []
 },
 "more_resets": [
  {
   "port": "rst_cfg_n",
   "active": "low",
   "sync": false
  },
  {
   "port": "rst_disp_n",
   "active": "low",
   "sync": false
  }
 ]
}
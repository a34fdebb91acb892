{"top": "zone_lane", "files": ["rtl/zone_lane.v", "rtl/lane_encoder.v", "rtl/sram_1p_256x64.v", "rtl/clock_gate.v"], "inc": [],
 "clocks": [{"port": "clk_smp", "period_ns": 7.272, "target_ns": 7.272}],
 "reset": {"port": "rst_smp_n", "active": "low", "sync": false},
 "bench": null, "spec": "doc/interface.rst", "model": null,
 "macros": ["RM_IHPSG13_1P_256x64_c2_bm_bist"], "platform": "ihp-sg13g2",
 "flow": {"config": "Makefile", "sdc": ["constraints/zone_lane.sdc"]},
 "goal": {"figure": "area", "claimed": null}, "lineage": {"kind": "own", "documents": []}}

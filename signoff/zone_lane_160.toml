include = "signoff/zone_lane_160.limits.toml"
design = "designs/zone_lane_160.json"

# The build folder, which make passes as -D build=BUILD
[vars]
build = "build"

[files]
synth = "$build/zone_lane/synth.v"
def = "$build/zone_lane/final.def"
gds = "$build/zone_lane/final.gds"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

# The record SRAMs of the top, which the top's bench holds around the lane
[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

# The constraints take the grade from the clk_smp period
[[mode]]
name = "func"
sdc = ["constraints/zone_lane.sdc"]
vars = { CLK_SMP_PERIOD = "6.25" }

[[mode]]
name = "shift"
sdc = ["constraints/zone_lane.sdc"]
vars = { CLK_SMP_PERIOD = "6.25" }

# Lane ports are registered on both sides, so the top keeps most of each period for its wires
[[timing.port]]
name = "*"
input_pct = [0.0, 50.0]
output_pct = [0.0, 60.0]
driver = "sg13g2_buf_4"
load_ff = 10
against = "mean"

[[timing.port]]
name = ["req_*", "zone_*", "scan_*"]
input_pct = [0.0, 60.0]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the chains are stitched after placement"

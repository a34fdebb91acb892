include = "signoff/zone_lane.limits.toml"
design = "designs/zone_lane.json"

[files]
synth = "build/zone_lane/synth.v"
def = "build/zone_lane/place.def"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/zone_lane.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/zone_lane.sdc"]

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

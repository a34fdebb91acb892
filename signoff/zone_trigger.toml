include = "signoff/zone_trigger.limits.toml"
design = "designs/zone_trigger.json"

# The build folder, which make passes as -D build=BUILD
[vars]
build = "build"

[files]
synth = "$build/zone_trigger/synth.v"
def = "$build/zone_trigger/final.def"
gds = "$build/zone_trigger/final.gds"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/zone_trigger.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/zone_trigger.sdc"]

# Scan ports are idle in mission mode
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]

# The tester holds or ignores the functional ports during shift
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 20.0]

[[timing.port]]
name = "zone_event"
load_ff = 50

[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 10

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the chains are stitched after placement"

# The routed lane, by its abstract, its layout and one timing view a corner
[[macro]]
name = "zone_lane"
lef = "$build/zone_lane/zone_lane.lef"
gds = "$build/zone_lane/final.gds"
lib = { slow = "$build/zone_lane/zone_lane_slow.lib", typical = "$build/zone_lane/zone_lane_typ.lib", fast = "$build/zone_lane/zone_lane_fast.lib" }

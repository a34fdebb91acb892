include = "signoff/zone_trigger.limits.toml"
design = "designs/zone_trigger_eco2.json"

# clk_cfg is clk_smp divided by two at the generator, with rising edges aligned
related_clocks = [["clk_smp", "clk_cfg"]]

# The build folder, which make passes as -D build=BUILD
[vars]
build = "build"

# The spare base is ECO 2's logic with unconnected spare cells, and is judged by frozen and goals
# alone, so its netlist entry is ECO 2's synthesized netlist
[files]
synth = "$build/zone_trigger_eco2/synth.v"
def = "$build/zone_trigger_eco3/spares/final.def"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/zone_trigger_eco2.sdc"]
vars = { CLK_SMP_PERIOD = "7.272" }

[[macro]]
name = "zone_lane"
lef = "$build/zone_lane/zone_lane.lef"
gds = "$build/zone_lane/final.gds"
report = "$build/signoff/zone_lane/report.json"
lib = { slow = "$build/zone_lane/zone_lane_slow.lib", typical = "$build/zone_lane/zone_lane_typ.lib", fast = "$build/zone_lane/zone_lane_fast.lib" }

# The spare stage takes the fill out, adds the spare clusters and fills again, and the check reads
# no filler cell as a change. The clock_tree item lists every cell with a clock pin, whatever drives
# it, so the spare flops, whose clock pins are tied low, stand as exceptions by their prefix.
[frozen]
start = "$build/zone_trigger_eco2/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["spare_*"]
reason = "spare flops with their clock pins tied low read as new clock sinks"

# The plan: 26 clusters of ten spare cells and three ties each, and no start cell moved
[[goal]]
figure = "cells_added"
max = 338

[[goal]]
figure = "cells_moved"
max = 0

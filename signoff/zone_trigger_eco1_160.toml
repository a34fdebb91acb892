include = "signoff/zone_trigger_eco1_160.limits.toml"
design = "designs/zone_trigger_eco1_160.json"

# clk_cfg is clk_smp divided by two at the generator, with rising edges aligned
related_clocks = [["clk_smp", "clk_cfg"]]

# The build folder, which make passes as -D build=BUILD
[vars]
build = "build"

[files]
synth = "$build/zone_trigger_eco1/synth.v"
def = "$build/zone_trigger_eco1/final.def"
gds = "$build/zone_trigger_eco1/final.gds"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

# The constraints take the grade from the clk_smp period
[[mode]]
name = "func"
sdc = ["constraints/zone_trigger.sdc"]
vars = { CLK_SMP_PERIOD = "6.25" }

[[mode]]
name = "shift"
sdc = ["constraints/zone_trigger.sdc"]
vars = { CLK_SMP_PERIOD = "6.25" }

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

[[crossing]]
scheme = "synchroniser"
from = ["u_trigger_back.u_record_fifo.read_gray", "u_trigger_back.u_record_fifo.write_gray"]
reason = "Gray-coded FIFO pointers, each bit into a two-stage synchronizer on the other side's clock"

[[crossing]]
scheme = "reset"
from = ["rst_smp_n", "rst_cfg_n", "rst_disp_n"]
reason = "reset ports, asserted asynchronously and released through two-stage synchronizers on their own clocks"

[[allow]]
what = "constant_output"
names = ["rec_data[26]", "rec_data[27]", "rec_data[28]", "rec_data[29]", "rec_data[30]", "rec_data[31]"]
reason = "bits 31:26 of a record are 0 by the record format"

[[allow]]
what = "unread_input"
names = ["s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_araddr[0]", "s_axi_araddr[1]"]
reason = "registers sit at word addresses, so the byte offset of an address is not decoded"

# The routed lane, by its abstract, its layout and one timing view a corner
[[macro]]
name = "zone_lane"
lef = "$build/zone_lane/zone_lane.lef"
gds = "$build/zone_lane/final.gds"
report = "$build/signoff/zone_lane_160/report.json"
lib = { slow = "$build/zone_lane/zone_lane_slow.lib", typical = "$build/zone_lane/zone_lane_typ.lib", fast = "$build/zone_lane/zone_lane_fast.lib" }

# The top holds over 10,000 cells, so its rule deck runs without the extra rules, as at a release
[decks]
extra_rules = false

# ECO 1 starts from the released routed top. The ECO takes the fill out before its edit and fills
# again after routing, and the check reads no filler cell as a change. It removes the cells of the
# replaced cones that drive nothing once the patched logic is in: the old drop count's gate, its
# inverter pair and tie, and the buffers of the record FIFO write side's old reset net. The four new
# flops of the record queue are new sinks of the clk_smp tree, on leaves that had room.
[frozen]
start = "$build/zone_trigger/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = [
    "_12384_", "rebuffer5457", "rebuffer5458", "rebuffer1167_3855",
    "load_slew7509", "load_slew7510", "load_slew8016",
    "u_trigger_back.u_record_queue.dropped_count[2]$_DFF_PP0_",
    "u_trigger_back.u_record_queue.write_history[0]$_DFF_PP0_",
    "u_trigger_back.u_record_queue.write_history[1]$_DFF_PP0_",
    "u_trigger_back.u_record_queue.write_history[2]$_DFF_PP0_",
]
reason = "functional ECO 1: removed cells of the replaced cones, and the queue's new flops as new clock sinks"

# The ECO's own targets, set from the synthesized patch before the first ECO run: at most twice the
# planned 100 cells added, no start cell moved, and no more cells removed than the 24 of the
# released layout behind the changed pins. Fill is not counted.
[[goal]]
figure = "cells_added"
max = 200

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_removed"
max = 24

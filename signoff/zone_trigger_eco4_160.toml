include = "signoff/zone_trigger_eco4_160.limits.toml"
design = "designs/zone_trigger_eco4_160.json"

# clk_cfg is clk_smp divided by two at the generator, with rising edges aligned
related_clocks = [["clk_smp", "clk_cfg"]]

# The build folder, which make passes as -D build=BUILD
[vars]
build = "build"

[files]
synth = "$build/zone_trigger_eco4/synth.v"
def = "$build/zone_trigger_eco4/final.def"
gds = "$build/zone_trigger_eco4/final.gds"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

# The constraints take the grade from the clk_smp period
[[mode]]
name = "func"
sdc = ["constraints/zone_trigger_eco4.sdc"]
vars = { CLK_SMP_PERIOD = "6.25" }

[[mode]]
name = "shift"
sdc = ["constraints/zone_trigger_eco4.sdc"]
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
scheme = "synchroniser"
from = ["u_trigger_back.u_record_queue.fifo_run_q"]
reason = "the record FIFO's run request, into the read side's two-stage reset synchronizer on clk_disp, which enters and leaves reset on clk_disp edges"

[[crossing]]
scheme = "reset"
from = ["rst_disp_n", "u_rst_fifo_rd.stage2_q"]
reason = "the display reset port, which clears the read side's reset synchronizer asynchronously, and the read side's reset, which clears the write side's reset synchronizer asynchronously; each is released through two stages on the receiving side's clock, and the write side's flops are reset from the clk_smp stages that follow"

# The raw rst_cfg_n also gates the AXI readies and valids at the ports, so that each falls with the
# pin. These paths end at ports, which no flop of the block reads, so they are no crossing of the
# check. The constraints bound their timing.
[[crossing]]
scheme = "other"
from = ["rst_smp_n", "rst_cfg_n"]
reason = "reset ports, each sampled by its domain's reset sequencer on the domain's clock: the first stage feeds the stop, the two delay flops and the clear, which take it at the same edge and each stand as a second stage, since the stop and the clear must both rise at the edge after the first stage takes the released pin; the clk_cfg port flop samples rst_cfg_n beside the gated AXI ports and drives only their gates, where the pin itself masks a late sample of its fall and the stop holds the flop low at a release. The bench's reset runs, at every phase that they place, and the reset-domain check's sequencer proof cover the scheme."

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

# ECO 4 starts from ECO 3's routed top. The ECO takes the fill out before its edit and fills again
# after routing, and the check reads no filler cell as a change. It removes the 28 cells that drive
# nothing once the patched logic is in: zone_event's old port gate, its chain from rst_smp_n and its
# output buffer, the old write-side reset gate with its buffer tree, and the AND of three that ended
# write_full's compare, whose site takes the AND-OR that adds the FIFO's stop. Its one new flop, the
# FIFO's run flop, is a new sink of the clk_smp tree.
[frozen]
start = "$build/zone_trigger_eco3/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = [
    "_19172_", "eco2_cell_28", "eco2_cell_29", "eco2_substitute_5", "eco2_substitute_9",
    "eco2_tap_14", "load_slew5252", "load_slew5253", "load_slew7241", "load_slew8444",
    "load_slew8446", "load_slew8467", "load_slew8567", "load_slew8568", "load_slew8569",
    "load_slew8570", "output233", "rebuffer5546", "rebuffer5549", "rebuffer5550", "rebuffer5552",
    "rebuffer6206", "rebuffer8540", "rebuffer8550", "rebuffer8551", "rebuffer8552", "rebuffer8553",
    "rebuffer8562", "u_trigger_back.u_record_queue.fifo_run_q$_DFF_P_",
]
reason = "functional ECO 4: removed cells of the replaced cones, and the record FIFO's run flop as a new clock sink"

# The ECO's own targets: at most 40 cells added (one flop, eight gates, and the tap, port and repair
# buffers), no start cell moved, and at most 40 cells removed, the old write-side reset gate and its
# buffer tree among them, which the new reset replaces. Fill is not counted, and the spare cells
# stay.
[[goal]]
figure = "cells_added"
max = 40

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_removed"
max = 40

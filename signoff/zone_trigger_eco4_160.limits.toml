# Zone trigger top level after ECO 4, 160 MHz speed grade: the specification's limits, as released
kind = "block"
kit = "ihp-sg13g2"

# clk_smp 160 MHz, clk_cfg 80 MHz (clk_smp divided by 2, edges aligned); uncertainty 3% of each
# period for setup, 50 ps for hold. The port budgets, the outline and the goals are those of the
# 137.5 MHz grade: the block, its neighbours and its outline are unchanged.

# Ceiling: twice the planned 12,000 cells of the top's own logic
cells = 24000

[[timing.clock]]
name = ["clk_smp"]
modes = ["func"]
period_ns = 6.25
uncertainty_ns = [0.05, 0.19]

[[timing.clock]]
name = ["clk_cfg"]
modes = ["func"]
period_ns = 12.5
uncertainty_ns = [0.05, 0.38]

[[timing.clock]]
name = ["clk_disp"]
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.05, 0.30]

[[timing.clock]]
name = ["clk_scan"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

[[timing.port]]
name = ["smp_*"]
modes = ["func"]
input_ns = [0.0, 2.9]

[[timing.port]]
name = ["s_axi_*"]
modes = ["func"]
input_ns = [0.0, 6.5]
output_ns = [0.0, 6.5]

[[timing.port]]
name = ["rec_*"]
modes = ["func"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name = ["zone_event"]
modes = ["func"]
output_ns = [0.0, 4.0]

# Half of the 3% static drop per rail; the lane takes the other half
[limits]
ir_drop_pct = 1.5

[routing]
top_layer = "TopMetal1"
top_supply_layer = "TopMetal2"

# Sustained throughput and trigger latency, from the bench's FIGURE lines
[[goal]]
figure = "bench_samples_per_cycle"
min = 4.0

[[goal]]
figure = "bench_columns_per_cycle"
min = 4.0

[[goal]]
figure = "bench_max_latency_cycles"
max = 14

# Outline fixed at RTL freeze: four lane outlines at 51% to 53%, and the top's own standard cells
# after the scan swap plus its two SRAMs, about 465,000 um2, at a starting utilization of 54%
# (53% to 55%) of the core less the lane outlines, with the die margins
[[goal]]
figure = "die_area_um2"
min = 4185000
max = 4350000

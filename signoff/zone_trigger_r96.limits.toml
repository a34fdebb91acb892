# Zone trigger top level, 96-row derivative: the specification's limits
kind = "block"
kit = "ihp-sg13g2"

# Ceiling: twice the planned 12,000 cells of the top's own logic
cells = 24000

[[timing.clock]]
name = ["clk_smp"]
modes = ["func"]
period_ns = 7.272
uncertainty_ns = [0.05, 0.22]

[[timing.clock]]
name = ["clk_cfg"]
modes = ["func"]
period_ns = 14.545
uncertainty_ns = [0.05, 0.44]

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

# The outline joins these limits as a goal on die_area_um2 once it is fixed at the
# derivative's RTL freeze, from the starting utilization.

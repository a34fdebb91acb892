# Zone lane partition, 96-row derivative: the specification's limits
kind = "block"
kit = "ihp-sg13g2"

# Ceiling: twice the planned 12,000 cells
cells = 24000

[[timing.clock]]
name = ["clk_smp"]
modes = ["func"]
period_ns = 7.272
uncertainty_ns = [0.05, 0.22]

[[timing.clock]]
name = ["clk_scan"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

# Half of the 3% static drop per rail; the top takes the other half
[limits]
ir_drop_pct = 1.5

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

# The outline joins these limits as a goal on die_area_um2 once it is fixed at the
# derivative's RTL freeze, from the starting utilization.

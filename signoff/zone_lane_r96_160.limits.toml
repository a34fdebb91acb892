# Zone lane partition, 96-row derivative, 160 MHz speed grade: the specification's limits
kind = "block"
kit = "ihp-sg13g2"

# clk_smp 160 MHz, clk_cfg 80 MHz (clk_smp divided by 2, edges aligned); uncertainty 3% of each
# period for setup, 50 ps for hold. The port budgets and the goals are those of the derivative's
# 137.5 MHz grade, and one layout of each level serves both grades.

# Ceiling: twice the planned 12,000 cells
cells = 24000

[[timing.clock]]
name = ["clk_smp"]
modes = ["func"]
period_ns = 6.25
uncertainty_ns = [0.05, 0.19]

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

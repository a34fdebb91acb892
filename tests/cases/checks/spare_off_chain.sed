# Clock one spare flop of the tied cluster from clk_smp, as a fix that uses it would, and leave it off
# every chain
/ spare_case_flop_0 /s/\.CLK(spare_case_low)/.CLK(clk_smp)/

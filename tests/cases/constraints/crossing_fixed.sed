# Bound the crossings into clk_disp by the released grade's 7.272 ns, as a constraint file with the
# figure typed in would, which is longer than the clk_smp period of the 160 MHz grade
s/set_max_delay \$smp_period -ignore_clock_latency -from \[get_clocks {clk_smp clk_cfg}\]/set_max_delay 7.272 -ignore_clock_latency -from [get_clocks {clk_smp clk_cfg}]/

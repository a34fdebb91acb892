# Take exactly 3% of the clk_smp period for its setup uncertainty, without rounding up to 10 ps
s/set_clock_uncertainty -setup \$smp_uncertainty/set_clock_uncertainty -setup [expr {0.03 * $smp_period}]/

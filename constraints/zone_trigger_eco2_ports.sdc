# Zone trigger zone_event gated by rst_smp_n in ECO 2 and ECO 3

# Reset pin to zone_event
# In the netlists of functional ECO 2 and ECO 3, zone_event falls combinationally at rst_smp_n,
# asynchronously to clk_smp. The trigger block, which rst_smp_n does not reset, samples zone_event on
# clk_smp and can take that fall anywhere in its cycle, which is a fault of these two netlists that
# ECO 4 removes. Their constraints bound only the path inside the block, to one clk_smp period with
# the port's output budget on top.
if {$mode eq "shift"} {
    set event_budget 20.0
} else {
    set event_budget 4.0
}
set_max_delay [expr {$smp_period + $event_budget}] -ignore_clock_latency -from [get_ports rst_smp_n] \
    -to [get_ports zone_event]

# Zone trigger constraints added by functional ECO 2

# Reset pins to the gated ports
# Since ECO 2 the five AXI4-Lite readies and valids fall combinationally at rst_cfg_n, and zone_event
# at rst_smp_n, asynchronously to every clock, while their rise comes from the sequencers' registers.
# No receiver samples the fall against a launching edge, so keep the reset ports' bound of one
# clk_smp period for the path inside the block and let the receiver's output budget come on top.
if {$mode eq "shift"} {
    set axi_budget 20.0
    set event_budget 20.0
} else {
    set axi_budget 6.5
    set event_budget 4.0
}
set gated_axi [get_ports {s_axi_awready s_axi_wready s_axi_arready s_axi_bvalid s_axi_rvalid}]
set_max_delay [expr {$smp_period + $axi_budget}] -ignore_clock_latency -from [get_ports rst_cfg_n] -to $gated_axi
set_max_delay [expr {$smp_period + $event_budget}] -ignore_clock_latency -from [get_ports rst_smp_n] \
    -to [get_ports zone_event]

# Zone trigger AXI4-Lite ports gated by rst_cfg_n

# Reset pin to the gated ports
# Since ECO 2 the five AXI4-Lite readies and valids fall combinationally at rst_cfg_n, asynchronously
# to every clock, while their rise comes from the clk_cfg sequencer's registers. rst_cfg_n is the
# interface's ARESETn and resets the master as well, so no register of the master samples the fall.
# Keep the reset port's bound of one clk_smp period for the path inside the block, and let the
# master's output budget come on top.
if {$mode eq "shift"} {
    set axi_budget 20.0
} else {
    set axi_budget 6.5
}
set gated_axi [get_ports {s_axi_awready s_axi_wready s_axi_arready s_axi_bvalid s_axi_rvalid}]
set_max_delay [expr {$smp_period + $axi_budget}] -ignore_clock_latency -from [get_ports rst_cfg_n] -to $gated_axi

# Zone trigger constraints
source /opt/signoff/sdc.tcl

set mode func
if {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
}

# Grade: the clk_smp period of the mode's variables sets every figure that follows it
if {![info exists ::env(CLK_SMP_PERIOD)]} {
    error "CLK_SMP_PERIOD is not set: give the grade's clk_smp period in ns"
}
set smp_period $::env(CLK_SMP_PERIOD)
set cfg_period [expr {2.0 * $smp_period}]

# Take 3% of each period for setup uncertainty, rounded up to the next 10 ps
set smp_uncertainty [expr {ceil(round(3.0 * $smp_period * 1000.0) / 1000.0) / 100.0}]
set cfg_uncertainty [expr {ceil(round(3.0 * $cfg_period * 1000.0) / 1000.0) / 100.0}]

if {$mode eq "shift"} {
    # Clock: clk_scan reaches every tree through the clock multiplexers
    create_clock -name clk_scan -period 40.0 [get_ports clk_scan]
    set_clock_uncertainty -setup 1.20 [get_clocks clk_scan]
    set_clock_uncertainty -hold 0.05 [get_clocks clk_scan]

    # The tester holds scan_mode high, which selects clk_scan at every clock multiplexer and holds the synchronized resets inactive
    set_case_analysis 1 [get_ports scan_mode]
    # The tester holds scan_en high for the whole shift
    set_case_analysis 1 [get_ports scan_en]
} else {
    # Clocks: clk_smp and clk_cfg are timed together, clk_disp is asynchronous to both
    create_clock -name clk_smp -period $smp_period [get_ports clk_smp]
    # clk_cfg is clk_smp divided by two at the generator, rising edges aligned. The timer keeps the
    # edges aligned only at an exact ratio, so the period is exactly twice clk_smp's (14.544 ns
    # at 137.5 MHz, just under the limit of 14.545 ns).
    create_clock -name clk_cfg -period $cfg_period -waveform [list 0 $smp_period] [get_ports clk_cfg]
    create_clock -name clk_disp -period 10.0 [get_ports clk_disp]
    set_clock_uncertainty -setup $smp_uncertainty [get_clocks clk_smp]
    set_clock_uncertainty -setup $cfg_uncertainty [get_clocks clk_cfg]
    set_clock_uncertainty -setup 0.30 [get_clocks clk_disp]
    set_clock_uncertainty -hold 0.05 [get_clocks {clk_smp clk_cfg clk_disp}]

    # Mission mode selects the functional clocks and runs with the chains still
    set_case_analysis 0 [get_ports scan_mode]
    # Mission mode holds scan_en low, so the clock gates follow their enables
    set_case_analysis 0 [get_ports scan_en]
}

# Variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Drivers and loads, heavier on zone_event, whose taker lies farther away
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]
set_load 0.050 [get_ports zone_event]

if {$mode eq "shift"} {
    # Scan ports and the functional ports, which the tester holds or ignores, at half the period
    set outside [at_mean_arrival clk_scan]
    set inputs [get_ports {scan_in[*] smp_* s_axi_awaddr[*] s_axi_awvalid s_axi_wdata[*] s_axi_wstrb[*] s_axi_wvalid
        s_axi_bready s_axi_araddr[*] s_axi_arvalid s_axi_rready rec_ready}]
    set outputs [get_ports {scan_out[*] s_axi_awready s_axi_wready s_axi_bresp[*] s_axi_bvalid s_axi_arready
        s_axi_rdata[*] s_axi_rresp[*] s_axi_rvalid rec_data[*] rec_valid zone_event}]
    set_input_delay {*}$outside -max 20.0 $inputs
    set_input_delay {*}$outside -min 0.0 $inputs
    set_output_delay {*}$outside -max 20.0 $outputs
    set_output_delay {*}$outside -min 0.0 $outputs
} else {
    # Samples
    set outside [at_mean_arrival clk_smp]
    set_input_delay {*}$outside -max 2.9 [get_ports {smp_data[*] smp_valid smp_start}]
    set_input_delay {*}$outside -min 0.0 [get_ports {smp_data[*] smp_valid smp_start}]

    # Zone event
    set_output_delay {*}$outside -max 4.0 [get_ports zone_event]
    set_output_delay {*}$outside -min 0.0 [get_ports zone_event]

    # Control, AXI4-Lite
    set outside [at_mean_arrival clk_cfg]
    set inputs [get_ports {s_axi_awaddr[*] s_axi_awvalid s_axi_wdata[*] s_axi_wstrb[*] s_axi_wvalid s_axi_bready
        s_axi_araddr[*] s_axi_arvalid s_axi_rready}]
    set outputs [get_ports {s_axi_awready s_axi_wready s_axi_bresp[*] s_axi_bvalid s_axi_arready s_axi_rdata[*]
        s_axi_rresp[*] s_axi_rvalid}]
    set_input_delay {*}$outside -max 6.5 $inputs
    set_input_delay {*}$outside -min 0.0 $inputs
    set_output_delay {*}$outside -max 6.5 $outputs
    set_output_delay {*}$outside -min 0.0 $outputs

    # Records
    set outside [at_mean_arrival clk_disp]
    set_input_delay {*}$outside -max 5.0 [get_ports rec_ready]
    set_input_delay {*}$outside -min 0.0 [get_ports rec_ready]
    set_output_delay {*}$outside -max 5.0 [get_ports {rec_data[*] rec_valid}]
    set_output_delay {*}$outside -min 0.0 [get_ports {rec_data[*] rec_valid}]

    # Scan ports are idle in mission mode, and each chain gives half the period of its tree's clock.
    # Bits 9 to 0 are the lanes' and the top's clk_smp chains, bit 10 the clk_cfg chain, bit 11 the clk_disp chain.
    foreach {clock bits} {clk_smp {0 1 2 3 4 5 6 7 8 9} clk_cfg {10} clk_disp {11}} {
        set outside [at_mean_arrival $clock]
        set half [expr {0.5 * [get_property [get_clocks $clock] period]}]
        set inputs [get_ports [lmap bit $bits { string cat "scan_in\[" $bit "\]" }]]
        set outputs [get_ports [lmap bit $bits { string cat "scan_out\[" $bit "\]" }]]
        set_input_delay {*}$outside -max $half $inputs
        set_input_delay {*}$outside -min 0.0 $inputs
        set_output_delay {*}$outside -max $half $outputs
        set_output_delay {*}$outside -min 0.0 $outputs
    }

    # Only the record FIFO's Gray pointers and reset handshakes cross between clk_disp and the core
    # clocks, each into a two-stage synchronizer. Bound each crossing by one clk_smp period, the
    # shortest of either side, so that no two bits of a pointer are in flight together.
    set_max_delay $smp_period -ignore_clock_latency -from [get_clocks {clk_smp clk_cfg}] -to [get_clocks clk_disp]
    set_max_delay $smp_period -ignore_clock_latency -from [get_clocks clk_disp] -to [get_clocks {clk_smp clk_cfg}]
    # Hold has no meaning across unrelated clocks, since the synchronizers take what arrives
    set_false_path -hold -from [get_clocks {clk_smp clk_cfg}] -to [get_clocks clk_disp]
    set_false_path -hold -from [get_clocks clk_disp] -to [get_clocks {clk_smp clk_cfg}]
}

# Resets are asserted asynchronously and released through synchronizers on their own clocks. Bound
# each port's path to the synchronizers' clear pins by one clk_smp period.
set resets [get_ports {rst_smp_n rst_cfg_n rst_disp_n}]
set_max_delay $smp_period -ignore_clock_latency -from $resets
# The synchronizers' clear pins have no hold to keep against an asynchronous input
set_false_path -hold -from $resets

# Zone lane constraints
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

# Clock of the mode, clk_smp in mission mode and clk_scan on the same port in shift
if {$mode eq "shift"} {
    set clock clk_scan
    create_clock -name clk_scan -period 40.0 [get_ports clk_smp]
    set_clock_uncertainty -setup 1.20 [get_clocks clk_scan]
} else {
    set clock clk_smp
    create_clock -name clk_smp -period $smp_period [get_ports clk_smp]
    # Setup uncertainty is 3% of the period, rounded up to the next 10 ps
    set_clock_uncertainty -setup [expr {ceil(round(3.0 * $smp_period * 1000.0) / 1000.0) / 100.0}] [get_clocks clk_smp]
}
set_clock_uncertainty -hold 0.05 [get_clocks $clock]
set period [get_property [get_clocks $clock] period]

# Variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Shift mode
if {$mode eq "shift"} {
    # The top holds scan_en high for the whole shift
    set_case_analysis 1 [get_ports scan_en]
    # The top's reset synchronizer drives rst_smp_n high, inactive, while scan_mode is set
    set_case_analysis 1 [get_ports rst_smp_n]
}

# Drivers and loads of the placements' neighbours
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# Every input is registered just inside the lane and every output leaves a register, so the lane
# keeps 40% of the period and gives 60% to the top, whose wires to four placements are long
set outside [at_mean_arrival $clock]
set budget [expr {0.6 * $period}]

# Requests and results
set_input_delay {*}$outside -max $budget [get_ports {req_valid req_addr[*] req_row_min[*] req_row_max[*]}]
set_input_delay {*}$outside -min 0.0 [get_ports {req_valid req_addr[*] req_row_min[*] req_row_max[*]}]
set_output_delay {*}$outside -max $budget [get_ports {res_*}]
set_output_delay {*}$outside -min 0.0 [get_ports {res_*}]

# Zone access
set_input_delay {*}$outside -max $budget [get_ports {zone_valid zone_write zone_addr[*] zone_wdata[*] zone_wstrb[*]}]
set_input_delay {*}$outside -min 0.0 [get_ports {zone_valid zone_write zone_addr[*] zone_wdata[*] zone_wstrb[*]}]
set_output_delay {*}$outside -max $budget [get_ports {zone_rvalid zone_rdata[*]}]
set_output_delay {*}$outside -min 0.0 [get_ports {zone_rvalid zone_rdata[*]}]

# Scan
if {$mode ne "shift"} {
    set_input_delay {*}$outside -max $budget [get_ports scan_en]
    set_input_delay {*}$outside -min 0.0 [get_ports scan_en]
}
set_input_delay {*}$outside -max $budget [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 0.0 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max $budget [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0.0 [get_ports {scan_out[*]}]

# The reset is released by the top's synchronizer on the same clock, so recovery is timed. Its
# tree reaches every register of the lane, so the lane keeps half of the period for it.
if {$mode ne "shift"} {
    set_input_delay {*}$outside -max [expr {0.5 * $period}] [get_ports rst_smp_n]
    set_input_delay {*}$outside -min 0.0 [get_ports rst_smp_n]
}

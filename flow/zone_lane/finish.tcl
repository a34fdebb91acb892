# Zone lane fill, checks and final timing
source flow/common.tcl
source flow/zone_lane/setup.tcl
source flow/zone_lane/corners.tcl
lane_open_corners route
lane_follow_tree
set block [ord::get_db_block]

# Fill the rows with plain fill cells, and join every supply pin
filler_placement $fill_cells
global_connect
check_placement -verbose
flow_progress "filled"

# Check the router's rules, the antenna ratios and the wiring on the filled database
with_output_to_variable drc_log {
    detailed_route -check_only -output_drc $level_dir/reports/final.drc.rpt
}
set drc_counts [regexp -all -inline {Number of violations = ([0-9]+)} $drc_log]
set drc_markers [expr {[llength $drc_counts] ? [lindex $drc_counts end] : "unknown"}]
set antenna_nets [check_antennas -report_file $level_dir/reports/final.antenna.rpt]
set wiring_faults [check_wiring]
flow_progress "checked"

# Save before extraction, which drops the router's patches from the database
write_db $level_dir/final.odb
write_def $level_dir/final.def
write_verilog $level_dir/final.v
flow_progress "saved final"

# Extract the nominal wires for the views
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $level_dir/final.spef
flow_progress "extracted"

# Time both corners on wires with the LEF's via resistance, scaled as sign-off scales them
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules -lef_res
write_spef $level_dir/final_timing.spef
flow_read_scaled_spef $level_dir/final_timing.spef {slow fast}
flow_progress "extracted for timing"

# Summary of the routed lane
set macro_clock_pins [lmap inst [flow_macros] { get_pins [$inst getName]/A_CLK }]
flow_report_timing final
lane_report_corners final
lane_report_tree slow
lane_report_tree fast
lane_report_offset slow $macro_clock_pins -0.70
report_clock_skew > $level_dir/reports/final.skew.rpt
lane_report_hold_cells final
puts "checks: $drc_markers router markers, $antenna_nets antenna nets, $wiring_faults wiring faults"
flow_report_area final

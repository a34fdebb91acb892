# Zone trigger fill and final views
source flow/common.tcl
source flow/zone_trigger/setup.tcl
source flow/zone_trigger/corners.tcl
top_open route

# Fill the rows without decap cells, which break rule M1.b next to some cells
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
filler_placement $fill_cells
global_connect
check_placement -verbose
flow_progress "filled"

# Check the routed layout
with_output_to_variable drc_messages {
    detailed_route -check_only -output_drc $level_dir/reports/final.drc.rpt
}
puts $drc_messages
if {![regexp {Number of violations = (\d+)} $drc_messages -> violations]} {
    error "checks: no violation count from the routing check"
}
set antennas [check_antennas -report_file $level_dir/reports/final.antenna.rpt]
set faults [check_wiring]
puts "checks final: $violations routing violations, $antennas antenna violations, $faults wiring faults"

# Count the cells that share a name with a net, which a netlist cannot hold
set net_names [dict create]
foreach net [[ord::get_db_block] getNets] {
    dict set net_names [$net getName] 1
}
set shared {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[dict exists $net_names [$inst getName]]} {
        lappend shared [$inst getName]
    }
}
puts "checks final: [llength $shared] cells named as nets [lrange $shared 0 4]"

# Extract the routed wires with the LEF's via resistance and time both corners on them, scaled as
# sign-off scales them
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules -lef_res
write_spef $level_dir/final.spef
flow_read_scaled_spef $level_dir/final.spef {slow fast}
top_report_timing final
top_report_arrivals final

# Report the pins over the limits of slew, load and fanout, with the stages' own slew limit, which is
# far under the library's
report_check_types -max_slew -max_capacitance -max_fanout -violators > $level_dir/reports/final.limits.rpt
set file [open $level_dir/reports/final.limits.rpt]
set limits [regexp -all {VIOLATED} [read $file]]
close $file
puts "checks final: $limits pins over the limits of load, fanout or the stages' slew of $max_slew ns"
top_report_utilization final
flow_report_area final

# Write the database, its DEF and the netlist
flow_save final 1
write_verilog $level_dir/final.v
flow_progress "wrote final.v"

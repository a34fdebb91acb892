# Zone trigger detailed route
source flow/common.tcl
source flow/zone_trigger/setup.tcl
source flow/zone_trigger/corners.tcl
top_open groute
set_dont_use $dont_use
set_routing_layers -signal $signal_layers

# Route in detail up to TopMetal1, whose antenna faults the router cures on the way
detailed_route -bottom_routing_layer Metal2 -top_routing_layer TopMetal1 \
    -output_drc $level_dir/reports/route.drc.rpt -verbose 1
flow_progress "detailed route"

# Repair setup and hold on the extracted wires, routing each round again. The vias take the LEF's
# resistance, as at sign-off. The extraction here cannot be scaled, so the setup margin stands in
# for the sign-off's 12% more capacitance at the slow corner.
set extract_args [list -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules -lef_res]
set hold_margin 0.1
set before [lindex [flow_areas] 0]
repair_routed_timing -setup_margin 0.15 -hold_margin $hold_margin -extract_args $extract_args
flow_progress "timing repaired on the routed wires"

# Repair hold in shift on the extracted wires. There the record FIFO's pointers cross to their
# synchronizers on one clock, from the clk_smp tree to the clk_disp tree.
set_mode shift
flow_read_constraints shift
repair_routed_timing -hold_margin $hold_margin -extract_args $extract_args
flow_progress "shift hold repaired on the routed wires"
lassign [flow_areas] cells
puts [format "route: %.0f um2 of cells added by the repairs, %.1f%% of %.0f um2 of standard cells" \
    [expr {$cells - $before}] [expr {100.0 * ($cells - $before) / $cells}] $cells]

# Mend what the router left, and check antennas and wiring
set violations [finish_route]
puts "route: $violations violations left"
set antennas [check_antennas -report_file $level_dir/reports/route.antenna.rpt]
puts "route: $antennas antenna violations"
set faults [check_wiring]
puts "route: $faults wiring faults"
flow_save route 1

# Zone trigger timing repair after the clock tree
source flow/common.tcl
source flow/zone_trigger/setup.tcl
source flow/zone_trigger/corners.tcl
top_open clock
set_dont_use $dont_use
set_routing_layers -signal $signal_layers
estimate_parasitics -placement
top_report_timing tree

# Repair slew, load and fanout with a fifth in hand for the routed wires, then setup at both corners
# against the port budgets of the tree. The setup margin is kept here, on the placement, because the
# routed repair that follows works on detours with few cells and cannot scale the capacitance as
# sign-off does.
set setup_margin 0.3
repair_design -slew_margin 20 -cap_margin 20
repair_timing -setup -setup_margin $setup_margin
flow_progress "setup repaired"

# Repair hold at both corners, and count the area that it adds
proc cell_area {} {
    lindex [flow_areas] 0
}
set hold_margin 0.1
set before [cell_area]
repair_timing -hold -hold_margin $hold_margin
set mission_hold [expr {[cell_area] - $before}]
flow_progress "hold repaired"
detailed_placement
estimate_parasitics -placement
top_report_timing repair

# Repair hold of the chains in shift, where each flop's Q feeds its neighbour's SCD on clk_scan. The
# shift constraints take the place of the mission ones from here on.
set_mode shift
flow_read_constraints shift
estimate_parasitics -placement
top_report_timing shift
set before [cell_area]
repair_timing -hold -hold_margin $hold_margin
set shift_hold [expr {[cell_area] - $before}]
detailed_placement
check_placement -verbose
estimate_parasitics -placement
top_report_timing repair_shift
flow_progress "shift hold repaired"

lassign [flow_areas] cells
puts [format "hold: %.0f um2 in mission and %.0f um2 in shift, %.1f%% of %.0f um2 of standard cells" \
    $mission_hold $shift_hold [expr {100.0 * ($mission_hold + $shift_hold) / $cells}] $cells]
top_report_utilization repair
flow_report_area repair
flow_save repair 1

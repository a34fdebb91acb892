# Zone lane views for the top
source flow/common.tcl
set corner $::env(CORNER)

# Read one corner alone, so that each view keeps its own clock-to-output. The constraints are read
# with the tree built, so that the clock is propagated and the port budgets follow its mean arrival.
flow_read_views
read_db $level_dir/final.odb
set ::clock_tree_built 1
flow_read_constraints
set_propagated_clock [all_clocks]
read_spef $::env(SPEF_FILE)
flow_progress "opened final at the $corner corner with [file tail $::env(SPEF_FILE)]"

# Write the timing view, with the tree's delays from the extracted wires
set view_dir $::env(VIEW_DIR)
write_timing_model -library_name zone_lane_$corner -cell_name zone_lane $view_dir/zone_lane_$corner.lib
flow_progress "wrote $view_dir/zone_lane_$corner.lib"

# Write the abstract where a path is given, with every used layer closed but for the pins
if {[info exists ::env(LEF_FILE)]} {
    write_abstract_lef -bloat_occupied_layers $::env(LEF_FILE)
    flow_progress "wrote [file tail $::env(LEF_FILE)]"
}

# Zone lane views for the top
source flow/common.tcl
set corner $::env(CORNER)

# Read one corner alone, so that each view keeps its own clock-to-output
flow_read_views
read_db $level_dir/place.odb
flow_read_constraints
estimate_parasitics -placement
flow_progress "opened place at the $corner corner"

# Write the timing view. The clocks are ideal until the lane has its tree.
write_timing_model -library_name zone_lane_$corner -cell_name zone_lane $level_dir/zone_lane_$corner.lib
flow_progress "wrote zone_lane_$corner.lib"

# Write the abstract once, with every used layer closed but for the pins
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $level_dir/zone_lane.lef
    flow_progress "wrote zone_lane.lef"
}

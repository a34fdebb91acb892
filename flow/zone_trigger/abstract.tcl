# Zone trigger views
source flow/common.tcl
set corner $::env(CORNER)

# Read one corner alone, with the lanes' view of the same corner, so that each view keeps its own
# clock-to-output. The constraints are read with the tree built, so that the port budgets follow
# its mean arrival.
flow_read_views
read_db $level_dir/final.odb
set ::clock_tree_built 1
flow_read_constraints
set_propagated_clock [all_clocks]
read_spef $::env(SPEF_FILE)
flow_progress "opened final at the $corner corner"

write_timing_model -library_name zone_trigger_$corner -cell_name zone_trigger $level_dir/zone_trigger_$corner.lib
flow_progress "wrote zone_trigger_$corner.lib"

# Write the abstract once, with every used layer closed but for the pins
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $level_dir/zone_trigger.lef
    flow_progress "wrote zone_trigger.lef"
}

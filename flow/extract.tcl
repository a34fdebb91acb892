# Extraction of a routed level
source flow/common.tcl
set rules $::env(RC_RULES)
set spef $::env(SPEF_FILE)
if {![file isfile $rules]} {
    error "no extraction rules at '$rules'"
}

flow_read_views
read_db $level_dir/final.odb
flow_progress "opened final"

# Extract with the LEF's via resistance, as sign-off does
extract_parasitics -ext_model_file $rules -lef_res
flow_progress "extracted with [file tail $rules] and the LEF's via resistance"
write_spef $spef

# Write each corner's copy with its capacitance scaled as sign-off scales it, one corner at a time so
# that the session needs no corners of its own, and drop the unscaled file, which the typical copy repeats
foreach corner $::env(SPEF_CORNERS) {
    flow_read_scaled_spef $spef $corner
    flow_progress "wrote [file tail [file rootname $spef]_$corner.spef]"
}
file delete $spef

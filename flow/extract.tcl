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

# Extract with one corner's rules and write the wires of every net
extract_parasitics -ext_model_file $rules
flow_progress "extracted with [file tail $rules]"
write_spef $spef
flow_progress "wrote [file tail $spef]"

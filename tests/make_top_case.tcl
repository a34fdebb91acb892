# Damaged copy of the top floorplan
source flow/zone_trigger/setup.tcl
set case_file $::env(CASE_FILE)
set case_dir $::env(CASE_DIR)
set level_dir $::env(LEVEL_DIR)

read_db $level_dir/floorplan.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Apply the case's one fault. A case that damages the settings instead lists its commands in
# setting_changes, which are appended to the case's copy of the settings.
set setting_changes {}
source $case_file
puts "case: applied [file tail $case_file]"

# Write the DEF and the settings for the floorplan check
write_def $case_dir/floorplan.def
file copy -force flow/zone_trigger/setup.tcl $case_dir/setup.tcl
set channel [open $case_dir/setup.tcl a]
puts $channel "\n# Case [file tail $case_file]"
foreach command $setting_changes {
    puts $channel $command
}
close $channel
puts "case: wrote $case_dir/floorplan.def and setup.tcl"

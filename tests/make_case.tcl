# Damaged copy of the placed lane
source flow/common.tcl
set case_file $::env(CASE_FILE)
set case_dir $::env(CASE_DIR)

flow_read_views
read_db $level_dir/place.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Apply the case's one fault
source $case_file
puts "case: applied [file tail $case_file]"

# Write the database for the placement check and the DEF for the floorplan check
write_db $case_dir/place.odb
write_def $case_dir/place.def
puts "case: wrote $case_dir/place.odb and place.def"

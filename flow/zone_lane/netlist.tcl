# Zone lane netlists
source flow/common.tcl
source flow/zone_lane/setup.tcl
flow_read_views
read_db $level_dir/place.odb
flow_progress "opened place"

write_verilog $level_dir/place.v
flow_progress "wrote place.v"

# Write a copy without the scan outputs for the comparison with the RTL, which ties them to 0
set block [ord::get_db_block]
foreach name $scan_outputs {
    odb::dbBTerm_destroy [$block findBTerm $name]
}
write_verilog $level_dir/place_noscan.v
flow_progress "wrote place_noscan.v"

# Add 2,000 inverters to the lane's floorplan
set master [[ord::get_db] findMaster sg13g2_inv_16]
for {set index 0} {$index < 2000} {incr index} {
    odb::dbInst_create [ord::get_db_block] $master case_extra_$index
}
puts "case: 2000 more sg13g2_inv_16 in the floorplan"

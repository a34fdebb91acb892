# Add 600 large inverters, about 2.4 points of utilization
set master [[ord::get_db] findMaster sg13g2_inv_16]
for {set index 0} {$index < 600} {incr index} {
    odb::dbInst_create $block $master case_extra_$index
}

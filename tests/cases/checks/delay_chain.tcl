# Delay cell insertion

# Put a chain of delay cells, one for each name, between a net's driver and the given load pins
proc insert_delay_chain {net loads names} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster sg13g2_dlygate4sd3_1]
    set location [[[lindex $loads 0] getInst] getLocation]

    # Free the net and the loads from the flow's dont_touch, which would refuse the edit
    $net setDoNotTouch 0
    foreach iterm $loads {
        [$iterm getInst] setDoNotTouch 0
    }
    set previous $net
    foreach name $names {
        set inst [odb::dbInst_create $block $master $name]
        $inst setLocation {*}$location
        $inst setPlacementStatus PLACED
        set output [odb::dbNet_create $block ${name}_out]
        [$inst findITerm A] connect $previous
        [$inst findITerm X] connect $output
        set previous $output
    }
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $previous
    }
}

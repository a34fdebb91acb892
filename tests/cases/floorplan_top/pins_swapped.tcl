# Sample start pin swapped with the first record data pin
set moves {}
foreach name {smp_start {rec_data[0]}} {
    set box [lindex [[lindex [[$block findBTerm $name] getBPins] 0] getBoxes] 0]
    lappend moves [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
}
lassign $moves start_x record_x
place_pin -pin_name smp_start -layer $south_pin_layer -location [list $record_x 0.5] -pin_size $south_pin_size \
    -force_to_die_boundary
place_pin -pin_name {rec_data[0]} -layer $south_pin_layer -location [list $start_x 0.5] -pin_size $south_pin_size \
    -force_to_die_boundary

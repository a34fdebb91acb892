# Sample valid pin moved to the north edge
set die [$block getDieArea]
set x [expr {round(([$die xMin] + [$die xMax]) / 2.0 / $dbu / 0.48) * 0.48}]
set y [expr {[$die yMax] / double($dbu) - 0.5}]
place_pin -pin_name smp_valid -layer $south_pin_layer -location [list $x $y] -pin_size $south_pin_size -force_to_die_boundary

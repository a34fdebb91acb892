# Lane pin moved to the north edge
set die [$block getDieArea]
set x [expr {round(([$die xMin] + [$die xMax]) / 2.0 / $dbu / 0.48) * 0.48}]
set y [expr {[$die yMax] / double($dbu) - 0.5}]
place_pin -pin_name {zone_rdata[0]} -layer Metal2 -location [list $x $y] -pin_size {0.30 1.00} -force_to_die_boundary

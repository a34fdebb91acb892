# Supply strap left floating beside the grid
set net [$block findNet VDD]
set wire [odb::dbSWire_create $net ROUTED]
set die [$block getDieArea]
set y [expr {[$die yMin] + 2 * $dbu}]
odb::dbSBox_create $wire [[ord::get_db_tech] findLayer Metal5] [expr {[$die xMin] + 10 * $dbu}] $y [expr {[$die xMin] + 40 * $dbu}] [expr {$y + 2 * $dbu}] STRIPE

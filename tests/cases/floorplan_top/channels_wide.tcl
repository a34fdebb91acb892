# Channels widened by one site, to 30.24 um
set step [expr {round(0.48 * $dbu)}]
set index 0
foreach name $lane_names {
    set inst [$block findInst $name]
    lassign [$inst getLocation] x y
    $inst setPlacementStatus PLACED
    $inst setLocation [expr {$x + $index * $step}] $y
    $inst setPlacementStatus FIRM
    incr index
}

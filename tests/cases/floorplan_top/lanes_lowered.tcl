# Lane row moved one row down, off the core's north edge
foreach name $lane_names {
    set inst [$block findInst $name]
    lassign [$inst getLocation] x y
    $inst setPlacementStatus PLACED
    $inst setLocation $x [expr {$y - round($row_height * $dbu)}]
    $inst setPlacementStatus FIRM
}

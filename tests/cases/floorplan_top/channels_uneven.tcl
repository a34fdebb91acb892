# Lane 2 moved west by half a site, which leaves unequal channels within the limit
set inst [$block findInst u_lane2]
lassign [$inst getLocation] x y
$inst setPlacementStatus PLACED
$inst setLocation [expr {$x - round(0.24 * $dbu)}] $y
$inst setPlacementStatus FIRM

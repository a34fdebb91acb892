# Lane 2 mirrored about its vertical axis, in the same outline
set inst [$block findInst u_lane2]
set box [$inst getBBox]
set x [$box xMin]
set y [$box yMin]
$inst setPlacementStatus PLACED
$inst setOrient MY
$inst setLocation $x $y
$inst setPlacementStatus FIRM

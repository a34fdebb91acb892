# Lanes 1 and 2 swapped
set first [$block findInst u_lane1]
set second [$block findInst u_lane2]
set first_location [$first getLocation]
set second_location [$second getLocation]
foreach inst [list $first $second] location [list $second_location $first_location] {
    $inst setPlacementStatus PLACED
    $inst setLocation {*}$location
    $inst setPlacementStatus FIRM
}

# Macro half a site off the grid
set inst [$block findInst u_sram_b0.u_macro]
lassign [$inst getLocation] x y
$inst setPlacementStatus PLACED
$inst setLocation [expr {$x + 240}] $y
$inst setPlacementStatus FIRM

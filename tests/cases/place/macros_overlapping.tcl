# Macro moved onto its neighbour
set inst [$block findInst u_sram_a1.u_macro]
lassign [[$block findInst u_sram_a0.u_macro] getLocation] x y
$inst setPlacementStatus PLACED
$inst setLocation [expr {$x + 60 * $dbu}] $y
$inst setPlacementStatus FIRM

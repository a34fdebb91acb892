# Macro pushed past the east edge of the core
set inst [$block findInst u_sram_b1.u_macro]
lassign [$inst getLocation] x y
$inst setPlacementStatus PLACED
$inst setLocation [expr {$x + 20 * $dbu}] $y
$inst setPlacementStatus FIRM

# Macro turned a quarter too far
set inst [$block findInst u_sram_b1.u_macro]
lassign [$inst getLocation] x y
$inst setPlacementStatus PLACED
$inst setOrient R270
$inst setLocation $x $y
$inst setPlacementStatus FIRM

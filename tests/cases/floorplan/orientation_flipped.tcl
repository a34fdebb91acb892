# Macro mirrored, with its pins turned away from its band
set inst [$block findInst u_sram_a1.u_macro]
lassign [$inst getLocation] x y
$inst setPlacementStatus PLACED
$inst setOrient R90
$inst setLocation $x $y
$inst setPlacementStatus FIRM

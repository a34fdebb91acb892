# Chain cut at one flop's scan input
set flops {}
foreach inst [$block getInsts] {
    if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
        lappend flops [$inst getName]
    }
}
set flop [$block findInst [lindex [lsort $flops] 100]]
[$flop findITerm SCD] disconnect

# Cell with its power pin left open
foreach inst [$block getInsts] {
    if {[string match sg13g2_nand2_1 [[$inst getMaster] getName]]} {
        [$inst findITerm VDD] disconnect
        break
    }
}

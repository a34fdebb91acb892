# Scan flop swap
set scan_twins {
    sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
    sg13g2_dfrbp_1  sg13g2_sdfrbp_1
    sg13g2_dfrbp_2  sg13g2_sdfrbp_2
}

# Swap by a new instance of the same name, since the twin has more pins. The scan pins stay
# open until the chains are stitched after placement.
set block [ord::get_db_block]
set db [ord::get_db]
set swapped 0
set kept {}
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {![dict exists $scan_twins $name]} {
        if {[string match sg13g2_*df* $name] || [string match sg13g2_dl* $name]} {
            lappend kept "[$inst getName] ($name)"
        }
        continue
    }
    set twin [$db findMaster [dict get $scan_twins $name]]
    if {$twin eq "NULL"} {
        error "scan swap: no master [dict get $scan_twins $name]"
    }
    set pins {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL"} {
            lappend pins [[$iterm getMTerm] getName] $net
        }
    }
    set inst_name [$inst getName]
    odb::dbInst_destroy $inst
    set inst [odb::dbInst_create $block $twin $inst_name]
    foreach {pin net} $pins {
        [$inst findITerm $pin] connect $net
    }
    incr swapped
}

# Report what stays off the chains
puts "scan swap: $swapped flops swapped"
foreach entry $kept {
    puts "scan swap: not swapped $entry"
}

# Scan chain walk

# Return the flops of the chain from a scan input port in shift order
proc chain_flops {input} {
    set net [[[ord::get_db_block] findBTerm $input] getNet]
    set flops {}
    while {[set flop [chain_next $net]] ne ""} {
        lappend flops $flop
        set net [[$flop findITerm Q] getNet]
    }
    return $flops
}

# Find the flop whose scan input a net reaches first, through buffers, inverters, delay cells and
# lock-up latches
proc chain_next {net} {
    set level [list $net]
    for {set depth 0} {$depth < 16 && [llength $level]} {incr depth} {
        set next {}
        foreach net $level {
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} {
                    continue
                }
                set inst [$iterm getInst]
                if {[[$iterm getMTerm] getName] eq "SCD"} {
                    return $inst
                }
                if {[regexp {^sg13g2_(buf|inv|dlygate|dllrq)} [[$inst getMaster] getName]]} {
                    lappend next [[$inst getFirstOutput] getNet]
                }
            }
        }
        set level $next
    }
    return ""
}

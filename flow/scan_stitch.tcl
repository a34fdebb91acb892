# Scan chain stitching
set block [ord::get_db_block]
set db [ord::get_db]

# Follow a clock net back through buffers, inverters and clock gates to the port or cell that starts its tree
proc clock_root {net} {
    for {set depth 0} {$depth < 32} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return "port [$bterm getName]"
            }
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq ""} {
            return "net [$net getName]"
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match sg13g2_buf_* $master] || [string match sg13g2_inv_* $master]} {
            set input A
        } elseif {[string match sg13g2_*lgcp_* $master]} {
            set input CLK
        } else {
            return "cell [$inst getName]"
        }
        set net [[$inst findITerm $input] getNet]
    }
    error "scan stitch: clock of [$net getName] is over 32 cells deep"
}

proc pin_net {inst pin} {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_[string tolower $pin]_scan"]
        $iterm connect $net
    }
    return $net
}

proc location {inst} {
    lassign [$inst getLocation] x y
    return [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
}

# Look up the offset group of a flop by name, 0.0 for the unscheduled registers
proc offset_of {inst} {
    foreach {pattern offset} $::scan_offset_groups {
        if {[string match $pattern [$inst getName]]} {
            return $offset
        }
    }
    return 0.0
}

# Collect the scan flops by clock tree
set trees [dict create]
foreach inst [$block getInsts] {
    if {![string match sg13g2_sdfrbp* [[$inst getMaster] getName]]} {
        continue
    }
    set root [clock_root [[$inst findITerm CLK] getNet]]
    dict lappend trees $root $inst
}
set flop_count [tcl::mathop::+ {*}[lmap {root flops} $trees { llength $flops }]]
if {[dict size $trees] > $scan_chains} {
    error "scan stitch: [dict size $trees] clock trees for $scan_chains chains"
}
puts "scan stitch: $flop_count flops on [dict size $trees] clock trees"

# Share the chains among the trees by their flop counts, one at least each
set shares [dict create]
set left $scan_chains
set remaining $flop_count
foreach root [lsort [dict keys $trees]] {
    set count [llength [dict get $trees $root]]
    set share [expr {max(1, min($left - ([dict size $trees] - [dict size $shares] - 1), round(double($count) / $remaining * $left)))}]
    dict set shares $root $share
    incr left -$share
    incr remaining -$count
}

# Order one piece as a U, north along its west half and south along its east half, in serpentine strips
proc u_order {flops strip} {
    set by_x [lsort -real -index 1 [lmap inst $flops { list $inst [lindex [location $inst] 0] }]]
    set half [expr {[llength $by_x] / 2}]
    set order {}
    foreach part [list [lrange $by_x 0 [expr {$half - 1}]] [lrange $by_x $half end]] direction {1 -1} {
        set keyed {}
        foreach pair $part {
            set inst [lindex $pair 0]
            lassign [location $inst] x y
            set row [expr {int(floor($y / $strip))}]
            set along [expr {$row % 2 ? -$x : $x}]
            lappend keyed [list $inst [expr {$direction * $row}] $along]
        }
        set keyed [lsort -real -index 2 $keyed]
        set keyed [lsort -integer -index 1 $keyed]
        lappend order {*}[lmap entry $keyed { lindex $entry 0 }]
    }
    return $order
}

# Keep chain ends off synchronizers' first stages and off flops whose output is already a port
proc can_end {inst} {
    if {[string match *stage1_q* [$inst getName]]} {
        return 0
    }
    set net [[$inst findITerm Q] getNet]
    return [expr {$net eq "NULL" || [llength [$net getBTerms]] == 0}]
}

# Cut the chains by location within each tree
set chains {}
foreach root [lsort [dict keys $trees]] {
    set flops [dict get $trees $root]
    set pieces [dict get $shares $root]
    set by_x [lsort -real -index 1 [lmap inst $flops { list $inst [lindex [location $inst] 0] }]]
    set size [expr {int(ceil(double([llength $by_x]) / $pieces))}]
    for {set piece 0} {$piece < $pieces} {incr piece} {
        set members [lmap pair [lrange $by_x [expr {$piece * $size}] [expr {($piece + 1) * $size - 1}]] { lindex $pair 0 }]
        set chain [u_order $members 20.0]
        for {set last [expr {[llength $chain] - 1}]} {$last >= 0 && ![can_end [lindex $chain $last]]} {incr last -1} {}
        if {$last < 0} {
            error "scan stitch: no flop of $root can end a chain"
        }
        set chain [concat [lreplace $chain $last $last] [list [lindex $chain $last]]]
        lappend chains [list $root $chain]
    }
}

# Free the scan outputs from the constants that the netlist ties them to
proc free_output {bterm} {
    set net [$bterm getNet]
    $bterm disconnect
    while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
        set loads 0
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            } else {
                incr loads
            }
        }
        if {$loads || $driver eq ""} {
            break
        }
        set master [[$driver getMaster] getName]
        set next "NULL"
        if {[string match sg13g2_buf_* $master]} {
            set next [[$driver findITerm A] getNet]
        } elseif {![string match sg13g2_tie* $master]} {
            break
        }
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $net
        set net $next
    }
}

# Put a lock-up latch where a chain passes from an earlier offset group to a later one
set tie_high ""
set lockups 0
proc lockup {from to} {
    global tie_high lockups
    set block [ord::get_db_block]
    if {$tie_high eq ""} {
        set tie [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_tiehi] scan_lockup_tie]
        set tie_high [odb::dbNet_create $block scan_lockup_high]
        [$tie findITerm L_HI] connect $tie_high
        $tie setLocation {*}[$from getLocation]
        $tie setPlacementStatus PLACED
    }
    set latch [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_dllrq_1] scan_lockup_$lockups]
    incr lockups
    [$latch findITerm D] connect [pin_net $from Q]
    [$latch findITerm GATE_N] connect [[$from findITerm CLK] getNet]
    [$latch findITerm RESET_B] connect $tie_high
    $latch setLocation {*}[$from getLocation]
    $latch setPlacementStatus PLACED
    return [pin_net $latch Q]
}

# Stitch scan_in to the first flop, each Q to the next SCD and the last Q to scan_out
set enable [[$block findBTerm $scan_enable] getNet]
foreach entry $chains input $scan_inputs output $scan_outputs {
    lassign $entry root chain
    set previous [[$block findBTerm $input] getNet]
    if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block $input]
        [$block findBTerm $input] connect $previous
    }
    set last ""
    foreach inst $chain {
        if {$last ne "" && [offset_of $last] < [offset_of $inst]} {
            set previous [lockup $last $inst]
        }
        [$inst findITerm SCE] connect $enable
        [$inst findITerm SCD] connect $previous
        set previous [pin_net $inst Q]
        set last $inst
    }
    set port [$block findBTerm $output]
    free_output $port
    $port connect $previous
    puts [format "chain %s -> %s: %d flops on the tree of %s, from %s to %s" $input $output \
        [llength $chain] $root [[lindex $chain 0] getName] [$last getName]]
}
puts "scan stitch: $lockups lock-up latches"

# Functional ECO edit procedures

namespace eval eco {
    variable prefix eco1
    variable block NULL
    variable start_status {}
    variable nets {}
    variable taps {}
    variable touched {}
    variable repairable {}
    variable new_insts {}
    variable scheduled_leaves {}
}

# Open a routed top at the slow and fast corners, with its tree built
proc eco::open_start {path} {
    define_corners slow fast
    read_lef $::env(TECH_LEF)
    read_lef $::env(CELL_LEF)
    foreach lef $::env(MACRO_LEFS) {
        read_lef $lef
    }
    foreach lib [list $::env(CELL_LIB) {*}$::env(MACRO_LIBS)] {
        read_liberty -corner slow $lib
    }
    foreach lib $::env(FAST_LIBS) {
        read_liberty -corner fast $lib
    }
    read_db $path
    set ::clock_tree_built 1
    flow_read_constraints
    flow_progress "opened $path at the slow and fast corners"
    variable block [ord::get_db_block]
}

proc eco::find_inst {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} {
        set inst [[ord::get_db_block] findInst [escaped $name]]
    }
    if {$inst eq "NULL"} {
        error "eco: no cell $name"
    }
    return $inst
}

# Escape the brackets of a register's name as the netlist reader does, so that no bracket of a new
# name reads as a bus index in the DEF
proc eco::escaped {name} {
    string map [list "\[" "\\\[" "\]" "\\\]"] $name
}

proc eco::pin_net {inst pin} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        error "eco: no net on [$inst getName]/$pin"
    }
    return [$iterm getNet]
}

proc eco::is_buffer {inst} {
    regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]
}

proc eco::driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

proc eco::location {inst} {
    lassign [$inst getLocation] x y
    set master [$inst getMaster]
    list [expr {$x + [$master getWidth] / 2}] [expr {$y + [$master getHeight] / 2}]
}

# Follow a net up through buffers to the first other driver, and return that driver's net
proc eco::root_net {net} {
    while 1 {
        set driver [driver_of $net]
        if {$driver eq "NULL" || ![is_buffer [$driver getInst]]} {
            return $net
        }
        set net [pin_net [$driver getInst] A]
    }
}

# Follow a clock net up through buffers and inverters to its root
proc eco::clock_root {net} {
    while 1 {
        set driver [driver_of $net]
        if {$driver eq "NULL" || ![regexp {^sg13g2_(buf|inv|dlygate)} [[[$driver getInst] getMaster] getName]]} {
            return $net
        }
        set net [pin_net [$driver getInst] A]
    }
}

proc eco::mark {net} {
    variable touched
    dict set touched [$net getName] 1
}

# Take the fill out, which leaves no free site beside the start cells
proc eco::unfill {} {
    variable block
    set removed_fill 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
            odb::dbInst_destroy $inst
            incr removed_fill
        }
    }
    puts "eco: $removed_fill filler cells removed"
}

# Note how each start cell is placed, so that every one can be kept where it is
proc eco::note_start {} {
    variable block
    variable start_status [dict create]
    foreach inst [$block getInsts] {
        dict set start_status [$inst getName] [$inst getPlacementStatus]
    }
}

# The net of an edit's reference: a new net, a pin's net or a port's net
proc eco::net_of {reference} {
    variable nets
    variable block
    switch [lindex $reference 0] {
        new {
            set name [lindex $reference 1]
            if {![dict exists $nets $name]} {
                dict set nets $name [odb::dbNet_create $block $name]
            }
            return [dict get $nets $name]
        }
        pin - old {
            if {[lindex $reference 1] eq "port"} {
                return [net_of [list port [lindex $reference 2]]]
            }
            return [pin_net [find_inst [lindex $reference 1]] [lindex $reference 2]]
        }
        port {
            set bterm [$block findBTerm [lindex $reference 1]]
            if {$bterm eq "NULL"} {
                error "eco: no port [lindex $reference 1]"
            }
            return [$bterm getNet]
        }
    }
}

# A new register's output stands for its pin in the edits
proc eco::reference_net {reference} {
    variable nets
    if {[lindex $reference 0] eq "pin" && [dict exists $nets "Q:[lindex $reference 1]"]} {
        return [dict get $nets "Q:[lindex $reference 1]"]
    }
    net_of $reference
}

# Read each released net through a buffer of its own, so that the new loads and their repairs stay
# off the released paths
proc eco::tap_net {net} {
    variable taps
    variable block
    variable new_insts
    variable repairable
    variable prefix
    if {![dict exists $taps [$net getName]]} {
        set index [dict size $taps]
        set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_1] ${prefix}_tap_$index]
        set output [odb::dbNet_create $block ${prefix}_tap_net_$index]
        [$buffer findITerm A] connect $net
        [$buffer findITerm X] connect $output
        lappend new_insts $buffer
        dict set taps [$net getName] $output
        dict set repairable [$output getName] 1
        mark $net
    }
    return [dict get $taps [$net getName]]
}

# Create the new registers as scan flops, and the patched logic with new nets between its cells
proc eco::create_cells {registers cells} {
    variable block
    variable new_insts
    variable nets
    variable repairable
    variable prefix
    variable taps
    set scan_twins {sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1 sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2}
    foreach entry $registers {
        lassign $entry name master clock_like reset_like
        set inst [odb::dbInst_create $block [[ord::get_db] findMaster [dict get $scan_twins $master]] [escaped $name]]
        lappend new_insts $inst
    }
    foreach entry $registers {
        lassign $entry name
        set net [odb::dbNet_create $block [escaped "${prefix}_[lindex [split $name $] 0]"]]
        dict set nets "Q:$name" $net
        [[find_inst $name] findITerm Q] connect $net
        dict set repairable [$net getName] 1
    }

    # A gate that takes over an old net's readers reads the net itself
    foreach entry $cells {
        lassign $entry name master connections
        set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
        lappend new_insts $inst
        foreach {pin reference} $connections {
            set net [reference_net $reference]
            if {[lindex $reference 0] ni {new old} && ![dict exists $repairable [$net getName]]} {
                set net [tap_net $net]
            }
            [$inst findITerm $pin] connect $net
            mark $net
            if {[$inst findITerm $pin] ne "NULL" && [[$inst findITerm $pin] isOutputSignal]} {
                dict set repairable [$net getName] 1
            }
        }
    }
    puts "eco: [llength $cells] logic cells, [llength $registers] registers and [dict size $taps] tap buffers created"
}

# Drive an output port from new logic through a buffer of its own, like the old port's, and keep
# the port's name on the net that reaches it
proc eco::move_port {name reference} {
    variable block
    variable prefix
    variable repairable
    variable new_insts
    set bterm [$block findBTerm $name]
    set old [$bterm getNet]
    set net [reference_net $reference]
    set master sg13g2_buf_2
    set driver [driver_of $old]
    if {$driver ne "NULL" && [is_buffer [$driver getInst]]} {
        set master [[[$driver getInst] getMaster] getName]
    }
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] ${prefix}_port_buffer_$name]
    lappend new_insts $buffer
    $old rename ${prefix}_port_$name
    set port_net [odb::dbNet_create $block $name]
    $bterm disconnect
    $bterm connect $port_net
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $port_net
    dict set repairable $name 1
    mark $old
    mark $net
    mark $port_net
}

# Move the changed data pins onto the patched logic, on the clock tree's copies of a clock gate too
proc eco::move_data_pins {pins} {
    variable block
    set copies [dict create]
    foreach inst [$block getInsts] {
        if {[regexp {^(.*)_copy\d+$} [$inst getName] -> base]} {
            dict lappend copies $base $inst
        }
    }
    set moved 0
    foreach entry $pins {
        lassign $entry name pin reference
        if {$name eq "port"} {
            move_port $pin $reference
            incr moved
            continue
        }
        set targets [list [find_inst $name]]
        if {[dict exists $copies $name]} {
            lappend targets {*}[dict get $copies $name]
        }
        foreach inst $targets {
            set iterm [$inst findITerm $pin]
            set old [$iterm getNet]
            if {$old ne "NULL"} {
                mark $old
            }

            # Clock gates are kept from repairs, so free one only for its own edit
            set kept [$inst isDoNotTouch]
            $inst setDoNotTouch 0
            $iterm disconnect
            set net [reference_net $reference]
            $iterm connect $net
            $inst setDoNotTouch $kept
            mark $net
            incr moved
        }
    }
    puts "eco: $moved data pins moved to the patched logic, [llength $pins] of the patched netlist"
}

# Give a flop the nearest net of a root with fewer than eight loads, the library's fanout limit,
# among the nets of the given cells' pin
proc eco::nearest_with_room {inst pin root root_of {masters sg13g2_sdfrbp*}} {
    variable scheduled_leaves
    lassign [location $inst] x y
    set best ""
    set best_distance 1e30
    foreach other [[ord::get_db_block] getInsts] {
        if {![string match $masters [[$other getMaster] getName]] || $other eq $inst} {
            continue
        }
        set net [[$other findITerm $pin] getNet]
        if {$net eq "NULL" || [llength [$net getITerms]] > 8 || [$net getName] in $scheduled_leaves} {
            continue
        }
        lassign [location $other] other_x other_y
        set distance [expr {abs($other_x - $x) + abs($other_y - $y)}]
        if {$distance < $best_distance && [$root_of $net] eq $root} {
            set best $other
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        error "eco: no $pin net with room for [$inst getName]"
    }
    return [list $best $best_distance]
}

proc eco::is_tie {net} {
    set driver [driver_of $net]
    expr {$driver ne "NULL" && [string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]}
}

# Move each changed reset pin to the reset of its new domain. Where a buffer serves only moved pins,
# the buffer moves with them, so that the released reset buffering is kept. A pin whose reset is now
# a constant takes the nearest tie net with room instead of the tie's root.
proc eco::move_reset_pins {pins} {
    set moving [dict create]
    foreach entry $pins {
        lassign $entry name reference
        set iterm [[find_inst $name] findITerm RESET_B]
        if {[lindex $reference 0] eq "like"} {
            set target [root_net [pin_net [find_inst [lindex $reference 1]] RESET_B]]
            if {[is_tie $target]} {
                set target [pin_net [lindex [nearest_with_room [find_inst $name] RESET_B $target eco::root_net] 0] RESET_B]
            }
        } else {
            set target [reference_net $reference]
        }
        dict set moving $iterm $target
    }
    set rerooted [dict create]
    dict for {iterm target} $moving {
        set point $iterm
        while 1 {
            set driver [driver_of [$point getNet]]
            if {$driver eq "NULL" || ![is_buffer [$driver getInst]] || ![serves_only [$point getNet] $moving $target]} {
                break
            }
            set point [[$driver getInst] findITerm A]
        }
        if {[$point getNet] ne $target} {
            dict set rerooted $point $target
        }
    }
    dict for {point target} $rerooted {
        set old [$point getNet]
        mark $old
        $point disconnect
        $point connect $target
        mark $target
        puts "eco: reset of [[$point getInst] getName]/[[$point getMTerm] getName] moved from [$old getName] to [$target getName]"
    }
}

# Whether a net serves only moving pins, through buffers, and all of them bound for one target, so
# that the buffer tree can move with them
proc eco::serves_only {net moving target} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {[is_buffer $inst]} {
            if {![serves_only [pin_net $inst X] $moving $target]} {
                return 0
            }
        } elseif {![dict exists $moving $iterm] || [dict get $moving $iterm] ne $target} {
            return 0
        }
    }
    return 1
}

# Remove the gates that drive nothing now, and their nets
proc eco::remove_dead {{keep {}}} {
    variable block
    variable nets
    variable touched
    variable new_insts
    set dead_total 0
    while 1 {
        set dead {}
        foreach inst [$block getInsts] {
            set master [$inst getMaster]
            if {[$master isBlock] || [$master getType] ne "CORE" || [dict exists $nets "Q:[$inst getName]"]
                    || ($keep ne "" && [string match $keep [$inst getName]])} {
                continue
            }
            set outputs 0
            set loads 0
            foreach iterm [$inst getITerms] {
                if {![$iterm isOutputSignal]} {
                    continue
                }
                incr outputs
                set net [$iterm getNet]
                if {$net eq "NULL"} {
                    continue
                }
                if {[llength [$net getBTerms]] || [llength [$net getITerms]] > 1} {
                    incr loads
                }
            }
            if {$outputs && !$loads && ![regexp {^sg13g2_(s?dfrbp|slgcp|lgcp|dllrq)} [$master getName]]} {
                lappend dead $inst
            }
        }
        if {![llength $dead]} {
            break
        }
        foreach inst $dead {
            puts "eco: removed [$inst getName] ([[$inst getMaster] getName])"
            set index [lsearch -exact $new_insts $inst]
            if {$index >= 0} {
                set new_insts [lreplace $new_insts $index $index]
            }
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net ne "NULL"} {
                    mark $net
                }
            }
            odb::dbInst_destroy $inst
            incr dead_total
        }
    }
    set dead_nets 0
    foreach net [$block getNets] {
        if {[$net isSpecial]} {
            continue
        }
        if {![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
            dict unset touched [$net getName]
            odb::dbNet_destroy $net
            incr dead_nets
        }
    }
    puts "eco: $dead_total dead cells and $dead_nets empty nets removed"
}

proc eco::placed_neighbours {inst} {
    set points {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
            continue
        }
        foreach other [$net getITerms] {
            set cell [$other getInst]
            if {$cell eq $inst || ![$cell isPlaced] || [$other isOutputSignal] == [$iterm isOutputSignal]} {
                continue
            }
            lappend points [location $cell]
        }
    }
    return $points
}

# Place each tap buffer on its net's driver, so that the released net grows by a short stub alone,
# and the other new cells at the middle of the cells that they connect to, a few rounds, so that
# chains of new cells settle between their ends
proc eco::place_new_cells {} {
    variable new_insts
    variable prefix
    foreach inst $new_insts {
        if {[string match ${prefix}_port_buffer_* [$inst getName]]} {
            lassign [[lindex [[pin_net $inst X] getBTerms] 0] getFirstPinLocation] found x y
            $inst setLocation $x $y
            $inst setPlacementStatus PLACED
            continue
        }
        if {![string match ${prefix}_tap_* [$inst getName]]} {
            continue
        }
        set driver [driver_of [pin_net $inst A]]
        if {$driver ne "NULL"} {
            lassign [location [$driver getInst]] x y
        } else {
            lassign [[lindex [[pin_net $inst A] getBTerms] 0] getFirstPinLocation] found x y
        }
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
    }
    foreach round {1 2 3 4 5 6 7 8} {
        foreach inst $new_insts {
            if {[string match ${prefix}_tap_* [$inst getName]] || [string match ${prefix}_port_buffer_* [$inst getName]]} {
                continue
            }
            set points [placed_neighbours $inst]
            if {![llength $points]} {
                continue
            }
            set x 0
            set y 0
            foreach point $points {
                set x [expr {$x + [lindex $point 0]}]
                set y [expr {$y + [lindex $point 1]}]
            }
            $inst setLocation [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]
            $inst setPlacementStatus PLACED
        }
    }

    # Put a new gate that drives a port's buffer at the port, so that the port's data path stays
    # short and the long wire falls on its other inputs
    foreach inst $new_insts {
        if {![string match ${prefix}_port_buffer_* [$inst getName]]} {
            continue
        }
        set driver [driver_of [pin_net $inst A]]
        if {$driver ne "NULL" && [lsearch -exact $new_insts [$driver getInst]] >= 0} {
            lassign [$inst getLocation] x y
            [$driver getInst] setLocation $x $y
        }
    }
}

# Give each new register the nearest clock leaf and reset net of its own with room, the scan enable
# of the flop on that leaf, and a place in the chain after the nearest flop on the same leaf whose
# scan output goes straight to the next flop's scan input
proc eco::join_registers {registers} {
    variable block
    set dbu [$block getDbUnitsPerMicron]
    foreach entry $registers {
        lassign $entry name master clock_like reset_like
        set inst [find_inst $name]
        lassign [location $inst] x y

        # Where every leaf with room clocks clock gates alone, the register sits beside a clock gate
        set root [clock_root [pin_net [find_inst $clock_like] CLK]]
        if {[catch {nearest_with_room $inst CLK $root eco::clock_root} found]} {
            set found [nearest_with_room $inst CLK $root eco::clock_root sg13g2_slgcp*]
        }
        lassign $found best distance
        lassign [nearest_with_room $inst RESET_B [root_net [pin_net [find_inst $reset_like] RESET_B]] eco::root_net] reset_from
        set leaf [pin_net $best CLK]
        set kept [$leaf isDoNotTouch]
        $leaf setDoNotTouch 0
        [$inst findITerm CLK] connect $leaf
        $leaf setDoNotTouch $kept
        [$inst findITerm RESET_B] connect [pin_net $reset_from RESET_B]
        [$inst findITerm SCE] connect [pin_net $best SCE]
        mark [pin_net $best CLK]

        # Move the register beside the flop whose clock leaf it shares, since a long branch on a
        # leaf would slow the leaf's edges
        lassign [$best getLocation] best_x best_y
        $inst setLocation $best_x $best_y
        mark [pin_net $reset_from RESET_B]
        puts [format "eco: %s clocked from %s beside %s, %.1f um away" $name [[pin_net $best CLK] getName] \
            [$best getName] [expr {$distance / double($dbu)}]]

        # Take a chain flop of the same tree where the leaf has none
        set flops {}
        foreach other [[pin_net $best CLK] getITerms] {
            lappend flops [$other getInst]
        }
        lassign [chain_place $inst $flops $x $y] before next
        if {$before eq ""} {
            set flops {}
            foreach other [$block getInsts] {
                set clock [$other findITerm CLK]
                if {$clock ne "NULL" && [$clock getNet] ne "NULL" && [clock_root [$clock getNet]] eq $root} {
                    lappend flops $other
                }
            }
            lassign [chain_place $inst $flops $x $y] before next
        }
        if {$before eq ""} {
            error "eco: no chain flop on the clock tree of $name"
        }
        $next disconnect
        $next connect [pin_net $inst Q]
        [$inst findITerm SCD] connect [pin_net $before Q]
        puts "eco: $name stitched after [$before getName], before [[$next getInst] getName]"
    }
}

# The nearest of the flops whose scan output goes straight to the next flop's scan input, and that
# scan input
proc eco::chain_place {inst flops x y} {
    set before ""
    set next ""
    set before_distance 1e30
    foreach flop $flops {
        if {$flop eq $inst || ![string match sg13g2_sdfrbp* [[$flop getMaster] getName]]} {
            continue
        }
        set scan_loads {}
        foreach load [[pin_net $flop Q] getITerms] {
            if {[[$load getMTerm] getName] eq "SCD"} {
                lappend scan_loads $load
            }
        }
        if {[llength $scan_loads] != 1} {
            continue
        }
        lassign [location $flop] ox oy
        set distance [expr {abs($ox - $x) + abs($oy - $y)}]
        if {$distance < $before_distance} {
            set before $flop
            set before_distance $distance
            set next [lindex $scan_loads 0]
        }
    }
    list $before $next
}

proc eco::on_row {x y} {
    foreach row [[ord::get_db_block] getRows] {
        set box [$row getBBox]
        if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] - 4000 && $y <= [$box yMax] + 4000} {
            return 1
        }
    }
    return 0
}

# Take each place that falls on a macro or its halo to the nearest edge of the halo that has rows,
# since the legalizer would otherwise look for room from inside the SRAM
proc eco::clear_macros {halo_um} {
    variable block
    variable new_insts
    set halo [expr {round(($halo_um + 1.0) * [$block getDbUnitsPerMicron])}]
    foreach inst $new_insts {
        lassign [location $inst] x y
        foreach macro [flow_macros] {
            set box [$macro getBBox]
            set left [expr {[$box xMin] - $halo}]
            set right [expr {[$box xMax] + $halo}]
            set bottom [expr {[$box yMin] - $halo}]
            set top [expr {[$box yMax] + $halo}]
            if {$x <= $left || $x >= $right || $y <= $bottom || $y >= $top} {
                continue
            }
            set moves [list [list [expr {$x - $left}] $left $y] [list [expr {$right - $x}] $right $y] \
                [list [expr {$y - $bottom}] $x $bottom] [list [expr {$top - $y}] $x $top]]
            foreach move [lsort -integer -index 0 $moves] {
                lassign $move distance edge_x edge_y
                if {[on_row $edge_x $edge_y]} {
                    set x $edge_x
                    set y $edge_y
                    break
                }
            }
        }
        set master [$inst getMaster]
        $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
    }
}

# The legalizer keeps other cells out of the lanes' register strips, where the record path lies, so
# a new cell whose place lies in the strips' band joins the nearest strip for the legalization
proc eco::join_regions {insts} {
    set joined {}
    foreach inst $insts {
        lassign [location $inst] x y
        set nearest ""
        set nearest_distance 1e30
        foreach region [[ord::get_db_block] getRegions] {
            foreach box [$region getBoundaries] {
                if {$y < [$box yMin] || $y > [$box yMax]} {
                    continue
                }
                set distance [expr {max(0, [$box xMin] - $x, $x - [$box xMax])}]
                if {$distance < $nearest_distance} {
                    set nearest $region
                    set nearest_distance $distance
                }
            }
        }
        if {$nearest ne "" && [$inst getRegion] eq "NULL"} {
            $nearest addInst $inst
            lappend joined [list $nearest $inst]
        }
    }
    return $joined
}

proc eco::leave_regions {joined} {
    foreach entry $joined {
        lassign $entry region inst
        $region removeInst $inst
    }
}

proc eco::mark_new_cells {} {
    variable new_insts
    foreach inst $new_insts {
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] ne "NULL"} {
                mark [$iterm getNet]
            }
        }
    }
}

# Legalize the new cells with every start cell locked
proc eco::legalize {} {
    variable block
    variable start_status
    variable new_insts
    foreach inst [$block getInsts] {
        if {[dict exists $start_status [$inst getName]]} {
            $inst setPlacementStatus LOCKED
        }
    }
    set joined [join_regions $new_insts]
    puts "eco: [llength $joined] new cells legalized in the lanes' register strips"
    detailed_placement
    leave_regions $joined
    check_placement -verbose
    mark_new_cells
    global_connect
}

# Repair slew, load, setup and hold on the touched nets alone: every start cell and every other net
# is kept from the repairs, which then size only new cells and buffer only touched nets. The start
# cells stay locked, since the repairs' own legalization would otherwise move them.
proc eco::repair {} {
    variable block
    variable start_status
    variable repairable
    variable new_insts
    set kept_cells {}
    foreach inst [$block getInsts] {
        if {[dict exists $start_status [$inst getName]] && ![$inst isDoNotTouch]} {
            $inst setDoNotTouch 1
            lappend kept_cells $inst
        }
    }
    set kept_nets {}
    foreach net [$block getNets] {
        if {![dict exists $repairable [$net getName]] && ![$net isDoNotTouch]} {
            $net setDoNotTouch 1
            lappend kept_nets $net
        }
    }
    estimate_parasitics -placement
    top_report_timing eco_place
    repair_design -slew_margin 20 -cap_margin 20
    repair_timing -setup -setup_margin 0.3
    repair_timing -hold -hold_margin 0.1
    foreach inst $kept_cells {
        $inst setDoNotTouch 0
    }
    foreach net $kept_nets {
        $net setDoNotTouch 0
    }

    # Legalize what the repairs added, again with every start cell locked
    set new_insts {}
    foreach inst [$block getInsts] {
        if {[dict exists $start_status [$inst getName]]} {
            $inst setPlacementStatus LOCKED
        } else {
            lappend new_insts $inst
        }
    }
    set joined [join_regions $new_insts]
    detailed_placement
    leave_regions $joined
    foreach inst [$block getInsts] {
        if {[dict exists $start_status [$inst getName]]} {
            $inst setPlacementStatus [dict get $start_status [$inst getName]]
        }
    }
    check_placement -verbose
    mark_new_cells
    global_connect
    estimate_parasitics -placement
    top_report_timing eco_repair
    puts "eco: [llength $new_insts] new cells after the repairs"
}

# Take the wires off the touched nets, route them again globally, and write the lists that the
# route stage and the reports read
proc eco::reroute {} {
    variable block
    variable touched
    variable new_insts
    variable repairable
    set rerouted 0
    foreach name [dict keys $touched] {
        set net [$block findNet $name]
        if {$net eq "NULL" || [$net isSpecial]} {
            continue
        }
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
        incr rerouted
    }
    global_route -end_incremental
    puts "eco: $rerouted nets routed again"
    set file [open $::level_dir/eco_nets.txt w]
    puts $file [join [lsort [dict keys $touched]] \n]
    close $file
    foreach inst $new_insts {
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                dict set repairable [[$iterm getNet] getName] 1
            }
        }
    }
    set file [open $::level_dir/eco_repairable.txt w]
    puts $file [join [lsort [dict keys $repairable]] \n]
    close $file
    set file [open $::level_dir/eco_cells.txt w]
    foreach inst $new_insts {
        puts $file [$inst getName]
    }
    close $file
}

proc eco::read_names {path} {
    set file [open $path]
    set names [dict create]
    foreach name [split [string trim [read $file]] \n] {
        dict set names $name 1
    }
    close $file
    return $names
}

# Route the open nets in detail, keeping the released wires, then repair setup and hold on the
# extracted wires of the touched nets alone, with the released route stage's margins
proc eco::route {} {
    detailed_route -bottom_routing_layer Metal2 -top_routing_layer TopMetal1 \
        -output_drc $::level_dir/reports/route.drc.rpt -verbose 1
    flow_progress "detailed route"

    set block [ord::get_db_block]
    set touched [read_names $::level_dir/eco_repairable.txt]
    set new_cells [read_names $::level_dir/eco_cells.txt]
    set kept {}
    set locked [dict create]
    foreach inst [$block getInsts] {
        if {[dict exists $new_cells [$inst getName]] || [[$inst getMaster] getType] eq "CORE_SPACER"} {
            continue
        }
        dict set locked $inst [$inst getPlacementStatus]
        $inst setPlacementStatus LOCKED
        if {![$inst isDoNotTouch]} {
            $inst setDoNotTouch 1
            lappend kept $inst
        }
    }
    foreach net [$block getNets] {
        if {![dict exists $touched [$net getName]] && ![$net isDoNotTouch]} {
            $net setDoNotTouch 1
            lappend kept $net
        }
    }
    set extract_args [list -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules -lef_res]
    repair_routed_timing -setup_margin 0.15 -hold_margin 0.1 -extract_args $extract_args
    set_mode shift
    flow_read_constraints shift
    repair_routed_timing -hold_margin 0.1 -extract_args $extract_args
    foreach object $kept {
        $object setDoNotTouch 0
    }
    dict for {inst status} $locked {
        $inst setPlacementStatus $status
    }
    flow_progress "timing repaired on the touched nets"
    set violations [finish_route]
    puts "route: $violations violations left"
    set antennas [check_antennas -report_file $::level_dir/reports/route.antenna.rpt]
    puts "route: $antennas antenna violations"
}

# Spare cells that can stand for a gate of the patch: the master's own function at any drive, then
# a mux or a gate with tied inputs. Each entry maps the gate's pins onto the spare's, and names the
# level of each spare input left over.
namespace eval eco {
    variable spare_covers {
        sg13g2_inv {{sg13g2_inv {A A Y Y} {}} {sg13g2_nand2 {A A Y Y} {B 1}} {sg13g2_nor2 {A A Y Y} {B 0}}}
        sg13g2_buf {{sg13g2_buf {A A X X} {}} {sg13g2_and2 {A A X X} {B 1}} {sg13g2_or2 {A A X X} {B 0}}}
        sg13g2_and2 {{sg13g2_and2 {A A B B X X} {}} {sg13g2_mux2 {A S B A1 X X} {A0 0}}}
        sg13g2_or2 {{sg13g2_or2 {A A B B X X} {}} {sg13g2_mux2 {A S B A0 X X} {A1 1}}}
        sg13g2_nor2b {{sg13g2_nor2b {A A B_N B_N Y Y} {}} {sg13g2_mux2 {A S B_N A0 Y X} {A1 0}}}
        sg13g2_nand2b {{sg13g2_nand2b {A_N A_N B B Y Y} {}} {sg13g2_mux2 {B S A_N A1 Y X} {A0 1}}}
        sg13g2_nand2 {{sg13g2_nand2 {A A B B Y Y} {}} {sg13g2_a21oi {A A1 B A2 Y Y} {B1 0}}}
        sg13g2_nor2 {{sg13g2_nor2 {A A B B Y Y} {}} {sg13g2_o21ai {A A1 B A2 Y Y} {B1 1}}}
        sg13g2_a21oi {{sg13g2_a21oi {A1 A1 A2 A2 B1 B1 Y Y} {}}}
        sg13g2_o21ai {{sg13g2_o21ai {A1 A1 A2 A2 B1 B1 Y Y} {}}}
        sg13g2_xor2 {{sg13g2_xor2 {A A B B X X} {}}}
        sg13g2_mux2 {{sg13g2_mux2 {A0 A0 A1 A1 S S X X} {}}}
    }
    variable used_spares {}
}

proc eco::is_spare_free {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            return 0
        }
    }
    return 1
}

# The tie net of a spare's cluster for a level, the one with the fewest loads
proc eco::cluster_tie {inst level} {
    variable block
    regexp {^(spare_\d+)_} [$inst getName] -> cluster
    set best NULL
    foreach tie [$block getInsts] {
        if {![string match "${cluster}_tie*" [$tie getName]]
                || ($level == 1) != ([[$tie getMaster] getName] eq "sg13g2_tiehi")} {
            continue
        }
        foreach iterm [$tie getITerms] {
            if {[$iterm isOutputSignal] && ($best eq "NULL"
                    || [llength [[$iterm getNet] getITerms]] < [llength [$best getITerms]])} {
                set best [$iterm getNet]
            }
        }
    }
    if {$best eq "NULL"} {
        error "eco: no tie of level $level in $cluster"
    }
    return $best
}

# Map each gate of the patch onto the nearest free spare that can stand for it, taking out of its
# ties only the pins that the gate uses. The gate's place is the middle of the placed cells on its
# nets, and of the spares that earlier gates took.
proc eco::use_spares {cells} {
    variable block
    variable spare_covers
    variable used_spares
    variable repairable
    set dbu [$block getDbUnitsPerMicron]
    set free {}
    foreach inst [$block getInsts] {
        if {[string match spare_* [$inst getName]] && ![string match *_tie* [$inst getName]] && [is_spare_free $inst]} {
            lappend free $inst
        }
    }
    puts "eco: [llength $free] free spares"
    set placed_on [dict create]
    set waiting $cells
    while {[llength $waiting]} {

        # Take next the first gate with a placed cell or a mapped spare on its nets
        set found -1
        foreach entry $waiting {
            incr found
            lassign $entry name master connections
            set xs {}
            set ys {}
            foreach {pin reference} $connections {
                set kind [lindex $reference 0]
                if {$kind in {pin old} && [lindex $reference 1] ne "port"} {
                    lassign [location [find_inst [lindex $reference 1]]] x y
                    lappend xs $x
                    lappend ys $y
                } elseif {$kind eq "new" && [dict exists $placed_on [lindex $reference 1]]} {
                    foreach point [dict get $placed_on [lindex $reference 1]] {
                        lappend xs [lindex $point 0]
                        lappend ys [lindex $point 1]
                    }
                }
            }
            if {[llength $xs]} {
                break
            }
        }
        if {![llength $xs]} {
            error "eco: no placed cell on the nets of [lmap entry $waiting {lindex $entry 0}]"
        }
        set waiting [lreplace $waiting $found $found]
        set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
        set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]

        # Take the nearest spare of the first cover that has one free
        set function [regsub {_\d+$} $master ""]
        if {![dict exists $spare_covers $function]} {
            error "eco: no spare can stand for $master ($name)"
        }
        set best ""
        foreach cover [dict get $spare_covers $function] {
            lassign $cover spare_function pin_map tied
            set best_distance 1e30
            foreach inst $free {
                if {[regsub {_\d+$} [[$inst getMaster] getName] ""] ne $spare_function} {
                    continue
                }
                lassign [location $inst] spare_x spare_y
                set distance [expr {abs($spare_x - $x) + abs($spare_y - $y)}]
                if {$distance < $best_distance} {
                    set best $inst
                    set best_distance $distance
                }
            }
            if {$best ne ""} {
                break
            }
        }
        if {$best eq ""} {
            error "eco: no free spare left for $master ($name)"
        }
        set free [lsearch -all -inline -not -exact $free $best]

        # Connect the gate's pins and tie what is left over
        foreach {pin reference} $connections {
            set spare_pin [dict get $pin_map $pin]
            set iterm [$best findITerm $spare_pin]
            set old [$iterm getNet]
            if {$old ne "NULL"} {
                mark $old
                $iterm disconnect
            }
            set net [reference_net $reference]
            $iterm connect $net
            mark $net
            if {[$iterm isOutputSignal]} {
                dict set repairable [$net getName] 1
            }
            if {[lindex $reference 0] eq "new"} {
                dict lappend placed_on [lindex $reference 1] [location $best]
            }
        }
        foreach {spare_pin level} $tied {
            set iterm [$best findITerm $spare_pin]
            set tie [cluster_tie $best $level]
            if {[$iterm getNet] ne $tie} {
                mark [$iterm getNet]
                $iterm disconnect
                $iterm connect $tie
                mark $tie
            }
        }
        lappend used_spares $best
        puts [format "eco: %s (%s) on %s, %.1f um from its nets" $name $master [$best getName] \
            [expr {$best_distance / double($dbu)}]]
    }
    set flops [llength [lsearch -all -regexp [lmap inst $used_spares {[$inst getMaster] getName}] {^sg13g2_s?df}]]
    puts "eco: [expr {[llength $cells] - $flops}] gates and $flops registers of the patch put on spares, none created, [llength $free] spares left"
}

# Move a pin to another net, on clock nets and clock gates too, which are kept from changes
proc eco::reconnect {iterm net} {
    set objects [list $net [$iterm getInst]]
    if {[$iterm getNet] ne "NULL"} {
        lappend objects [$iterm getNet]
    }
    set kept [lmap object $objects {$object isDoNotTouch}]
    foreach object $objects {
        $object setDoNotTouch 0
    }
    $iterm disconnect
    $iterm connect $net
    foreach object $objects state $kept {
        $object setDoNotTouch $state
    }
}

# Move the clock pins of registers that share a leaf to the nearest leaf of their own tree with room
# whose registers arrive within the arrivals of the clock group's other unscheduled registers at the
# slow corner, so that they take the group's common edge. Where no leaf has room, a free spare buffer, or
# else a delay cell, on a net of the tree makes a leaf of their own: the nearest that brings them into
# the window and makes no other register of the tree later than the latest before.
proc eco::move_clock_pins {names clocks} {
    variable block
    variable used_spares
    variable scheduled_leaves
    set dbu [$block getDbUnitsPerMicron]
    set insts [lmap name $names {find_inst $name}]
    set iterms [lmap inst $insts {$inst findITerm CLK}]
    set old [[lindex $iterms 0] getNet]
    foreach iterm $iterms {
        if {[$iterm getNet] ne $old} {
            error "eco: the registers $names are not on one leaf"
        }
    }
    set root [clock_root $old]
    set clock [lindex $clocks 0]
    set before [clock_arrival [lindex $iterms 0] $clock slow]

    # Find the group's arrival window from its other registers, and the registers that the tree
    # reaches through its clock gates
    set times {}
    set leaves [dict create]
    foreach other [$block getInsts] {
        set pin [$other findITerm CLK]
        if {$other in $insts || $pin eq "NULL" || [$pin getNet] eq "NULL"
                || ![regexp {^sg13g2_s?df} [[$other getMaster] getName]] || [string match spare_* [$other getName]]} {
            continue
        }
        set leaf [$pin getNet]
        if {[clock_root $leaf] eq $root && ![dict exists $leaves [$leaf getName]]} {
            dict set leaves [$leaf getName] [clock_arrival $pin $clock slow]
        }
        if {[$leaf getName] in $scheduled_leaves} {
            continue
        }
        foreach group_clock $clocks {
            if {![catch {clock_arrival $pin $group_clock slow} arrival]} {
                lappend times $arrival
                break
            }
        }
    }
    set tree_pins {}
    foreach pin [clock_sinks $root] {
        if {[$pin getInst] ni $insts && ![[[$pin getInst] getMaster] isBlock]} {
            lappend tree_pins $pin
        }
    }
    set low [tcl::mathfunc::min {*}$times]
    set high [tcl::mathfunc::max {*}$times]
    set latest [tcl::mathfunc::max {*}[lmap pin $tree_pins {clock_arrival $pin $clock slow}]]
    puts [format "eco: %d registers of %s, %.3f to %.3f ns; %d registers on the tree of %s, the latest at %.3f ns" \
        [llength $times] $clocks $low $high [llength $tree_pins] [$root getName] $latest]

    # Take the nearest leaf of the tree inside the window with room for the registers
    lassign [location [lindex $insts 0]] x y
    set best ""
    set best_distance 1e30
    dict for {leaf_name arrival} $leaves {
        set leaf [$block findNet $leaf_name]
        if {$leaf eq $old || $arrival < $low || $arrival > $high || [llength [$leaf getITerms]] + [llength $insts] > 9} {
            continue
        }
        lassign [location [[driver_of $leaf] getInst]] leaf_x leaf_y
        set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
        if {$distance < $best_distance} {
            set best $leaf
            set best_distance $distance
        }
    }
    if {$best ne ""} {
        mark $old
        foreach iterm $iterms {
            reconnect $iterm $best
        }
        mark $best
        puts [format "eco: %s clock moved from %s (%.3f ns) to %s (%.3f ns), driver %.1f um away" $names [$old getName] \
            $before [$best getName] [clock_arrival [lindex $iterms 0] $clock slow] [expr {$best_distance / double($dbu)}]]
        return
    }

    # Otherwise try the free spare buffers, then a delay cell, on each net of the tree with room
    set tree_nets {}
    set queue [list $root]
    while {[llength $queue]} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        lappend tree_nets $net
        foreach load [$net getITerms] {
            set cell [$load getInst]
            if {[$load isOutputSignal] || ![regexp {^sg13g2_(buf|inv|dlygate)} [[$cell getMaster] getName]]} {
                continue
            }
            foreach output [$cell getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend queue [$output getNet]
                }
            }
        }
    }
    set choices {}
    foreach net $tree_nets {
        if {$net ne $old && [llength [$net getITerms]] > 8} {
            continue
        }
        set driver [driver_of $net]
        if {$driver eq "NULL"} {
            continue
        }
        lassign [location [$driver getInst]] net_x net_y
        lappend choices [list [expr {abs($net_x - $x) + abs($net_y - $y)}] $net]
    }
    foreach master {sg13g2_buf_8 sg13g2_buf_2 sg13g2_dlygate4sd3_1} {
        foreach choice [lsort -real -index 0 $choices] {
            set source [lindex $choice 1]
            set spare ""
            set spare_distance 1e30
            foreach other [$block getInsts] {
                if {![string match spare_* [$other getName]] || [[$other getMaster] getName] ne $master
                        || ![is_spare_free $other]} {
                    continue
                }
                lassign [location $other] spare_x spare_y
                set distance [expr {abs($spare_x - $x) + abs($spare_y - $y)}]
                if {$distance < $spare_distance} {
                    set spare $other
                    set spare_distance $distance
                }
            }
            if {$spare eq ""} {
                continue
            }
            set input [$spare findITerm A]
            set output [$spare findITerm X]
            set tie [$input getNet]
            set net [odb::dbNet_create $block "[$spare getName]_clock"]
            reconnect $input $source
            $output connect $net
            foreach iterm $iterms {
                reconnect $iterm $net
            }
            set arrivals [lmap iterm $iterms {clock_arrival $iterm $clock slow}]
            set tree_latest [tcl::mathfunc::max {*}[lmap pin $tree_pins {clock_arrival $pin $clock slow}]]
            set early [tcl::mathfunc::min {*}$arrivals]
            set late [tcl::mathfunc::max {*}$arrivals]
            if {$early >= $low && $late <= $high && $tree_latest <= $latest + 0.005} {
                $net setSigType CLOCK
                mark $old
                mark $source
                mark $net
                mark $tie
                lappend used_spares $spare
                puts [format "eco: %s clock moved from %s (%.3f ns) to %s through %s from %s, %.3f to %.3f ns; latest of the tree %.3f ns" \
                    $names [$old getName] $before [$net getName] [$spare getName] [$source getName] $early $late $tree_latest]
                return
            }
            puts [format "eco: through %s from %s the registers would arrive at %.3f to %.3f ns and the tree's latest at %.3f ns" \
                [$spare getName] [$source getName] $early $late $tree_latest]
            foreach iterm $iterms {
                reconnect $iterm $old
            }
            $output disconnect
            odb::dbNet_destroy $net
            reconnect $input $tie
        }
    }
    error "eco: no leaf with room and no spare gives $names an arrival between $low and $high ns"
}

# Drive the loads of each used spare gate with more than two loads through the nearest free spare
# buffer, a strong one past four loads, since the spare gates are of the weakest drive
proc eco::buffer_spares {} {
    variable block
    variable used_spares
    variable repairable
    set dbu [$block getDbUnitsPerMicron]
    set buffered 0
    foreach gate $used_spares {
        if {[is_buffer $gate]} {
            continue
        }
        set output ""
        foreach iterm [$gate getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                set output $iterm
            }
        }
        if {$output eq ""} {
            continue
        }
        set net [$output getNet]
        set loads [lsearch -all -inline -not -exact [$net getITerms] $output]
        if {[llength $loads] <= 2} {
            continue
        }
        set master [expr {[llength $loads] > 4 ? "sg13g2_buf_8" : "sg13g2_buf_2"}]

        # Take the free spare buffer nearest to the middle of the loads
        set xs {}
        set ys {}
        foreach load $loads {
            lassign [location [$load getInst]] x y
            lappend xs $x
            lappend ys $y
        }
        set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
        set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
        set buffer ""
        set buffer_distance 1e30
        foreach other [$block getInsts] {
            if {![string match spare_* [$other getName]] || [[$other getMaster] getName] ne $master || ![is_spare_free $other]} {
                continue
            }
            lassign [location $other] other_x other_y
            set distance [expr {abs($other_x - $x) + abs($other_y - $y)}]
            if {$distance < $buffer_distance} {
                set buffer $other
                set buffer_distance $distance
            }
        }
        if {$buffer eq ""} {
            error "eco: no free spare $master left to drive [$net getName]"
        }

        # Move the loads to the buffer's output, and tie nothing that it no longer needs
        set tie [[$buffer findITerm A] getNet]
        mark $tie
        reconnect [$buffer findITerm A] $net
        set driven [odb::dbNet_create $block "[$buffer getName]_net"]
        [$buffer findITerm X] connect $driven
        foreach load $loads {
            reconnect $load $driven
        }
        mark $net
        mark $driven
        dict set repairable [$driven getName] 1
        lappend used_spares $buffer
        incr buffered
        puts [format "eco: %s drives the %d loads of %s from %s, %.1f um from their middle" [$buffer getName] \
            [llength $loads] [$net getName] [$gate getName] [expr {$buffer_distance / double($dbu)}]]
    }
    puts "eco: $buffered spare buffers put after spare gates"
}

# Read the spares' loads of a net over the library's fanout limit of eight through a spare buffer
# of their own, so that the net keeps its loads and one more
proc eco::tap_full_nets {} {
    variable block
    variable used_spares
    variable touched
    variable repairable
    set tapped 0
    foreach name [lsort [dict keys $touched]] {
        set net [$block findNet $name]
        if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] in {POWER GROUND CLOCK}} {
            continue
        }
        set loads {}
        set spare_loads {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                continue
            }
            lappend loads $iterm
            if {[$iterm getInst] in $used_spares} {
                lappend spare_loads $iterm
            }
        }
        if {[llength $loads] <= 8 || [regexp {_tie} $name]} {
            continue
        }
        if {[llength $loads] - [llength $spare_loads] + 1 > 8} {
            error "eco: [$net getName] has [llength $loads] loads, too many even with the spares' loads behind a buffer"
        }
        set xs {}
        set ys {}
        foreach load $spare_loads {
            lassign [location [$load getInst]] x y
            lappend xs $x
            lappend ys $y
        }
        set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
        set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
        set buffer ""
        set buffer_distance 1e30
        foreach other [$block getInsts] {
            if {![string match spare_* [$other getName]] || ![regexp {^sg13g2_buf_} [[$other getMaster] getName]]
                    || ![is_spare_free $other]} {
                continue
            }
            lassign [location $other] other_x other_y
            set distance [expr {abs($other_x - $x) + abs($other_y - $y)}]
            if {$distance < $buffer_distance} {
                set buffer $other
                set buffer_distance $distance
            }
        }
        if {$buffer eq ""} {
            error "eco: no free spare buffer left to read [$net getName]"
        }
        mark [[$buffer findITerm A] getNet]
        reconnect [$buffer findITerm A] $net
        set driven [odb::dbNet_create $block "[$buffer getName]_net"]
        [$buffer findITerm X] connect $driven
        foreach load $spare_loads {
            reconnect $load $driven
        }
        mark $driven
        dict set repairable [$driven getName] 1
        lappend used_spares $buffer
        incr tapped
        puts [format "eco: %s reads %s for %d spare loads, which had %d loads" [$buffer getName] [$net getName] \
            [llength $spare_loads] [llength $loads]]
    }
    puts "eco: $tapped nets over the fanout limit read through spare buffers"
}

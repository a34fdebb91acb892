# Zone trigger functional ECO 4
source flow/common.tcl
source flow/zone_trigger/setup.tcl
source flow/zone_trigger/corners.tcl
source flow/eco_edit.tcl
set eco::prefix eco4
set stage $::env(ECO_STAGE)

# Legalize the new cells with every start cell locked. A new cell inside a lane's register strip joins
# the strip's region, and the others stay out of the strips, since the nearest strip can lie far from
# a cell outside them, such as the zone_event port's buffer (design review E21).
proc legalize_outside_strips {} {
    set block [ord::get_db_block]
    foreach inst [$block getInsts] {
        if {[dict exists $eco::start_status [$inst getName]]} {
            $inst setPlacementStatus LOCKED
        }
    }
    set joined {}
    foreach inst $eco::new_insts {
        lassign [eco::location $inst] x y
        foreach region [$block getRegions] {
            foreach box [$region getBoundaries] {
                if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} {
                    $region addInst $inst
                    lappend joined [list $region $inst]
                }
            }
        }
    }
    puts "eco: [llength $joined] new cells legalized in the lanes' register strips"
    detailed_placement
    eco::leave_regions $joined
    check_placement -verbose
    eco::mark_new_cells
    global_connect
}

proc restitch {inst margin} {
    set scan_in [$inst findITerm SCD]
    set before_net [$scan_in getNet]
    set out_net [eco::pin_net $inst Q]
    set next ""
    foreach load [$out_net getITerms] {
        if {[[$load getMTerm] getName] eq "SCD"} {
            set next $load
        }
    }
    if {$before_net eq "NULL" || $next eq ""} {
        error "eco: [$inst getName] is on no chain"
    }

    # Take the register out of its chain
    $next disconnect
    $next connect $before_net
    $scan_in disconnect
    eco::mark $before_net
    eco::mark $out_net

    # Find the nearest chain flop of the same clock tree with the slack
    lassign [eco::location $inst] x y
    set root [eco::clock_root [eco::pin_net $inst CLK]]
    set candidates {}
    foreach other [[ord::get_db_block] getInsts] {
        if {$other ne $inst && [string match sg13g2_sdfrbp* [[$other getMaster] getName]]} {
            lassign [eco::location $other] ox oy
            lappend candidates [list [expr {abs($ox - $x) + abs($oy - $y)}] $other]
        }
    }
    foreach candidate [lsort -real -index 0 $candidates] {
        lassign $candidate distance other
        set clock [$other findITerm CLK]
        if {[$clock getNet] eq "NULL" || [eco::clock_root [$clock getNet]] ne $root} {
            continue
        }
        set scan_loads {}
        foreach load [[eco::pin_net $other Q] getITerms] {
            if {[[$load getMTerm] getName] eq "SCD"} {
                lappend scan_loads $load
            }
        }
        if {[llength $scan_loads] != 1} {
            continue
        }
        set slack [get_property [get_pins "[string map {\\ {}} [$other getName]]/Q"] slack_max]
        if {![string is double -strict $slack] || $slack < $margin} {
            continue
        }
        set next [lindex $scan_loads 0]
        $next disconnect
        $next connect $out_net
        $scan_in connect [eco::pin_net $other Q]
        eco::mark [eco::pin_net $other Q]
        puts [format "eco: %s stitched again after %s, %.1f um away, %.3f ns of setup slack" [$inst getName] \
            [$other getName] [expr {$distance / double([[ord::get_db_block] getDbUnitsPerMicron])}] $slack]
        return
    }
    error "eco: no chain flop with $margin ns of slack on the clock tree of [$inst getName]"
}

if {$stage eq "edit"} {
    eco::open_start $::env(ECO_START)
    set_dont_use $dont_use
    set_routing_layers -signal $signal_layers
    estimate_parasitics -placement
    top_report_timing start

    # Remove the fill
    eco::unfill
    flow_save unfill

    # Apply the edits with every start cell noted
    eco::note_start
    global_route -start_incremental
    source $::env(ECO_EDITS)
    eco::create_cells $eco_new_registers $eco_cells
    eco::move_data_pins $eco_data_pins
    eco::move_reset_pins $eco_reset_pins
    eco::remove_dead spare_*
    flow_save cones

    # Place the new cells, and join the new registers to clocks, resets and chains where the
    # legalizer put them, since the rows beside the record queue have no room left and a chain or
    # leaf taken before would carry a long wire. Keep them off the early branches of the scheduled
    # reset release, whose offset is meant for their own flops.
    eco::place_new_cells

    # Put zone_event's port buffer halfway along the 860 um from its register to the port, which the
    # register then drives over half that wire
    set buffer [eco::find_inst ${eco::prefix}_port_buffer_zone_event]
    lassign [eco::location [[eco::driver_of [eco::pin_net $buffer A]] getInst]] from_x from_y
    lassign [[lindex [[eco::pin_net $buffer X] getBTerms] 0] getFirstPinLocation] found to_x to_y
    $buffer setLocation [expr {($from_x + $to_x) / 2}] [expr {($from_y + $to_y) / 2}]
    eco::clear_macros $macro_halo
    legalize_outside_strips
    foreach name {u_rst_smp.stage2_q$_DFF_PN0_ u_rst_fifo_wr.stage2_q$_DFF_PN0_} {
        lappend eco::scheduled_leaves [[eco::pin_net [eco::find_inst $name] CLK] getName]
    }
    set legal {}
    foreach entry $eco_new_registers {
        set inst [eco::find_inst [lindex $entry 0]]
        lappend legal $inst [$inst getLocation]
    }
    eco::join_registers $eco_new_registers
    foreach {inst location} $legal {
        $inst setLocation {*}$location
    }

    # Clock both stages of the write side's synchronizer from one leaf, the second stage's, which lies
    # beside them. The first stage took a leaf 110 um away, whose weak buffer then slowed the record
    # queue's read pointer.
    set stages u_trigger_back.u_record_queue.u_fifo_write_side_sync
    set leaf [eco::pin_net [eco::find_inst $stages.stage2_q\$_DFF_P_] CLK]
    set first [[eco::find_inst $stages.stage1_q\$_SDFF_PP1_] findITerm CLK]
    set old_leaf [$first getNet]
    eco::mark $old_leaf
    foreach net [list $old_leaf $leaf] {
        dict set kept $net [$net isDoNotTouch]
        $net setDoNotTouch 0
    }
    $first disconnect
    $first connect $leaf
    foreach net [list $old_leaf $leaf] {
        $net setDoNotTouch [dict get $kept $net]
    }
    eco::mark $leaf

    # Stitch each new register after the nearest flop of its clock tree whose output has setup slack
    # to spare, since the scan wire from the nearest flop on its leaf can load a critical output
    foreach entry $eco_new_registers {
        restitch [eco::find_inst [lindex $entry 0]] 1.0
    }
    flow_save place

    # Repair the touched nets
    eco::repair
    flow_save repair

    # Route the touched nets again globally
    eco::reroute
    estimate_parasitics -global_routing
    top_report_timing eco_groute
    flow_report_area eco_groute
    flow_save groute 1
}

if {$stage eq "route"} {
    top_open groute
    set_dont_use $dont_use
    set_routing_layers -signal $signal_layers
    eco::route
    flow_save route 1
}

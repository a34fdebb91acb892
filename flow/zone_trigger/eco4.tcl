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

# Give write_full's D the stop in the gate that ends its compare. The patched netlist ORs the stop
# after the compare's last AND, in a gate of its own, which takes one more stage on the record
# queue's path into write_full, and the rows beside that AND have no free site for it. Here the AND
# of three gives way to an AND-OR of the same width on its own site, whose AND takes the late input
# and the AND of the two early ones, and whose OR takes the stop. The new gate and its output net are
# kept from the repairs, which would otherwise size it up and move it off the site.
proc merge_full_gate {} {
    set block [ord::get_db_block]
    set full [eco::find_inst {u_trigger_back.u_record_fifo.write_full$_DFF_PP0_}]
    set d_net [eco::pin_net $full D]
    set gate [[eco::driver_of $d_net] getInst]
    if {[[$gate getMaster] getName] ne "sg13g2_nand2b_1" || [lsearch -exact $::eco::new_insts $gate] < 0} {
        error "eco: write_full's D is not driven by a new nand2b_1 ([$gate getName])"
    }
    set and_net [eco::pin_net $gate A_N]
    set run_net [eco::pin_net $gate B]
    set and3 [[eco::driver_of $and_net] getInst]
    if {![string match sg13g2_and3_* [[$and3 getMaster] getName]] || [llength [$and_net getITerms]] != 2
            || [llength [$and_net getBTerms]]} {
        error "eco: the compare's last gate [$and3 getName] is no AND of three that drives the stop's gate alone"
    }

    # Order the AND's inputs by their arrival on the placed start, latest first
    estimate_parasitics -placement
    set inputs {}
    foreach pin {A B C} {
        set arrival [get_property [get_pins "[$and3 getName]/$pin"] arrival_max]
        lappend inputs [list $arrival [eco::pin_net $and3 $pin]]
    }
    set inputs [lsort -real -decreasing -index 0 $inputs]
    lassign [lmap entry $inputs {lindex $entry 1}] late early1 early2
    puts [format "eco: %s inputs arrive at %s ns, the latest on %s" [$and3 getName] \
        [join [lmap entry $inputs {format %.3f [lindex $entry 0]}] ", "] [$late getName]]

    set site [$and3 getLocation]
    set orient [$and3 getOrient]
    foreach net [list $late $early1 $early2 $run_net $d_net] {
        eco::mark $net
    }
    set index [lsearch -exact $::eco::new_insts $gate]
    set ::eco::new_insts [lreplace $::eco::new_insts $index $index]
    puts "eco: removed [$gate getName] ([[$gate getMaster] getName]) and [$and3 getName] ([[$and3 getMaster] getName])"
    odb::dbInst_destroy $gate
    odb::dbInst_destroy $and3
    dict unset ::eco::touched [$and_net getName]
    odb::dbNet_destroy $and_net

    set prefix $::eco::prefix
    set db [ord::get_db]
    set or_gate [odb::dbInst_create $block [$db findMaster sg13g2_a21o_1] ${prefix}_full_or]
    set and_gate [odb::dbInst_create $block [$db findMaster sg13g2_and2_1] ${prefix}_full_and]
    set stop_gate [odb::dbInst_create $block [$db findMaster sg13g2_inv_1] ${prefix}_full_stop]
    set early_net [odb::dbNet_create $block ${prefix}_full_early]
    set stop_net [odb::dbNet_create $block ${prefix}_full_stopped]
    [$and_gate findITerm A] connect $early1
    [$and_gate findITerm B] connect $early2
    [$and_gate findITerm X] connect $early_net
    [$stop_gate findITerm A] connect $run_net
    [$stop_gate findITerm Y] connect $stop_net
    [$or_gate findITerm A1] connect $late
    [$or_gate findITerm A2] connect $early_net
    [$or_gate findITerm B1] connect $stop_net
    [$or_gate findITerm X] connect $d_net
    foreach net [list $early_net $stop_net] {
        eco::mark $net
        dict set ::eco::repairable [$net getName] 1
    }
    lappend ::eco::new_insts $or_gate $and_gate $stop_gate
    $or_gate setOrient $orient
    $or_gate setLocation {*}$site
    $or_gate setPlacementStatus PLACED
    $or_gate setDoNotTouch 1
    $d_net setDoNotTouch 1
    dict unset ::eco::repairable [$d_net getName]
    return [list $or_gate $site]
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
    lassign [merge_full_gate] full_gate full_site
    flow_save cones

    # Place the new cells, and join the new registers to clocks, resets and chains where the
    # legalizer put them, since the rows beside the record queue have no room left and a chain or
    # leaf taken before would carry a long wire. Keep them off the early branches of the scheduled
    # reset release, whose offset is meant for their own flops.
    eco::place_new_cells

    # Put zone_event's port buffer halfway along the 1,740 um from its register to the port, which the
    # register then drives over half that wire. Where the rows there are full, the legalizer moves it
    # to the nearest free site, and the repair buffers the rest of the wire.
    set buffer [eco::find_inst ${eco::prefix}_port_buffer_zone_event]
    lassign [eco::location [[eco::driver_of [eco::pin_net $buffer A]] getInst]] from_x from_y
    lassign [[lindex [[eco::pin_net $buffer X] getBTerms] 0] getFirstPinLocation] found to_x to_y
    $buffer setLocation [expr {($from_x + $to_x) / 2}] [expr {($from_y + $to_y) / 2}]
    eco::clear_macros $macro_halo
    $full_gate setLocation {*}$full_site
    $full_gate setPlacementStatus LOCKED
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
    $full_gate setPlacementStatus PLACED
    flow_save groute 1
}

if {$stage eq "route"} {
    top_open groute
    set_dont_use $dont_use
    set_routing_layers -signal $signal_layers
    eco::route
    flow_save route 1
}

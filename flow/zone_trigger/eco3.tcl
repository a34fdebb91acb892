# Zone trigger ECO 3
source flow/common.tcl
source flow/zone_trigger/setup.tcl
source flow/zone_trigger/corners.tcl
source flow/eco_edit.tcl
set eco::prefix eco3
set stage $::env(ECO_STAGE)

if {$stage eq "spares"} {
    eco::open_start $::env(ECO_START)
    set_dont_use $dont_use
    set_routing_layers -signal $signal_layers
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]

    # Remove the fill
    eco::unfill
    eco::note_start

    # Count the top's own logic cells, leaving out buffers, delays, ties and antenna diodes
    set cell_count 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {![$master isBlock] && [$master getType] eq "CORE"
                && ![regexp {^sg13g2_(buf|dlygate|tie|antenna)} [$master getName]]} {
            incr cell_count
        }
    }

    # Two cluster kinds, alternating, so that each fix finds gates near it. The mix follows the
    # cells of ECOs 1 and 2: many two-input gates, inverting or with one inverted input, some AOI
    # and OAI gates, buffers, a few flops and a hold delay.
    set kinds {
        {sg13g2_nand2_1 sg13g2_nand2b_1 sg13g2_nor2_1 sg13g2_nor2b_1 sg13g2_and2_1 sg13g2_or2_1
         sg13g2_a21oi_1 sg13g2_o21ai_1 sg13g2_inv_2 sg13g2_mux2_1}
        {sg13g2_nor2b_1 sg13g2_nand2_1 sg13g2_and2_1 sg13g2_or2_1 sg13g2_xor2_1 sg13g2_inv_2
         sg13g2_buf_2 sg13g2_buf_8 sg13g2_dlygate4sd3_1 sg13g2_sdfrbpq_1}
    }
    set cluster_size [llength [lindex $kinds 0]]
    set planned [expr {round(0.02 * $cell_count / $cluster_size)}]
    puts "spares: $cell_count standard cells, $planned clusters of $cluster_size planned"

    # Find the rows' area outside the macros and their halos
    set halo [expr {round(($macro_halo + 2.0) * $dbu)}]
    set blocked {}
    foreach macro [flow_macros] {
        set box [$macro getBBox]
        lappend blocked [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
            [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
    }
    proc spare_site_free {x y rows blocked} {
        set on_row 0
        foreach row $rows {
            lassign $row x0 y0 x1 y1
            if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
                set on_row 1
                break
            }
        }
        if {!$on_row} {
            return 0
        }
        foreach box $blocked {
            lassign $box x0 y0 x1 y1
            if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
                return 0
            }
        }
        return 1
    }
    set rows {}
    set row_area 0.0
    foreach row [$block getRows] {
        set box [$row getBBox]
        lappend rows [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        set row_area [expr {$row_area + double([$box dx]) * [$box dy]}]
    }
    set core [$block getCoreArea]

    # Find the dense regions: the middle 80% of the control registers, the setting banks, the reset
    # sequencers and the record queue, where ECOs 1 and 2 landed
    set dense {}
    set dense_area 0.0
    foreach group {u_control_regs.* u_setting_banks.* {u_rst_smp.* u_rst_cfg.*} u_trigger_back.u_record_queue.*} {
        set xs {}
        set ys {}
        foreach inst [$block getInsts] {
            set name [$inst getName]
            if {[lsearch -exact [lmap pattern $group {string match $pattern $name}] 1] >= 0} {
                lassign [eco::location $inst] x y
                lappend xs $x
                lappend ys $y
            }
        }
        set count [llength $xs]
        set xs [lsort -integer $xs]
        set ys [lsort -integer $ys]
        set box [list [lindex $xs [expr {$count / 10}]] [lindex $ys [expr {$count / 10}]] \
            [lindex $xs [expr {$count * 9 / 10}]] [lindex $ys [expr {$count * 9 / 10}]]]
        lappend dense $box
        lassign $box x0 y0 x1 y1
        set dense_area [expr {$dense_area + double($x1 - $x0) * ($y1 - $y0)}]
        puts [format "spares: dense region %-32s %4d cells, %.0f to %.0f um by %.0f to %.0f um" $group $count \
            [expr {$x0 / double($dbu)}] [expr {$x1 / double($dbu)}] [expr {$y0 / double($dbu)}] [expr {$y1 / double($dbu)}]]
    }
    proc spare_in_dense {x y dense {margin 0}} {
        foreach box $dense {
            lassign $box x0 y0 x1 y1
            if {$x >= $x0 && $x <= $x1 && $y >= $y0 - $margin && $y <= $y1 + $margin} {
                return 1
            }
        }
        return 0
    }

    # Lay the grid in three lines across the rows' band, which is far wider than tall, and set the
    # pitch along it so that the plain grid, half the pitch in the dense regions and the cluster at
    # zone_event come to about the planned count. A line within half a line's pitch of a dense
    # region counts as crossing it. Rows under macros are left in the area, so the
    # pitch is found by counting the free grid points.
    set row_bottom [tcl::mathfunc::min {*}[lmap row $rows {lindex $row 1}]]
    set row_top [tcl::mathfunc::max {*}[lmap row $rows {lindex $row 3}]]
    set lines 3
    set line_pitch [expr {($row_top - $row_bottom) / $lines}]
    set target [expr {$planned - 1}]
    set pitch [expr {($row_area + $dense_area) / $line_pitch / $target}]
    set best {}
    for {set round 0} {$round < 40} {incr round} {
        set sites {}
        for {set line 0} {$line < $lines} {incr line} {
            set y [expr {$row_bottom + round(($line + 0.5) * $line_pitch)}]
            for {set step 0} {$step * $pitch / 2.0 < [$core dx]} {incr step} {
                set x [expr {[$core xMin] + round(($step + 1) * $pitch / 2.0)}]
                if {[spare_in_dense $x $y $dense [expr {$line_pitch / 2}]]} {
                    set kind dense
                } elseif {$step % 2 == 0} {
                    set kind grid
                } else {
                    continue
                }
                if {[spare_site_free $x $y $rows $blocked]} {
                    lappend sites [list $x $y $kind]
                }
            }
        }
        set miss [expr {abs([llength $sites] - $target)}]
        if {$best eq "" || $miss < [lindex $best 0]} {
            set best [list $miss $pitch $sites]
        }
        if {$miss == 0} {
            break
        }
        set pitch [expr {$pitch * pow(double([llength $sites]) / $target, 0.5 / (1.0 + $round / 4.0))}]
    }
    lassign $best miss pitch sites
    puts [format "spares: %d lines %.1f um apart, pitch %.1f um, %.1f um in the dense regions, %d grid and %d dense sites" \
        $lines [expr {$line_pitch / double($dbu)}] [expr {$pitch / $dbu}] [expr {$pitch / 2.0 / $dbu}] \
        [llength [lsearch -all -index 2 $sites grid]] [llength [lsearch -all -index 2 $sites dense]]]

    # Put the last cluster at the nearest free point inside the core from the zone_event pin
    set pin_box [[lindex [[$block findBTerm zone_event] getBPins] 0] getBBox]
    set x [$pin_box xMin]
    set y [$pin_box yMin]
    set row_step [expr {round(3.78 * $dbu)}]
    while {![spare_site_free $x $y $rows $blocked]} {
        incr x -$row_step
        if {$x < [$core xMin]} {
            error "spares: no free point west of zone_event"
        }
    }
    lappend sites [list $x $y port]

    # Create each cluster's cells at its site, with three tie cells
    set spare_insts {}
    set library [ord::get_db]
    set index 0
    foreach site [lsort -index 1 -integer [lsort -index 0 -integer $sites]] {
        lassign $site x y kind
        set cells {}
        set number 0
        foreach master [lindex $kinds [expr {$index % 2}]] {
            set name [format "spare_%02d_%d_%s" $index $number [regsub {^sg13g2_} $master ""]]
            lappend cells [odb::dbInst_create $block [$library findMaster $master] $name]
            incr number
        }
        set ties {}
        foreach tie {tielo tielo tiehi} {
            set name [format "spare_%02d_%s_%d" $index $tie [llength $ties]]
            lappend ties [odb::dbInst_create $block [$library findMaster sg13g2_$tie] $name]
        }
        foreach inst [concat $cells $ties] {
            set master [$inst getMaster]
            $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
            $inst setPlacementStatus PLACED
            lappend spare_insts $inst
        }
        puts [format "spares: cluster %02d (%s) at %.1f %.1f um, kind %d" $index $kind \
            [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] [expr {$index % 2}]]

        # Tie the flops' reset high and their clock, data and scan pins low. Gate inputs fill the
        # two low ties and the rest go high, at most eight pins a tie.
        set flop_pins {}
        set gate_pins {}
        set high_pins {}
        foreach inst $cells {
            foreach iterm [$inst getITerms] {
                set mterm [$iterm getMTerm]
                if {[$mterm getIoType] ne "INPUT" || [$mterm getSigType] in {POWER GROUND}} {
                    continue
                }
                if {[$mterm getName] eq "RESET_B"} {
                    lappend high_pins $iterm
                } elseif {[regexp {^sg13g2_s?df} [[$inst getMaster] getName]]} {
                    lappend flop_pins $iterm
                } else {
                    lappend gate_pins $iterm
                }
            }
        }
        set low_pins [concat $flop_pins $gate_pins]
        set high_pins [concat $high_pins [lrange $low_pins 16 end]]
        set low_pins [lrange $low_pins 0 15]
        if {[llength $high_pins] > 8} {
            error "spares: cluster $index has [expr {[llength $low_pins] + [llength $high_pins]}] inputs for three ties"
        }
        foreach tie $ties pins [list [lrange $low_pins 0 7] [lrange $low_pins 8 15] $high_pins] {
            set net [odb::dbNet_create $block "[$tie getName]_net"]
            foreach iterm [$tie getITerms] {
                if {[$iterm isOutputSignal]} {
                    $iterm connect $net
                }
            }
            foreach iterm $pins {
                $iterm connect $net
            }
            eco::mark $net
        }
        incr index
    }
    set eco::new_insts $spare_insts
    puts "spares: [llength $spare_insts] cells in $index clusters"
    flow_save spares_created

    # Legalize the spares with every start cell locked. A spare inside a lane's register strip joins
    # the strip's region for the legalization, and the others stay out of the strips.
    global_route -start_incremental
    eco::clear_macros $macro_halo
    foreach inst [$block getInsts] {
        if {[dict exists $eco::start_status [$inst getName]]} {
            $inst setPlacementStatus LOCKED
        }
    }
    set joined {}
    foreach inst $spare_insts {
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
    puts "spares: [llength $joined] spares legalized in the lanes' register strips"
    detailed_placement
    eco::leave_regions $joined
    check_placement -verbose
    eco::mark_new_cells
    global_connect

    # Route the ties globally
    eco::reroute
    flow_report_area spares
    flow_save groute 1
}

if {$stage eq "spares_route"} {
    top_open groute
    set_dont_use $dont_use
    set_routing_layers -signal $signal_layers
    detailed_route -bottom_routing_layer Metal2 -top_routing_layer TopMetal1 \
        -output_drc $::level_dir/reports/route.drc.rpt -verbose 1
    set violations [finish_route]
    puts "route: $violations violations left"
    set antennas [check_antennas -report_file $::level_dir/reports/route.antenna.rpt]
    puts "route: $antennas antenna violations"
    flow_save route 1
}

if {$stage eq "edit"} {
    eco::open_start $::env(ECO_START)
    set_dont_use $dont_use
    set_routing_layers -signal $signal_layers
    flow_read_scaled_spef [file rootname $::env(ECO_START)].spef {slow fast}
    top_report_timing start
    eco::note_start

    # Map the patch onto the spares and move the changed pins, in metal alone
    global_route -start_incremental
    source $::env(ECO_EDITS)
    if {[llength $eco_new_registers] || [llength $eco_reset_pins]} {
        error "eco: the patch needs new registers or reset pins, which this edit does not make"
    }
    eco::use_spares $eco_cells
    eco::move_data_pins $eco_data_pins

    # Give the clk_cfg stop flop and the port flop beside it on its leaf the group's common edge. The
    # leaf arrived 0.25 ns ahead of every other unscheduled sink of the core group in ECO 2, which took
    # most of the group's skew. The early branches of the scheduled reset release stay out of the
    # window.
    foreach name {u_rst_smp.stage2_q$_DFF_PN0_ u_rst_fifo_wr.stage2_q$_DFF_PN0_} {
        lappend eco::scheduled_leaves [[eco::pin_net [eco::find_inst $name] CLK] getName]
    }
    eco::move_clock_pins {{u_rst_cfg.stop_q$_DFF_P_} {u_rst_cfg.open_q$_DFF_P_}} {clk_cfg clk_smp}

    # Buffer the spare gates that drive clock gates and their copies, and the nets that the spares
    # take over the fanout limit
    eco::buffer_spares
    eco::tap_full_nets
    flow_save moved

    # Route the touched nets again globally
    set eco::new_insts $eco::used_spares
    eco::reroute
    estimate_parasitics -global_routing
    top_report_timing eco_groute
    flow_save groute 1
}

# Route the touched nets in detail. No repair follows, since it would add or resize cells.
if {$stage eq "route"} {
    top_open groute
    set_dont_use $dont_use
    set_routing_layers -signal $signal_layers
    detailed_route -bottom_routing_layer Metal2 -top_routing_layer TopMetal1 \
        -output_drc $::level_dir/reports/route.drc.rpt -verbose 1
    set violations [finish_route]
    puts "route: $violations violations left"
    set antennas [check_antennas -report_file $::level_dir/reports/route.antenna.rpt]
    puts "route: $antennas antenna violations"
    if {$antennas} {
        error "route: antenna violations, which a metal-only edit must mend by its routes"
    }
    flow_save route 1
}

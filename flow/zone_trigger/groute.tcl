# Zone trigger global route
source flow/common.tcl
source flow/zone_trigger/setup.tcl
source flow/zone_trigger/corners.tcl
top_open repair
set_dont_use $dont_use
set_routing_layers -signal $signal_layers
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Put an antenna diode beside each lane input and beside each gate that a lane drives. The lane's
# abstract gives its pins no antenna values, so the checks cannot see the wires on either side. The
# lane clock nets are kept as built, so they are opened for the diode alone.
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
set diodes 0
proc add_diode {net x y {prefix lane_antenna}} {
    set diode [odb::dbInst_create $::block $::diode_master ${prefix}_$::diodes]
    incr ::diodes
    set kept [$net isDoNotTouch]
    $net setDoNotTouch 0
    [$diode findITerm A] connect $net
    $net setDoNotTouch $kept
    $diode setLocation [expr {round($x / $::site_width) * round($::site_width * $::dbu)}] [expr {round($y)}]
    $diode setPlacementStatus PLACED
}
foreach name $lane_names {
    foreach iterm [[$block findInst $name] getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
            continue
        }
        if {[$iterm isInputSignal]} {
            set box [$iterm getBBox]
            add_diode $net [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] - ($macro_halo + $row_height) * $dbu}]
        } elseif {[$iterm isOutputSignal]} {
            foreach load [$net getITerms] {
                set inst [$load getInst]
                if {$load ne $iterm && ![[$inst getMaster] isBlock] && [$load isInputSignal]} {
                    lassign [$inst getLocation] x y
                    add_diode $net [expr {$x / double($dbu)}] $y
                }
            }
        }
    }
}
set lane_diodes $diodes

# Put a diode beside each input pin of the top, since the wire from a pin to its buffer can run far
# on the upper layers
foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] ne "SIGNAL"} {
        continue
    }
    set box [$bterm getBBox]
    add_diode [$bterm getNet] [expr {[$box xMin] / double($dbu)}] [expr {round(($die_margin_y + $macro_halo) * $dbu)}] \
        input_antenna
}
global_connect
detailed_placement
check_placement -verbose
puts "antenna: $lane_diodes diodes beside the lanes' pins and the gates that they drive, [expr {$diodes - $lane_diodes}] beside the top's input pins"

# Route globally
foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_report_file $level_dir/reports/groute.congestion.rpt -verbose
flow_progress "global route"

# Repair antennas on the global routes
repair_antennas sg13g2_antennanp -ratio_margin 10
check_antennas -report_file $level_dir/reports/groute.antenna.rpt
flow_progress "antennas repaired"

estimate_parasitics -global_routing
top_report_timing groute

# Repair setup on the global routes and route the changed nets again. Hold waits for the extracted
# wires, since the clock's estimate here runs up to half a nanosecond apart from them.
global_route -start_incremental
repair_timing -setup -setup_margin 0.05
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
top_report_timing groute_repaired
top_report_arrivals groute
top_report_utilization groute
flow_report_area groute
flow_save groute 1

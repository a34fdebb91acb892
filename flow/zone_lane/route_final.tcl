# Zone lane routing
source flow/common.tcl
source flow/zone_lane/setup.tcl
source flow/zone_lane/corners.tcl
lane_open_corners clock
lane_follow_tree
set_dont_use $dont_use
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Put a diode beside each input pin, so that the gates behind it are protected from the top's long
# wires to the lane whatever the top's checks read of the abstract
set diode [[ord::get_db] findMaster sg13g2_antennanp]
set diodes 0
foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] ne "SIGNAL"} {
        continue
    }
    set box [$bterm getBBox]
    set inst [odb::dbInst_create $block $diode input_diode_$diodes]
    $inst setLocation [$box xMin] [expr {round(8.0 * $dbu)}]
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect [$bterm getNet]
    incr diodes
}
global_connect
detailed_placement
check_placement -verbose
puts "antenna: $diodes diodes at the input pins"

# Route globally with the trial's room kept for the detailed router
set_routing_layers -signal $signal_layers
set_global_routing_layer_adjustment $signal_layers $layer_adjustment
global_route -congestion_report_file $level_dir/reports/route.congestion.rpt
flow_progress "global route"

# Repair what the routes' wires cost, then route the changed nets again
estimate_parasitics -global_routing
lane_report_corners groute
repair_design -cap_margin 25 -slew_margin 20
repair_timing -setup
repair_timing -hold -hold_margin 0.1
detailed_placement
global_route -start_incremental
global_route -end_incremental
estimate_parasitics -global_routing
lane_report_corners groute_repaired
flow_progress "repaired at global route"

# Protect long nets into thin gates, with room below the ratio for the detailed route's detours
repair_antennas sg13g2_antennanp -ratio_margin 30
detailed_placement
check_placement -verbose
global_connect
puts "antenna: [check_antennas] nets over the ratio after global route"
flow_progress "antennas repaired"

detailed_route -output_drc $level_dir/reports/route.drc.rpt -droute_end_iter 64
with_output_to_variable check_log {
    detailed_route -check_only
}
set counts [regexp -all -inline {Number of violations = ([0-9]+)} $check_log]
puts "route: [expr {[llength $counts] ? [lindex $counts end] : "unknown"}] violations left by the router"
flow_progress "detailed route"
flow_save route

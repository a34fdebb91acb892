# Zone lane corners

# Open a stage's database with the slow and the fast corner, each with its macro views
proc lane_open_corners {stage} {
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
    read_db $::level_dir/$stage.odb
    flow_read_constraints
    flow_progress "opened $stage at the slow and fast corners"
}

# Read the constraints again once the tree stands, so that the port budgets count from its mean arrival
proc lane_follow_tree {} {
    set ::clock_tree_built 1
    flow_read_constraints
    set_propagated_clock [all_clocks]
}

# Mean arrival of the rising clock at a list of pins at one corner, midway between early and late
proc lane_mean_arrival {pins corner} {
    set sum 0.0
    foreach pin $pins {
        with_output_to_variable arrival {report_arrival -scene $corner -digits 6 [get_full_name $pin]}
        if {![regexp {\^\) r (-?[0-9.]+):(-?[0-9.]+)} $arrival -> early late]} {
            error "no rising clock arrival at [get_full_name $pin]"
        }
        set sum [expr {$sum + ($early + $late) / 2}]
    }
    return [expr {$sum / [llength $pins]}]
}

# Clock pins of the lane's registers, clock gates and macros left out
proc lane_register_clock_pins {} {
    set macros [lmap inst [flow_macros] { $inst getName }]
    set pins {}
    foreach pin [all_registers -clock_pins -edge_triggered] {
        set cell [get_cells -of_objects $pin]
        if {[get_full_name $cell] in $macros || [string match *lgcp* [get_property $cell ref_name]]} {
            continue
        }
        lappend pins $pin
    }
    return $pins
}

# Print the macro offset table at one corner, and return the offset
proc lane_report_offset {corner macro_pins plan} {
    set registers [lane_mean_arrival [lane_register_clock_pins] $corner]
    set macros [lane_mean_arrival $macro_pins $corner]
    set offset [expr {$macros - $registers}]
    puts [format "offset %-22s %-6s %12s %10s %8s" group corner "mean arrival" offset plan]
    puts [format "offset %-22s %-6s %9.3f ns %10s %8s" "lane registers" $corner $registers - -]
    puts [format "offset %-22s %-6s %9.3f ns %7.3f ns %5.2f ns" "A_CLK of the macros" $corner $macros $offset $plan]
    return $offset
}

# Print the insertion delay and skew of the register tree at one corner
proc lane_report_tree {corner} {
    set late 0.0
    set early 1e9
    set pins [lane_register_clock_pins]
    foreach pin $pins {
        with_output_to_variable arrival {report_arrival -scene $corner -digits 6 [get_full_name $pin]}
        regexp {\^\) r (-?[0-9.]+):(-?[0-9.]+)} $arrival -> low high
        set early [expr {min($early, $low)}]
        set late [expr {max($late, $high)}]
    }
    puts [format "tree %s: %d registers, insertion delay %.3f ns mean, %.3f to %.3f ns, skew %.3f ns" $corner \
        [llength $pins] [lane_mean_arrival $pins $corner] $early $late [expr {$late - $early}]]
}

# Print worst setup and hold slack at each corner as one line
proc lane_report_corners {tag} {
    foreach corner {slow fast} {
        puts [format "timing %s %s: setup wns %.3f ns, tns %.3f ns, hold wns %.3f ns, tns %.3f ns" $tag $corner \
            [sta::worst_slack -scene $corner -max] [sta::total_negative_slack -scene $corner -max] \
            [sta::worst_slack -scene $corner -min] [sta::total_negative_slack -scene $corner -min]]
    }
}

# Print the area of the cells that hold repair added or turned into delay cells, against all standard cells
proc lane_report_hold_cells {tag} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set area 0.0
    set count 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[string match hold* [$inst getName]] || [string match sg13g2_dlygate* [$master getName]]} {
            set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
            incr count
        }
    }
    set cells [lindex [flow_areas] 0]
    puts [format "hold cells %s: %d, %.0f um2 of %.0f um2 of standard cells, %.1f%%" $tag $count $area $cells \
        [expr {100.0 * $area / $cells}]]
}

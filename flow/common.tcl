# Shared procedures of the stage scripts
set flow_dir [file dirname [file normalize [info script]]]
set level_dir $::env(LEVEL_DIR)
set flow_started [clock milliseconds]

proc flow_progress {text} {
    set seconds [expr {([clock milliseconds] - $::flow_started) / 1000.0}]
    puts [format "\[%7.1f s\] %s" $seconds $text]
}

# Read the technology, cells and macros, and the slow corner
proc flow_read_views {} {
    read_lef $::env(TECH_LEF)
    read_lef $::env(CELL_LEF)
    foreach lef $::env(MACRO_LEFS) {
        read_lef $lef
    }
    read_liberty $::env(CELL_LIB)
    foreach lib $::env(MACRO_LIBS) {
        read_liberty $lib
    }
}

# Read the constraints of one mode, with the kit's wire values
proc flow_read_constraints {{mode func}} {
    set ::env(SIGNOFF_MODE) $mode
    read_sdc $::env(SDC_FILE)
    source $::env(PLATFORM_DIR)/setRC.tcl
    if {[info exists ::max_slew]} {
        set_max_transition $::max_slew [current_design]
    }
}

# Read an extraction at each corner with its capacitance scaled as sign-off scales it (1.12 at the
# slow corner, 0.88 at the fast one, resistance as extracted), from copies beside the file
proc flow_read_scaled_spef {spef corners} {
    set file [open $spef]
    set text [read $file]
    close $file
    foreach corner $corners {
        set scale [dict get {slow 1.12 typ 1.0 fast 0.88} $corner]
        if {[regsub -line {^\*C_UNIT 1 PF$} $text "*C_UNIT $scale PF" scaled] != 1} {
            error "extraction: no capacitance unit of 1 PF in $spef"
        }
        set copy [file rootname $spef]_$corner.spef
        set file [open $copy w]
        puts -nonewline $file $scaled
        close $file
        if {[llength $corners] > 1} {
            read_spef -corner $corner $copy
        } else {
            read_spef $copy
        }
    }
}

# Open the database of an earlier stage
proc flow_open {stage} {
    flow_read_views
    read_db $::level_dir/$stage.odb
    flow_read_constraints
    flow_progress "opened $stage"
}

# Save a stage's database, and its DEF where other tools read it
proc flow_save {stage {def 0}} {
    write_db $::level_dir/$stage.odb
    if {$def} {
        write_def $::level_dir/$stage.def
    }
    flow_progress "saved $stage"
}

proc flow_macros {} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock]} {
            lappend found $inst
        }
    }
    return $found
}

# Sum the standard-cell and macro area in um2
proc flow_areas {} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set cells 0.0
    set macros 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
        if {[$master isBlock]} {
            set macros [expr {$macros + $area}]
        } elseif {[$master getType] ni {CORE_SPACER CORE_ANTENNACELL CORE_WELLTAP}} {
            set cells [expr {$cells + $area}]
        }
    }
    return [list $cells $macros]
}

# Print cell area and utilization as one line
proc flow_report_area {tag} {
    lassign [flow_areas] cells macros
    set core [[ord::get_db_core] area]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set core [expr {double($core) / $dbu / $dbu}]
    puts [format "area %s: cells %.0f um2, macros %.0f um2, core %.0f um2, utilization %.1f%%" \
        $tag $cells $macros $core [expr {100.0 * ($cells + $macros) / $core}]]
}

# Print setup and hold slack as one line, and write the worst paths
proc flow_report_timing {tag} {
    set wns [sta::worst_slack -max]
    set tns [sta::total_negative_slack -max]
    set hold [sta::worst_slack -min]
    puts [format "timing %s: wns %.3f ns, tns %.3f ns (worst setup slack %.3f ns), hold wns %.3f ns" $tag \
        [expr {min(0.0, $wns)}] $tns $wns [expr {min(0.0, $hold)}]]
    report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} \
        > $::level_dir/reports/$tag.setup.rpt
    report_checks -path_delay min -group_path_count 5 > $::level_dir/reports/$tag.hold.rpt
}

file mkdir $level_dir/reports

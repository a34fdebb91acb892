# Clock figures of one level, mode and corner for the skew schedule table
set table_level $::env(TABLE_LEVEL)
set table_path $::env(TABLE_FILE)
set check_name skew_table
set propagate 1

# Read the top with its four lane copies as the flat checks do, or the lane alone
if {$table_level eq "zone_trigger"} {
    source [file dirname [info script]]/flat_design.tcl
} else {
    set corner $::env(CORNER)
    set mode $::env(SIGNOFF_MODE)
    set started [clock milliseconds]
    proc flat_progress {text} {
        puts [format "\[%6.1f s\] %s" [expr {([clock milliseconds] - $::started) / 1000.0}] $text]
    }
    set path $::env(LANE_EXPORT)/export.info
    if {![file exists $path]} {
        puts "skew_table: FAIL no export of lane ($path)"
        exit 1
    }
    set file [open $path]
    set lane_export [read $file]
    close $file
    set routed [dict get $lane_export routed]
    set tree [dict get $lane_export tree]

    foreach lib $::env(CORNER_LIBS) {
        read_liberty $lib
    }
    read_verilog $::env(LANE_EXPORT)/netlist.v
    link_design zone_lane
    read_spef $::env(LANE_EXPORT)/parasitics.spef
    set ::clock_tree_built 1
    read_sdc $::env(LANE_SDC)
    set_propagated_clock [all_clocks]
    flat_progress "$mode mode at the $corner corner: lane at [dict get $lane_export stage]\
 ([dict get $lane_export parasitics])"

    # Take the sinks as the flat checks do, with the lane's macros as its scheduled group
    set register_clocks [get_pins -hierarchical * -filter is_register_clock]
    proc clock_sinks {clock} {
        set sinks {}
        foreach pin $::register_clocks {
            if {$clock ni [lmap found [get_property $pin clocks] { get_name $found }]} {
                continue
            }
            set late [get_property $pin arrival_max_rise]
            set early [get_property $pin arrival_min_rise]
            if {$late ne "" && $early ne "" && $late < 1e10} {
                lappend sinks [list [get_full_name $pin] $late [expr {($early + $late) / 2}]]
            }
        }
        return $sinks
    }
    proc scheduled {name} {
        expr {[regexp {/A_CLK$} $name]}
    }
}

# Stop on a level that is not routed, since the table reports the routed layout
if {!$routed || !$tree} {
    puts "skew_table: FAIL $table_level is not routed with its clock tree (routed $routed, tree $tree)"
    exit 1
}

proc mean {sinks} {
    expr {[tcl::mathop::+ {*}[lmap sink $sinks { lindex $sink 2 }]] / double([llength $sinks])}
}

set table [open $table_path w]

# Measure the scheduled offset of each copy against the unscheduled clk_smp sinks of the level
if {$mode eq "func"} {
    set groups {}
    set unscheduled {}
    foreach sink [clock_sinks clk_smp] {
        set name [lindex $sink 0]
        set copy [expr {$table_level eq "zone_trigger" ? [lindex [split $name /] 0] : "zone_lane"}]
        if {[scheduled $name]} {
            dict lappend groups $copy $sink
        } else {
            lappend unscheduled $sink
        }
    }
    set expected [expr {$table_level eq "zone_trigger" ? [llength $lane_names] : 1}]
    if {![llength $unscheduled] || [dict size $groups] != $expected} {
        puts "skew_table: FAIL found [dict size $groups] scheduled groups and [llength $unscheduled] other clk_smp sinks"
        exit 1
    }
    set reference [mean $unscheduled]
    foreach copy [lsort [dict keys $groups]] {
        set sinks [dict get $groups $copy]
        set offset [expr {[mean $sinks] - $reference}]
        puts $table [join [list offset $table_level $copy $mode $corner [format %.4f $offset] [llength $sinks] \
            [llength $unscheduled]] \t]
        puts [format "skew_table: %s %s %s %s: A_CLK offset %.3f ns, %d macros against %d sinks at %.3f ns" \
            $table_level $copy $mode $corner $offset [llength $sinks] [llength $unscheduled] $reference]
    }
}

# Measure the unscheduled skew and the insertion delay of each clock group of the mode
if {$mode eq "shift"} {
    set clock_groups {test clk_scan}
} else {
    set clock_groups {core {clk_smp clk_cfg} display clk_disp}
}
set measured 0
foreach {group clocks} $clock_groups {
    set present {}
    set sinks {}
    foreach clock $clocks {
        if {[llength [get_clocks -quiet $clock]]} {
            lappend present $clock
            lappend sinks {*}[clock_sinks $clock]
        }
    }
    if {![llength $present]} {
        continue
    }
    set unscheduled {}
    foreach sink $sinks {
        if {![scheduled [lindex $sink 0]]} {
            lappend unscheduled $sink
        }
    }
    if {![llength $unscheduled]} {
        puts "skew_table: FAIL $table_level $mode $corner $group: no sinks found"
        exit 1
    }
    set by_mean [lsort -real -index 2 $unscheduled]
    set skew [expr {[lindex $by_mean end 2] - [lindex $by_mean 0 2]}]
    set latest [lindex [lsort -real -decreasing -index 1 $sinks] 0]
    puts $table [join [list group $table_level $group $mode $corner [join $present +] [llength $sinks] \
        [llength $unscheduled] [format %.4f $skew] [format %.4f [lindex $latest 1]] [lindex $by_mean 0 0] \
        [lindex $by_mean end 0] [lindex $latest 0]] \t]
    puts [format "skew_table: %s %s %s %s: %d sinks, unscheduled skew %.3f ns, insertion %.3f ns at %s" \
        $table_level $group $mode $corner [llength $sinks] $skew [lindex $latest 1] [lindex $latest 0]]
    incr measured
}
close $table
if {!$measured} {
    puts "skew_table: FAIL $table_level has no clock of the $mode mode"
    exit 1
}
puts "skew_table: wrote [file tail $table_path]"

# Clock figures of one level, mode, corner and grade for the skew schedule table
set design_level $::env(TABLE_LEVEL)
set table_path $::env(TABLE_FILE)
set check_name skew_table
set propagate 1
source [file dirname [info script]]/flat_design.tcl

# Stop on a level that is not routed, since the table reports the routed layout
if {!$routed || !$tree} {
    puts "skew_table: FAIL $design_level is not routed with its clock tree (routed $routed, tree $tree)"
    exit 1
}

set table [open $table_path w]
set scene [list $design_level $mode $corner $grade_period]

# Record the scheduled groups
dict for {group spec} $schedule {
    lassign [dict get $spec limit] check side limit_corner
    puts $table [join [list schedule $group [dict get $spec title] [dict get $spec level] [dict get $spec count] \
        [dict get $spec plan] $check $side $limit_corner [dict get $spec other_side] \
        [regsub -all {\s+} [dict get $spec reason] " "]] \t]
}

# Return a pin's slack, or an empty string where no path is timed
proc pin_slack {pin property} {
    set value [get_property $pin $property]
    if {![string is double -strict $value] || abs($value) > 1e10} {
        return ""
    }
    return $value
}

# Return the worst setup and hold slack of the paths that a group's clock pins capture, and of those
# that they launch, each "-" where there is none. The timing arcs from each clock pin tell its checked
# pins from its outputs.
proc group_slacks {clock_pins} {
    set worst {setup_into "" hold_into "" setup_from "" hold_from ""}
    foreach name $clock_pins {
        set pin [get_pins $name]
        foreach edge [get_timing_edges -of_objects [get_cells -of_objects $pin]] {
            if {[get_full_name [$edge from_pin]] ne $name} {
                continue
            }
            set role [$edge role]
            if {$role in {setup hold recovery removal}} {
                set side into
            } elseif {$role eq "Reg Clk to Q"} {
                set side from
            } else {
                continue
            }
            foreach {check property} {setup slack_max hold slack_min} {
                set slack [pin_slack [$edge to_pin] $property]
                set key ${check}_$side
                if {$slack ne "" && ([dict get $worst $key] eq "" || $slack < [dict get $worst $key])} {
                    dict set worst $key $slack
                }
            }
        }
    }
    set slacks {}
    foreach key {setup_into setup_from hold_into hold_from} {
        if {[dict get $worst $key] eq ""} {
            lappend slacks -
        } else {
            lappend slacks [format %.4f [dict get $worst $key]]
        }
    }
    return $slacks
}

# Measure each scheduled group's offset against the unscheduled clk_smp sinks of the level, and at the
# top the slack of the paths around it
if {$mode eq "func"} {
    lassign [schedule_sinks] groups unscheduled own faults
    if {[llength $faults]} {
        foreach fault $faults {
            puts "skew_table: FAIL $fault"
        }
        exit 1
    }
    set reference [mean_arrival $unscheduled]
    dict for {key sinks} $groups {
        lassign $key group copy
        set offset [expr {[mean_arrival $sinks] - $reference}]
        puts $table [join [list offset {*}$scene $group $copy [format %.4f $offset] [llength $sinks] \
            [llength $unscheduled]] \t]
        puts [format "skew_table: %s %s %s at %s ns: %s in %s, offset %.3f ns, %d pins against %d sinks at %.3f ns" \
            {*}$scene [dict get $schedule $group title] $copy $offset [llength $sinks] [llength $unscheduled] $reference]
        if {$design_level eq "zone_trigger"} {
            set slacks [group_slacks [lmap sink $sinks { lindex $sink 0 }]]
            puts $table [join [list timing {*}$scene $group $copy {*}$slacks] \t]
            puts [format "skew_table: %s %s %s at %s ns: %s in %s, worst slack into and from it\
 %s and %s ns setup, %s and %s ns hold" {*}$scene [dict get $schedule $group title] $copy {*}$slacks]
        }
    }
}

# Measure the unscheduled skew and the insertion delay of each clock group of the mode
if {$mode eq "shift"} {
    set clock_groups {test clk_scan}
} else {
    set clock_groups {core {clk_smp clk_cfg} display clk_disp}
}
set measured 0
foreach {clock_group clocks} $clock_groups {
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
        if {[scheduled_group [lindex $sink 0]] eq ""} {
            lappend unscheduled $sink
        }
    }
    if {![llength $unscheduled]} {
        puts "skew_table: FAIL $design_level $mode $corner $clock_group: no sinks found"
        exit 1
    }
    set by_mean [lsort -real -index 2 $unscheduled]
    set skew [expr {[lindex $by_mean end 2] - [lindex $by_mean 0 2]}]
    set latest [lindex [lsort -real -decreasing -index 1 $sinks] 0]
    puts $table [join [list group {*}$scene $clock_group [join $present +] [llength $sinks] [llength $unscheduled] \
        [format %.4f $skew] [format %.4f [lindex $latest 1]] [lindex $by_mean 0 0] [lindex $by_mean end 0] \
        [lindex $latest 0]] \t]
    puts [format "skew_table: %s %s %s at %s ns: %s, %d sinks, unscheduled skew %.3f ns, insertion %.3f ns at %s" \
        {*}$scene $clock_group [llength $sinks] $skew [lindex $latest 1] [lindex $latest 0]]
    incr measured
}
close $table
if {!$measured} {
    puts "skew_table: FAIL $design_level has no clock of the $mode mode"
    exit 1
}
puts "skew_table: wrote [file tail $table_path]"

# Unscheduled skew within each clock group
set check_name clock_skew
set propagate 1
source [file dirname [info script]]/flat_design.tcl
set limit 0.6

# Group the clocks as the plan does
if {$mode eq "shift"} {
    set clock_groups {test clk_scan}
} else {
    set clock_groups {core {clk_smp clk_cfg} display clk_disp}
}

# Take the mean of each sink's early and late arrival, so that the derates do not count as skew, and
# return the earliest and the latest sink
proc spread {sinks} {
    set sorted [lsort -real -index 2 $sinks]
    list [lindex $sorted 0 2] [lindex $sorted end 2] [lindex $sorted 0 0] [lindex $sorted end 0]
}

set failures {}
foreach {clock_group clocks} $clock_groups {
    set unscheduled {}
    set scheduled {}
    foreach clock $clocks {
        foreach sink [clock_sinks $clock] {
            set group [scheduled_group [lindex $sink 0]]
            if {$group ne ""} {
                dict lappend scheduled [list $group [lindex [sink_place [lindex $sink 0]] 0]] $sink
            } else {
                lappend unscheduled $sink
            }
        }
    }
    if {![llength $unscheduled]} {
        lappend failures "$mode $corner $clock_group: no sinks found"
        continue
    }
    lassign [spread $unscheduled] early late first last
    set skew [expr {$late - $early}]
    puts [format "clock_skew: %s %s %s: %d unscheduled sinks, skew %.3f ns, limit %.1f ns, from %.3f ns at %s to %.3f ns at %s" \
        $mode $corner $clock_group [llength $unscheduled] $skew $limit $early $first $late $last]
    if {$skew > $limit} {
        lappend failures [format "%s %s %s: skew %.3f ns over the limit of %.1f ns" $mode $corner $clock_group $skew $limit]
    }

    # Report each copy of each scheduled group apart
    foreach key [lsort [dict keys $scheduled]] {
        lassign $key group copy
        set sinks [dict get $scheduled $key]
        lassign [spread $sinks] early late
        puts [format "clock_skew: %s %s %s: scheduled %s in %s, %d sinks from %.3f to %.3f ns, spread %.3f ns" \
            $mode $corner $clock_group [dict get $schedule $group title] $copy [llength $sinks] $early $late \
            [expr {$late - $early}]]
    }
}
finish $failures "$mode $corner"

# Unscheduled skew within each clock group
set check_name clock_skew
set propagate 1
source [file dirname [info script]]/flat_design.tcl
set limit 0.6

# Group the clocks as the plan does
if {$mode eq "shift"} {
    set groups {test clk_scan}
} else {
    set groups {core {clk_smp clk_cfg} display clk_disp}
}

# Take the mean of each sink's early and late arrival, so that the derates do not count as skew, and
# return the earliest and the latest sink
proc spread {sinks} {
    set sorted [lsort -real -index 2 $sinks]
    list [lindex $sorted 0 2] [lindex $sorted end 2] [lindex $sorted 0 0] [lindex $sorted end 0]
}

set failures {}
foreach {group clocks} $groups {
    set unscheduled {}
    set lanes {}
    foreach clock $clocks {
        foreach sink [clock_sinks $clock] {
            if {[scheduled [lindex $sink 0]]} {
                dict lappend lanes [lindex [split [lindex $sink 0] /] 0] $sink
            } else {
                lappend unscheduled $sink
            }
        }
    }
    if {![llength $unscheduled]} {
        lappend failures "$mode $corner $group: no sinks found"
        continue
    }
    lassign [spread $unscheduled] early late first last
    set skew [expr {$late - $early}]
    puts [format "clock_skew: %s %s %s: %d unscheduled sinks, skew %.3f ns, limit %.1f ns, from %.3f ns at %s to %.3f ns at %s" \
        $mode $corner $group [llength $unscheduled] $skew $limit $early $first $late $last]
    if {$skew > $limit} {
        lappend failures [format "%s %s %s: skew %.3f ns over the limit of %.1f ns" $mode $corner $group $skew $limit]
    }

    # Report each lane's scheduled group apart
    foreach lane [lsort [dict keys $lanes]] {
        lassign [spread [dict get $lanes $lane]] early late
        puts [format "clock_skew: %s %s %s: scheduled A_CLK of %s, %d sinks from %.3f to %.3f ns, spread %.3f ns" \
            $mode $corner $group $lane [llength [dict get $lanes $lane]] $early $late [expr {$late - $early}]]
    }
}
finish $failures "$mode $corner"

# Skew schedule of the scheduled groups
set check_name skew_schedule
set propagate 1
source [file dirname [info script]]/flat_design.tcl
set plan -0.700
set tolerance 0.150

# Average the mean of each sink's early and late arrival
proc mean {sinks} {
    expr {[tcl::mathop::+ {*}[lmap sink $sinks { lindex $sink 2 }]] / double([llength $sinks])}
}

# Split clk_smp's sinks into each lane's macro clocks and the unscheduled registers
set groups {}
set unscheduled {}
set lane_registers {}
foreach sink [clock_sinks clk_smp] {
    set copy [lindex [split [lindex $sink 0] /] 0]
    if {[scheduled [lindex $sink 0]]} {
        dict lappend groups $copy $sink
    } else {
        lappend unscheduled $sink
        if {$copy in $lane_names} {
            dict lappend lane_registers $copy $sink
        }
    }
}
if {![llength $unscheduled] || [dict size $groups] != [llength $lane_names] || [dict size $lane_registers] != [llength $lane_names]} {
    finish [list "found [dict size $groups] scheduled groups and [llength $unscheduled] other sinks"]
}
set reference [mean $unscheduled]
puts [format "skew_schedule: mean arrival of the %d unscheduled clk_smp sinks %.3f ns" [llength $unscheduled] $reference]

# Print the table, with each group's offset against its own lane's registers beside it
set failures {}
puts [format "skew_schedule: %-20s %-8s %5s %8s %9s %7s %9s  %s" group copy sinks plan measured error "own lane" verdict]
foreach lane $lane_names {
    set offset [expr {[mean [dict get $groups $lane]] - $reference}]
    set own [expr {[mean [dict get $groups $lane]] - [mean [dict get $lane_registers $lane]]}]
    set error [expr {$offset - $plan}]
    set verdict [expr {abs($error) <= $tolerance ? "pass" : "FAIL"}]
    puts [format "skew_schedule: %-20s %-8s %5d %8.3f %9.3f %7.3f %9.3f  %s" "A_CLK of lane macros" $lane \
        [llength [dict get $groups $lane]] $plan $offset $error $own $verdict]
    if {abs($error) > $tolerance} {
        lappend failures [format "%s offset %.3f ns, %.0f ps from plan, over %.0f ps" $lane $offset \
            [expr {abs($error) * 1000}] [expr {$tolerance * 1000}]]
    }
}
if {!$routed} {
    puts "skew_schedule: note: the plan judges offsets on the routed database, and these rest on placement estimates"
}
finish $failures

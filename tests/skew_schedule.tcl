# Skew schedule of the scheduled groups
set check_name skew_schedule
set propagate 1
source [file dirname [info script]]/flat_design.tcl
set tolerance 0.150

# Split clk_smp's sinks into the scheduled groups of each copy and the unscheduled sinks
lassign [schedule_sinks] groups unscheduled own faults
if {[llength $faults]} {
    finish $faults
}
set reference [mean_arrival $unscheduled]
puts [format "skew_schedule: mean arrival of the %d unscheduled clk_smp sinks %.3f ns" [llength $unscheduled] $reference]

# Print one table of every group in every copy, each offset also against the unscheduled sinks of
# its own copy
set failures {}
puts [format "skew_schedule: %-26s %-8s %5s %8s %9s %7s %9s  %s" group copy sinks plan measured error "own copy" verdict]
dict for {group spec} $schedule {
    set plan [dict get $spec plan]
    foreach copy [group_copies $group] {
        set sinks [dict get $groups [list $group $copy]]
        set offset [expr {[mean_arrival $sinks] - $reference}]
        set own_offset [expr {[mean_arrival $sinks] - [mean_arrival [dict get $own $copy]]}]
        set error [expr {$offset - $plan}]
        set verdict [expr {abs($error) <= $tolerance ? "pass" : "FAIL"}]
        puts [format "skew_schedule: %-26s %-8s %5d %8.3f %9.3f %7.3f %9.3f  %s" [dict get $spec title] $copy \
            [llength $sinks] $plan $offset $error $own_offset $verdict]
        if {abs($error) > $tolerance} {
            lappend failures [format "%s %s: offset %.3f ns, %.0f ps from the plan of %.2f ns, over %.0f ps" $copy $group \
                $offset [expr {abs($error) * 1000}] $plan [expr {$tolerance * 1000}]]
        }
    }
}
if {!$routed} {
    puts "skew_schedule: note: the plan judges offsets on the routed database, and these rest on placement estimates"
}
finish $failures

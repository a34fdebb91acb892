# clk_smp insertion delay to every sink
set check_name clock_insertion
set propagate 1
source [file dirname [info script]]/flat_design.tcl
set limit 5.1

# Sort the sinks into the scheduled groups and the registers of each level, and keep the latest of each.
# The scheduled groups count here, since the insertion limit includes the offsets.
set sinks [clock_sinks clk_smp]
if {![llength $sinks]} {
    finish {{no clk_smp sinks found}}
}
set latest {}
foreach sink $sinks {
    lassign $sink name arrival
    set group [scheduled_group $name]
    if {$group ne ""} {
        set group [dict get $schedule $group title]
    } else {
        set group "[lindex [sink_place $name] 2] registers"
    }
    if {![dict exists $latest $group] || $arrival > [lindex [dict get $latest $group] 1]} {
        dict set latest $group [list $name $arrival]
    }
}
foreach group [lsort [dict keys $latest]] {
    lassign [dict get $latest $group] name arrival
    puts [format "clock_insertion: %-26s latest %.3f ns at %s" $group $arrival $name]
}

lassign [lindex [lsort -real -decreasing -index 1 $sinks] 0] name arrival
puts [format "clock_insertion: %d clk_smp sinks, latest arrival %.3f ns at %s, limit %.1f ns" \
    [llength $sinks] $arrival $name $limit]
set failures {}
if {$arrival > $limit} {
    lappend failures [format "insertion delay %.3f ns over the limit of %.1f ns" $arrival $limit]
}
finish $failures

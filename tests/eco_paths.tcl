# Worst paths through an ECO's new cells
source flow/common.tcl
source flow/zone_trigger/setup.tcl
source flow/zone_trigger/corners.tcl
top_open final
flow_read_scaled_spef $level_dir/final.spef {slow fast}

# Collect the pins of the cells that the ECO added
set file [open $level_dir/eco_cells.txt]
set names [split [string trim [read $file]] \n]
close $file
set pins {}
foreach name $names {
    foreach pin [get_pins -of_objects [get_cells [string map {\\ {}} $name]]] {
        lappend pins $pin
    }
}
puts "eco paths: [llength $names] new cells, [llength $pins] pins, clk_smp at $::env(CLK_SMP_PERIOD) ns"

# Report the worst setup and hold path through them at each corner, over every path group
foreach corner {slow fast} {
    foreach {kind delay} {setup max hold min} {
        set path [find_timing_paths -through $pins -path_delay $delay -scenes $corner -group_path_count 1 -sort_by_slack]
        if {![llength $path]} {
            error "eco paths: no $kind path through the new cells at the $corner corner"
        }
        set path [lindex $path 0]
        puts [format "eco paths: %s %s slack %.3f ns from %s to %s" $corner $kind [get_property $path slack] \
            [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
        report_checks -through $pins -path_delay $delay -scenes $corner -format full_clock_expanded \
            > $level_dir/reports/eco_paths.$corner.$kind.rpt
    }
}

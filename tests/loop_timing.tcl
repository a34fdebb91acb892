# One-cycle loops of the top at placement
source flow/common.tcl
source flow/zone_trigger/setup.tcl
flow_open place
estimate_parasitics -placement

# Name each loop by the registers that start and end it
set loops {
    "column extent accumulator" {u_sample_front.u_extent.open_min* u_sample_front.u_extent.open_max*}
    "phase accumulator" {u_sample_front.u_map.phase_ahead*}
    "holdoff counter A" {u_trigger_back.u_zone_rule.holdoff_count_a*}
    "holdoff counter B" {u_trigger_back.u_zone_rule.holdoff_count_b*}
    "record FIFO full flag" {u_trigger_back.u_record_fifo.write_full*}
}

# Time each loop from its registers back to their data pins, leaving the scan path out
set failures 0
puts [format "loops: %-28s %8s %9s  %s" loop registers "slack" "worst path"]
foreach {name patterns} $loops {
    set registers [get_cells $patterns]
    if {![llength $registers]} {
        puts "loops: FAIL $name: no registers match $patterns"
        incr failures
        continue
    }
    set data_pins [get_pins -of_objects $registers -filter "direction == input && name == D"]
    set paths [find_timing_paths -from $registers -to $data_pins -path_delay max -group_path_count 1]
    if {![llength $paths]} {
        puts "loops: FAIL $name: no timed path from its registers to themselves"
        incr failures
        continue
    }
    set path [lindex $paths 0]
    set slack [get_property $path slack]
    puts [format "loops: %-28s %8d %6.3f ns  %s to %s" $name [llength $registers] $slack \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    report_checks -from $registers -to $data_pins -path_delay max -format full_clock_expanded -fields {slew cap fanout} \
        >> $level_dir/reports/place.loops.rpt
}
puts "loops: at a clk_smp period of $::env(CLK_SMP_PERIOD) ns, [expr {$failures ? "$failures loops not timed" : "every loop timed"}]"
exit [expr {$failures > 0}]

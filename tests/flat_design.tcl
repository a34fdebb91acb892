# Flat design of the top with its lane copies
set corner $::env(CORNER)
set mode $::env(SIGNOFF_MODE)
set lane_names {u_lane0 u_lane1 u_lane2 u_lane3}
set started [clock milliseconds]

proc flat_progress {text} {
    puts [format "\[%6.1f s\] %s" [expr {([clock milliseconds] - $::started) / 1000.0}] $text]
}

# Read what the export of each level recorded
proc read_export {level} {
    set path $::env([string toupper $level]_EXPORT)/export.info
    if {![file exists $path]} {
        puts "$::check_name: FAIL no export of $level ($path)"
        exit 1
    }
    set file [open $path]
    set info [read $file]
    close $file
    return $info
}
set lane_export [read_export lane]
set top_export [read_export top]
set tree [expr {[dict get $lane_export tree] && [dict get $top_export tree]}]
set routed [expr {[dict get $lane_export routed] && [dict get $top_export routed]}]
set basis "lane at [dict get $lane_export stage] ([dict get $lane_export parasitics]),\
 top at [dict get $top_export stage] ([dict get $top_export parasitics])"

# Read the corner's cells and macros, and link both netlists with the hierarchy kept
foreach lib $::env(CORNER_LIBS) {
    read_liberty $lib
}
read_verilog $::env(LANE_EXPORT)/netlist.v
read_verilog $::env(TOP_EXPORT)/netlist.v
link_design -hier zone_trigger

# Read the top's parasitics, and the lane's into each copy
read_spef $::env(TOP_EXPORT)/parasitics.spef
foreach lane $lane_names {
    read_spef -path $lane $::env(LANE_EXPORT)/parasitics.spef
}

# Read the constraints once the wires are known, since behind a tree the port budgets count from
# the mean clock arrival at the registers
if {$tree} {
    set ::clock_tree_built 1
}
read_sdc $::env(TOP_SDC)
if {$tree || $propagate} {
    set_propagated_clock [all_clocks]
}

# List the drivers whose nets have no parasitics
set report $::env(REPORT_DIR)/${check_name}_${mode}_$corner.unannotated.rpt
report_parasitic_annotation -report_unannotated > $report
set file [open $report]
regexp {([0-9]+) unannotated} [gets $file] -> unannotated
close $file
flat_progress "$mode mode at the $corner corner: $basis, clocks [expr {$tree || $propagate ? "propagated" : "ideal"}],\
 $unannotated drivers without parasitics"

# Print the verdict, failing a check that needs the clock trees until they are built
proc finish {failures {subject {}}} {
    if {!$::tree} {
        lappend failures "no clock tree yet (lane [dict get $::lane_export clock_fanout],\
 top [dict get $::top_export clock_fanout] clock pins on one net)"
    }
    foreach failure $failures {
        puts "$::check_name: FAIL $failure"
    }
    if {![llength $failures]} {
        puts [string trimright "$::check_name: PASS $subject"]
    }
    exit [expr {[llength $failures] > 0}]
}

# Return the register and macro clock pins of a clock, each with its latest rising arrival and the
# mean of its earliest and latest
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

# Tell a lane macro's clock pin, the scheduled group, from the other sinks
proc scheduled {name} {
    expr {[regexp {^u_lane[0-9]+/.*/A_CLK$} $name]}
}

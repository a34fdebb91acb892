# Top constraints at each grade
set sdc_file $::env(SDC_FILE)
set period $::env(CLK_SMP_PERIOD)
set mode $::env(SIGNOFF_MODE)
set failures 0

proc report_check {name faults {detail {}}} {
    if {[llength $faults]} {
        puts "constraints: FAIL $name: [lindex $faults 0]"
        foreach fault [lrange $faults 1 19] {
            puts "constraints:   $fault"
        }
        incr ::failures
    } else {
        puts "constraints: pass $name$detail"
    }
}

# Read the cells, the SRAMs and the lane's view, and link the synthesized top
read_liberty $::env(CELL_LIB)
foreach lib $::env(MACRO_LIBS) {
    read_liberty $lib
}
read_verilog $::env(NETLIST)
link_design zone_trigger
puts "constraints: $sdc_file in $mode mode at a clk_smp period of $period ns"

# Read the constraints, keeping every message that reading them printed
with_output_to_variable messages {
    read_sdc $sdc_file
}
set faults [lsearch -all -inline -regexp [split $messages "\n"] {WARNING|ERROR|not found}]
report_check read $faults

# Write the constraints back, as the timer holds them, and parse each line
set written $::env(REPORT_DIR)/constraints_${mode}_$period.sdc
write_sdc -no_timestamp $written
set file [open $written]
set lines [split [string map [list "\\\n" " "] [read $file]] "\n"]
close $file

# Take 3% of a period, rounded up to the next 10 ps
proc uncertainty_of {clock_period} {
    expr {ceil(round(3.0 * $clock_period * 1000.0) / 1000.0) / 100.0}
}

# Check each clock's period and setup uncertainty against the grade
set clock_faults {}
set uncertainties 0
set periods [dict create]
foreach clock [all_clocks] {
    dict set periods [get_name $clock] [get_property $clock period]
}
if {$mode eq "func"} {
    set expected [dict create clk_smp $period clk_cfg [expr {2.0 * $period}] clk_disp 10.0]
} else {
    set expected [dict create clk_scan 40.0]
}
dict for {clock value} $expected {
    if {![dict exists $periods $clock]} {
        lappend clock_faults "no clock $clock"
    } elseif {abs([dict get $periods $clock] - $value) > 1e-6} {
        lappend clock_faults "$clock has a period of [dict get $periods $clock] ns, not $value ns"
    }
}
foreach line $lines {
    if {[regexp {^set_clock_uncertainty -setup ([0-9.]+) (clk_smp|clk_cfg)$} $line -> value clock]} {
        incr uncertainties
        set want [uncertainty_of [dict get $expected $clock]]
        if {abs($value - $want) > 1e-6} {
            lappend clock_faults "$clock has a setup uncertainty of $value ns, not $want ns"
        }
    }
}
if {$mode eq "func" && $uncertainties != 2} {
    lappend clock_faults "$uncertainties setup uncertainties of clk_smp and clk_cfg found, not 2"
}
report_check clocks $clock_faults

# Bound every crossing and reset path by one clk_smp period, so that no two bits of a Gray pointer
# are in flight together at either grade
set bounds {}
set bound_faults {}
foreach line $lines {
    if {[regexp {^set_max_delay .* (-?[0-9.]+)$} $line -> value]} {
        lappend bounds $value
        if {$value > $period + 1e-6} {
            lappend bound_faults "bound of $value ns over the clk_smp period of $period ns: [string range $line 0 150]"
        }
    }
}
if {$mode eq "func" && [llength $bounds] < 3} {
    lappend bound_faults "[llength $bounds] bounds, where the crossings both ways and the resets need 3"
}
report_check crossing $bound_faults ", [llength $bounds] bounds at most $period ns"

puts "constraints: [expr {$failures ? "FAIL" : "PASS"}], $failures checks failed"
exit [expr {$failures ? 1 : 0}]

# Flat design of the top with its lane copies
set corner $::env(CORNER)
set mode $::env(SIGNOFF_MODE)
if {![info exists design_level]} {
    set design_level zone_trigger
}
set lane_names [expr {$design_level eq "zone_trigger" ? {u_lane0 u_lane1 u_lane2 u_lane3} : {}}]
set started [clock milliseconds]

proc flat_progress {text} {
    puts [format "\[%6.1f s\] %s" [expr {([clock milliseconds] - $::started) / 1000.0}] $text]
}

# Scheduled groups of clk_smp. The pin pattern applies within the named level, the count is per copy,
# and the limit names the check, side and corner of the path that pays for the offset.
set schedule {
    lane_macros {
        title {A_CLK of the lane macros}
        level zone_lane
        pins {^u_sram_[ab][01]\.u_macro/A_CLK$}
        count 4
        plan -0.70
        limit {setup into slow}
        other_side {address and write paths into the macros, setup at the slow corner}
        reason {The macro's clock-to-output is 5.2 ns at the slow corner, which leaves about 1 ns on the
            read path to the data registers. The address path from the lane input register has more than
            3 ns to spare.}
    }
    record_write {
        title {A_CLK of the record SRAMs}
        level zone_trigger
        pins {^u_trigger_back\.u_record_fifo\.u_sram_(low|high)\.u_macro/A_CLK$}
        count 2
        plan -0.60
        limit {setup into slow}
        other_side {write data, address and enables into the record SRAMs, setup at the slow corner}
        reason {The write pins' hold time is about 0.9 to 1.0 ns at the slow corner. Padding the write clock
            to its registers' mean would take hold cells on the write data, which is on its setup path.
            The read clock, B_CLK on clk_disp, stays unscheduled.}
    }
    reset_release {
        title {reset release}
        level zone_trigger
        pins {^u_rst_(smp|fifo_wr)\.stage2_q\$_DFF_PN0_/CLK$}
        count 2
        plan -0.50
        limit {hold from fast}
        other_side {release into the lanes and the record FIFO's write side, removal at the fast corner}
        reason {The second stages of the clk_smp reset synchronizers release the lanes and the record FIFO's
            write side, and their loads reach the far lanes and the write pointers through long repeater
            chains. Recovery into lane 3 and the write pointers missed at 6.25 ns, while removal at the
            fast corner has about 0.3 ns to spare.}
    }
}

# Return the copy that holds a pin, and the pin's name and level within that copy
proc sink_place {name} {
    if {$::design_level eq "zone_trigger" && [regexp {^(u_lane[0-9]+)/(.*)$} $name -> copy local]} {
        return [list $copy $local zone_lane]
    }
    return [list [expr {$::design_level eq "zone_trigger" ? "top" : "zone_lane"}] $name $::design_level]
}

# Return the scheduled group of a clock pin, or an empty string for an unscheduled sink
proc scheduled_group {name} {
    lassign [sink_place $name] copy local level
    dict for {group spec} $::schedule {
        if {[dict get $spec level] eq $level && [regexp [dict get $spec pins] $local]} {
            return $group
        }
    }
    return ""
}

# Return the copies of the design that hold a group
proc group_copies {group} {
    if {[dict get $::schedule $group level] ne "zone_lane"} {
        return [expr {$::design_level eq "zone_trigger" ? "top" : {}}]
    }
    return [expr {$::design_level eq "zone_trigger" ? $::lane_names : "zone_lane"}]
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
set exports [dict create lane [read_export lane]]
if {$design_level eq "zone_trigger"} {
    dict set exports top [read_export top]
}
set tree 1
set routed 1
set basis {}
dict for {level info} $exports {
    set tree [expr {$tree && [dict get $info tree]}]
    set routed [expr {$routed && [dict get $info routed]}]
    lappend basis "$level at [dict get $info stage] ([dict get $info parasitics])"
}
set basis [join $basis ", "]

# Stop before the constraints, which take the grade from the clk_smp period
if {![info exists ::env(CLK_SMP_PERIOD)]} {
    puts "$check_name: FAIL CLK_SMP_PERIOD is not set, so the constraints cannot be read"
    exit 1
}
set grade_period $::env(CLK_SMP_PERIOD)

# Read the corner's cells and macros, and link the netlists with the hierarchy kept
foreach lib $::env(CORNER_LIBS) {
    read_liberty $lib
}
read_verilog $::env(LANE_EXPORT)/netlist.v
if {$design_level eq "zone_trigger"} {
    read_verilog $::env(TOP_EXPORT)/netlist.v
    link_design -hier zone_trigger
} else {
    link_design zone_lane
}

# Scale a level's extracted capacitance for the corner as sign-off does, in a copy of its own
proc corner_spef {spef} {
    set scale [dict get {slow 1.12 typ 1.0 fast 0.88} $::corner]
    set file [open $spef]
    set text [read $file]
    close $file
    if {[regsub -line {^\*C_UNIT 1 PF$} $text "*C_UNIT $scale PF" text] != 1} {
        puts "$::check_name: FAIL no capacitance unit of 1 PF in $spef"
        exit 1
    }
    set copy $::env(REPORT_DIR)/[file tail [file dirname $spef]]_$::corner.spef
    set file [open $copy w]
    puts -nonewline $file $text
    close $file
    return $copy
}

# Read the top's parasitics and the lane's into each copy, or the lane's alone
set lane_spef [corner_spef $::env(LANE_EXPORT)/parasitics.spef]
if {$design_level eq "zone_trigger"} {
    read_spef [corner_spef $::env(TOP_EXPORT)/parasitics.spef]
    foreach lane $lane_names {
        read_spef -path $lane $lane_spef
    }
} else {
    read_spef $lane_spef
}

# Read the constraints once the wires are known, since behind a tree the port budgets count from
# the mean clock arrival at the registers
if {$tree} {
    set ::clock_tree_built 1
}
read_sdc [expr {$design_level eq "zone_trigger" ? $::env(TOP_SDC) : $::env(LANE_SDC)}]
if {$tree || $propagate} {
    set_propagated_clock [all_clocks]
}

# List the drivers whose nets have no parasitics
set report $::env(REPORT_DIR)/${check_name}_${mode}_${corner}_$grade_period.unannotated.rpt
report_parasitic_annotation -report_unannotated > $report
set file [open $report]
regexp {([0-9]+) unannotated} [gets $file] -> unannotated
close $file
flat_progress "$mode mode at the $corner corner, clk_smp $grade_period ns: $basis,\
 clocks [expr {$tree || $propagate ? "propagated" : "ideal"}], $unannotated drivers without parasitics"

# Print the verdict, failing a check that needs the clock trees until they are built
proc finish {failures {subject {}}} {
    if {!$::tree} {
        set fanouts [lmap {level info} $::exports { string cat "$level " [dict get $info clock_fanout] }]
        lappend failures "no clock tree yet ([join $fanouts ", "] clock pins on one net)"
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

# Average the mean of each sink's early and late arrival
proc mean_arrival {sinks} {
    expr {[tcl::mathop::+ {*}[lmap sink $sinks { lindex $sink 2 }]] / double([llength $sinks])}
}

# Sort clk_smp's sinks into each copy of each scheduled group and the unscheduled sinks, and check
# that every copy of every group has its pins
proc schedule_sinks {} {
    set groups {}
    set unscheduled {}
    set own {}
    foreach sink [clock_sinks clk_smp] {
        set name [lindex $sink 0]
        set copy [lindex [sink_place $name] 0]
        set group [scheduled_group $name]
        if {$group ne ""} {
            dict lappend groups [list $group $copy] $sink
        } else {
            lappend unscheduled $sink
            dict lappend own $copy $sink
        }
    }
    set faults {}
    foreach group [dict keys $::schedule] {
        set count [dict get $::schedule $group count]
        foreach copy [group_copies $group] {
            set key [list $group $copy]
            set found [expr {[dict exists $groups $key] ? [llength [dict get $groups $key]] : 0}]
            if {$found != $count} {
                lappend faults "$copy $group: found $found of its $count clk_smp pins"
            }
            if {![dict exists $own $copy]} {
                lappend faults "$copy: no unscheduled clk_smp sinks"
            }
        }
    }
    if {![llength $unscheduled]} {
        lappend faults "no unscheduled clk_smp sinks"
    }
    return [list $groups $unscheduled $own $faults]
}

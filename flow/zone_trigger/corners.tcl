# Zone trigger timing at two corners

# Read the views of the slow and fast corners, then a stage's database and the constraints. From the
# clock stage on, the constraints are read with the tree built, so that port budgets follow it.
proc top_open {stage {tree_built 1}} {
    define_corners slow fast
    read_lef $::env(TECH_LEF)
    read_lef $::env(CELL_LEF)
    foreach lef $::env(MACRO_LEFS) {
        read_lef $lef
    }
    foreach lib [list $::env(CELL_LIB) {*}$::env(MACRO_LIBS)] {
        read_liberty -corner slow $lib
    }
    foreach lib $::env(FAST_LIBS) {
        read_liberty -corner fast $lib
    }
    read_db $::level_dir/$stage.odb
    set ::clock_tree_built $tree_built
    flow_read_constraints
    flow_progress "opened $stage at the slow and fast corners"
}

# Print setup and hold slack at each corner, one line each, and write the worst paths
proc top_report_timing {tag} {
    foreach corner {slow fast} {
        set setup [sta::worst_slack -max -scene $corner]
        set setup_total [sta::total_negative_slack -max -scene $corner]
        set hold [sta::worst_slack -min -scene $corner]
        set hold_total [sta::total_negative_slack -min -scene $corner]
        puts [format "timing %s %s: setup wns %.3f ns, tns %.3f ns, hold wns %.3f ns, tns %.3f ns (worst slack %.3f ns setup, %.3f ns hold)" \
            $tag $corner [expr {min(0.0, $setup)}] $setup_total [expr {min(0.0, $hold)}] $hold_total $setup $hold]
        report_checks -path_delay max -scenes $corner -group_path_count 5 -format full_clock_expanded \
            -fields {slew cap fanout} > $::level_dir/reports/$tag.$corner.setup.rpt
        report_checks -path_delay min -scenes $corner -group_path_count 5 -format full_clock_expanded \
            > $::level_dir/reports/$tag.$corner.hold.rpt
    }
}

# Follow a clock net down through buffers, inverters and clock gates, and return the clock pins of
# the registers and macros that it reaches
proc clock_sinks {net} {
    set sinks {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^sg13g2_(buf|inv|dlygate|slgcp|lgcp)} $master]} {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend sinks {*}[clock_sinks [$output getNet]]
                }
            }
        } else {
            lappend sinks $iterm
        }
    }
    return $sinks
}

# Rising-edge arrival at a pin from a clock's source, midway between early and late
proc clock_arrival {iterm clock corner} {
    set pin [get_pins [string map {\\ {}} "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]]
    with_output_to_variable text {
        report_arrival -scene $corner -digits 6 $pin
    }
    set head "($clock ^) r "
    set at [string first $head $text]
    if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
        error "clock: no arrival of $clock at [get_full_name $pin]"
    }
    return [expr {($early + $late) / 2}]
}

# Mean, least and greatest arrival at the register clock pins of a group, without its macros
proc group_arrivals {iterms clock corner} {
    set times {}
    foreach iterm $iterms {
        if {![[[$iterm getInst] getMaster] isBlock]} {
            lappend times [clock_arrival $iterm $clock $corner]
        }
    }
    if {![llength $times]} {
        return {0.0 0.0 0.0 0}
    }
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    return [list $mean [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] [llength $times]]
}

# Clock tree delay inside the lane from its timing view, as its earliest and latest sink for a rising
# edge of the given slew at its pin. The earliest is the lane's early branch to its macros.
proc lane_insertion {lib slew} {
    set file [open $lib]
    set text [read $file]
    close $file
    set pin [string first {pin("clk_smp")} $text]
    if {$pin < 0} {
        error "clock: no clk_smp pin in $lib"
    }
    set found {}
    foreach kind {min max} {
        set at [string first "timing_type : ${kind}_clock_tree_path;" $text $pin]
        if {$at < 0 || ![regexp -start $at {cell_rise\((\w+)\)\s*\{\s*values\("([^"]+)"\)} $text -> template values]} {
            error "clock: no ${kind}_clock_tree_path on clk_smp in $lib"
        }
        set values [split $values ,]
        if {$template eq "scalar"} {
            lappend found [lindex $values 0]
            continue
        }
        set pattern [string map [list TEMPLATE $template] {lu_table_template\(TEMPLATE\)\s*\{[^\}]*index_1\("([^"]+)"\)}]
        if {![regexp $pattern $text -> index]} {
            error "clock: no table $template in $lib"
        }
        set index [split $index ,]
        set value [lindex $values end]
        for {set i 1} {$i < [llength $index]} {incr i} {
            lassign [lrange $index $i-1 $i] x0 x1
            if {$slew <= $x1 || $i == [llength $index] - 1} {
                lassign [lrange $values $i-1 $i] y0 y1
                set value [expr {$y0 + ($y1 - $y0) * ($slew - $x0) / ($x1 - $x0)}]
                break
            }
        }
        lappend found $value
    }
    return $found
}

# Slew of a rising edge at a pin at the slow corner
proc pin_slew {iterm} {
    get_property [get_pins [string map {\\ {}} "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]] slew_max_rise
}

# Find the roots of the top's clock groups: the leaf taps of the clk_smp trunk and the clk_cfg and
# clk_disp multiplexers
proc top_clock_groups {} {
    set block [ord::get_db_block]
    set groups [dict create]
    foreach group {west centre east} {
        dict set groups $group [list clk_smp [[[$block findInst clk_smp_leaf_${group}_buffer] findITerm X] getNet]]
    }
    foreach clock {clk_cfg clk_disp} {
        dict set groups $clock [list $clock [[[$block findInst u_${clock}_mux.u_cell] findITerm X] getNet]]
    }
    return $groups
}

# Arrival at a lane's clock pin, and at its earliest and latest sinks inside by the lane's slow view
proc lane_arrivals {name} {
    set iterm [[[ord::get_db_block] findInst $name] findITerm clk_smp]
    set view [lsearch -inline -glob $::env(MACRO_LIBS) *zone_lane_slow.lib]
    set pin [clock_arrival $iterm clk_smp slow]
    lassign [lane_insertion $view [pin_slew $iterm]] earliest latest
    list $pin [expr {$pin + $earliest}] [expr {$pin + $latest}]
}

# Print and write the table of clock arrivals at the slow corner: each lane pin, the lane registers
# and macros behind the pins by the lane's view, each top group, the record SRAMs' clock pins, and
# the spread over all registers that clk_scan reaches in shift
proc top_report_arrivals {tag} {
    set rows {}
    set pins {}
    set early {}
    set late {}
    foreach name $::lane_names {
        lassign [lane_arrivals $name] pin earliest latest
        lappend pins $pin
        lappend early $earliest
        lappend late $latest
        lappend rows [list "$name clk_smp pin" clk_smp 1 $pin $pin $pin]
    }
    lappend rows [list "lane registers, latest (view)" clk_smp 4 [expr {[tcl::mathop::+ {*}$late] / 4}] \
        [tcl::mathfunc::min {*}$late] [tcl::mathfunc::max {*}$late]]
    lappend rows [list "lane macros, earliest (view)" clk_smp 4 [expr {[tcl::mathop::+ {*}$early] / 4}] \
        [tcl::mathfunc::min {*}$early] [tcl::mathfunc::max {*}$early]]
    set least [tcl::mathfunc::min {*}$late]
    set most [tcl::mathfunc::max {*}$late]
    set smp_most $most
    set macros {}
    dict for {group root} [top_clock_groups] {
        lassign $root clock net
        set sinks [clock_sinks $net]
        lassign [group_arrivals $sinks $clock slow] mean low high count
        lappend rows [list "top $group" $clock $count $mean $low $high]
        set least [expr {min($least, $low)}]
        set most [expr {max($most, $high)}]
        foreach iterm $sinks {
            if {[[[$iterm getInst] getMaster] isBlock]} {
                lappend macros [list "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" $clock \
                    [clock_arrival $iterm $clock slow]]
            }
        }
        if {$clock eq "clk_smp"} {
            set smp_most [expr {max($smp_most, $high)}]
        }
    }
    foreach macro $macros {
        lassign $macro name clock time
        lappend rows [list [string map {u_trigger_back.u_record_fifo. {}} $name] $clock 1 $time $time $time]
        if {$clock eq "clk_smp"} {
            set smp_most [expr {max($smp_most, $time)}]
        }
    }

    set report [open $::level_dir/reports/$tag.arrivals.rpt w]
    foreach channel [list stdout $report] {
        puts $channel [format "arrivals %s: slow corner, ns from the clock pin, midway between early and late" $tag]
        puts $channel [format "%-34s %-9s %6s %7s %7s %7s %7s" group clock sinks mean least greatest spread]
        foreach row $rows {
            lassign $row name clock count mean low high
            puts $channel [format "%-34s %-9s %6d %7.3f %7.3f %7.3f %7.3f" $name $clock $count $mean $low $high \
                [expr {$high - $low}]]
        }
        puts $channel [format "arrivals %s: lane pins within %.1f ps, top registers and latest lane registers %.3f to %.3f ns (spread %.3f ns), latest clk_smp sink %.3f ns" \
            $tag [expr {1000 * ([tcl::mathfunc::max {*}$pins] - [tcl::mathfunc::min {*}$pins])}] $least $most \
            [expr {$most - $least}] $smp_most]
    }
    close $report
}

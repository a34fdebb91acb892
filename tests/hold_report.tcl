# Hold cells of a routed level at one mode and corner
source flow/common.tcl
set mode $::env(SIGNOFF_MODE)
set corner $::env(CORNER)
set design $::env(DESIGN)
set table_path $::env(TABLE_FILE)

proc fail {text} {
    puts "hold_report: FAIL $text"
    exit 1
}

foreach path [list $level_dir/final.odb $level_dir/place.def $::env(SPEF_FILE)] {
    if {![file exists $path]} {
        fail "$design has no [file tail $path] ($path)"
    }
}
if {![info exists ::env(CLK_SMP_PERIOD)]} {
    fail "CLK_SMP_PERIOD is not set, so the constraints cannot be read"
}

# Open the routed level with one corner's views, the hand-off's wires and the mode's constraints
flow_read_views
read_db $level_dir/final.odb
set ::clock_tree_built 1
flow_read_constraints $mode
set_propagated_clock [all_clocks]
read_spef $::env(SPEF_FILE)
flow_progress "opened $design final in $mode mode at the $corner corner, clk_smp $::env(CLK_SMP_PERIOD) ns,\
 with [file tail $::env(SPEF_FILE)]"

# Read the masters of the placed database, which no hold repair has touched
set placed {}
set file [open $level_dir/place.def]
while {[gets $file line] >= 0} {
    if {[regexp {^\s*- (\S+) (sg13g2_\S+)} $line -> name master]} {
        dict set placed $name $master
    }
}
close $file
if {![dict size $placed]} {
    fail "no cells read from $level_dir/place.def"
}

# Take the buffers that hold repair names hold<N>, and the delay cells that were no delay cells in
# the placement, as the hold check does
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set hold_cells {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    set delay [string match sg13g2_dlygate* $master]
    set placed_delay [expr {[dict exists $placed $name] && [string match sg13g2_dlygate* [dict get $placed $name]]}]
    if {[regexp {^hold[0-9]+$} $name] || ($delay && !$placed_delay)} {
        lappend hold_cells $inst
    }
}
flow_progress "found [llength $hold_cells] hold cells"

# Return a pin's property as a number, or an empty string where no path is timed
proc pin_time {pin property} {
    set value [get_property $pin $property]
    if {![string is double -strict $value] || abs($value) > 1e10} {
        return ""
    }
    return $value
}

# Time each hold cell: the worst hold slack through it, its delay on that edge, and the slack that
# would be left without that delay
set table [open $table_path w]
lassign [flow_areas] cell_area
puts $table [join [list level $design $mode $corner [format %.3f $cell_area]] \t]
set constrained 0
set worst ""
foreach inst $hold_cells {
    set name [$inst getName]
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    set input ""
    set output ""
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
            set input [get_pins [string map {\\ {}} "$name/[[$iterm getMTerm] getName]"]]
        } elseif {[$iterm isOutputSignal]} {
            set output [get_pins [string map {\\ {}} "$name/[[$iterm getMTerm] getName]"]]
        }
    }
    if {$input eq "" || $output eq ""} {
        fail "hold cell $name has no input or output pin"
    }
    set slack ""
    set delay ""
    foreach edge {rise fall} {
        set edge_slack [pin_time $output slack_min_$edge]
        set arrival_in [pin_time $input arrival_min_$edge]
        set arrival_out [pin_time $output arrival_min_$edge]
        if {$edge_slack eq "" || $arrival_in eq "" || $arrival_out eq ""} {
            continue
        }
        if {$slack eq "" || $edge_slack - ($arrival_out - $arrival_in) < $slack - $delay} {
            set slack $edge_slack
            set delay [expr {$arrival_out - $arrival_in}]
        }
    }
    if {$slack eq ""} {
        puts $table [join [list cell $name [$master getName] [format %.3f $area] - - -] \t]
        continue
    }
    set without [expr {$slack - $delay}]
    puts $table [join [list cell $name [$master getName] [format %.3f $area] [format %.4f $slack] \
        [format %.4f $delay] [format %.4f $without]] \t]
    incr constrained
    if {$worst eq "" || $without < [lindex $worst 0]} {
        set worst [list $without $name]
    }
}
close $table

set summary "hold_report: $design $mode $corner: [llength $hold_cells] hold cells, $constrained on timed hold paths"
if {$worst ne ""} {
    append summary [format ", least slack without a cell's delay %.3f ns at %s" {*}$worst]
}
puts $summary

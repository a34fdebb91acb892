# Top floorplan checks
set setup_file flow/zone_trigger/setup.tcl
if {[info exists ::env(SETUP_FILE)]} {
    set setup_file $::env(SETUP_FILE)
}
source $setup_file
set def_file $::env(FLOORPLAN_DEF)
set failures 0
puts "floorplan_top: settings from $setup_file"

proc report_check {name faults {detail {}}} {
    if {[llength $faults]} {
        puts "floorplan_top: FAIL $name: [lindex $faults 0]"
        foreach fault [lrange $faults 1 19] {
            puts "floorplan_top:   $fault"
        }
        if {[llength $faults] > 20} {
            puts "floorplan_top:   and [expr {[llength $faults] - 20}] more"
        }
        incr ::failures
    } else {
        puts "floorplan_top: pass $name$detail"
    }
}

# Read the views and the floorplan
if {![file exists $def_file]} {
    puts "floorplan_top: FAIL input: no floorplan DEF at $def_file"
    exit 1
}
read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(MACRO_LEFS) {
    read_lef $lef
}
read_def $def_file
puts "floorplan_top: checking $def_file"

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
# Take the core from the die and the plan's margins, since the channels have no rows and the rows
# alone no longer span it
set core [odb::Rect [expr {[$die xMin] + round($die_margin_x * $dbu)}] [expr {[$die yMin] + round($die_margin_y * $dbu)}] \
    [expr {[$die xMax] - round($die_margin_x * $dbu)}] [expr {[$die yMax] - round($die_margin_y * $dbu)}]]
puts [format "floorplan_top: die %.2f x %.2f um, core %.2f %.2f %.2f %.2f um" [expr {[$die dx] / double($dbu)}] \
    [expr {[$die dy] / double($dbu)}] [expr {[$core xMin] / double($dbu)}] [expr {[$core yMin] / double($dbu)}] \
    [expr {[$core xMax] / double($dbu)}] [expr {[$core yMax] / double($dbu)}]]

proc um {value} {
    expr {double($value) / $::dbu}
}

proc level_of {name} {
    set layer [$::tech findLayer $name]
    if {$layer eq "NULL"} {
        return -1
    }
    return [$layer getRoutingLevel]
}

# Take the signal layers from the settings, as a range of routing levels
lassign [split $signal_layers -] lowest_layer highest_layer
set lowest [level_of $lowest_layer]
set highest [level_of $highest_layer]
proc signal_layer {name} {
    set level [level_of $name]
    expr {$level > 0 && $level >= $::lowest && $level <= $::highest}
}

# Check the flow's settings against the plan
set setting_faults {}
if {$lowest <= 0 || $highest <= 0 || $lowest > $highest} {
    lappend setting_faults "signal layers $signal_layers are not a range of routing layers"
}
if {abs($target_utilization - 0.54) > 1e-6} {
    lappend setting_faults "target utilization is $target_utilization, planned 0.54"
}
if {$lane_channel > 30.0} {
    lappend setting_faults "lane channel is $lane_channel um, at most 30 um"
}
if {$lane_orient ne "R0"} {
    lappend setting_faults "lane orientation is $lane_orient, planned R0"
}
if {$lane_names ne {u_lane0 u_lane1 u_lane2 u_lane3}} {
    lappend setting_faults "lanes are {$lane_names}, planned u_lane0 to u_lane3"
}
foreach {edge layer} [list south $south_pin_layer east $east_pin_layer] {
    if {![signal_layer $layer]} {
        lappend setting_faults "$edge pin layer $layer is outside $signal_layers"
    }
}
report_check settings $setting_faults [format ", utilization %.2f, channel %.2f um, lanes %s, pins on %s and %s" \
    $target_utilization $lane_channel $lane_orient $south_pin_layer $east_pin_layer]

# Find the lanes and the other macros
set lanes {}
set srams {}
set cell_area 0.0
set sram_area 0.0
set lane_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master getName] eq $lane_master} {
        lappend lanes $inst
        set lane_area [expr {$lane_area + $area}]
    } elseif {[$master isBlock]} {
        lappend srams $inst
        set sram_area [expr {$sram_area + $area}]
    } elseif {[$master getType] ni {CORE_SPACER CORE_ANTENNACELL CORE_WELLTAP}} {
        set cell_area [expr {$cell_area + $area}]
    }
}
set lanes [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $lanes]
set lane_order [lmap inst $lanes { $inst getName }]

# Check that the lanes form a row along the north edge of the core, west to east in name order
set lane_faults {}
if {[lsort $lane_order] ne [lsort $lane_names]} {
    lappend lane_faults "instances of $lane_master are {[lsort $lane_order]}, planned {$lane_names}"
} elseif {$lane_order ne $lane_names} {
    lappend lane_faults "lanes lie west to east as {$lane_order}, planned {$lane_names}"
}
foreach inst $lanes {
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getOrient] ne "R0" || [$inst getOrient] ne $lane_orient} {
        lappend lane_faults "$name is [$inst getOrient], planned R0"
    }
    if {![$inst isFixed]} {
        lappend lane_faults "$name is [$inst getPlacementStatus], not fixed"
    }
    if {[$box yMax] != [$core yMax]} {
        lappend lane_faults [format "%s top edge at %.2f um, core top at %.2f um" $name [um [$box yMax]] [um [$core yMax]]]
    }
    if {[$box yMin] != [[[lindex $lanes 0] getBBox] yMin]} {
        lappend lane_faults [format "%s at y %.2f um, %s at y %.2f um" $name [um [$box yMin]] \
            [[lindex $lanes 0] getName] [um [[[lindex $lanes 0] getBBox] yMin]]]
    }
    if {[$box xMin] < [$core xMin] || [$box xMax] > [$core xMax]} {
        lappend lane_faults [format "%s spans x %.2f to %.2f um, outside the core" $name [um [$box xMin]] [um [$box xMax]]]
    }
}
report_check lanes $lane_faults [format ", %d in a row {%s}, top edge at %.2f um" [llength $lanes] $lane_order \
    [um [$core yMax]]]

# Measure the channels between neighbouring lanes, 20 um to 30.0 um and all equal
set channel_faults {}
set gaps {}
foreach west [lrange $lanes 0 end-1] east [lrange $lanes 1 end] {
    set gap [expr {[[$east getBBox] xMin] - [[$west getBBox] xMax]}]
    lappend gaps $gap
    if {$gap > round(30.0 * $dbu) || $gap < round(20.0 * $dbu)} {
        lappend channel_faults [format "channel %s to %s is %.2f um, outside 20 um to 30.0 um" \
            [$west getName] [$east getName] [um $gap]]
    }
}
if {[llength $gaps] != 3} {
    lappend channel_faults "[llength $gaps] channels measured, planned 3"
} elseif {[llength [lsort -unique $gaps]] != 1} {
    lappend channel_faults "channels differ: [join [lmap gap $gaps { format %.2f [um $gap] }] {, }] um"
}
report_check channels $channel_faults ", [join [lmap gap $gaps { format %.2f [um $gap] }] {, }] um"

# Check the die's aspect ratio, long edge south, 1.8 to 2.2
set aspect_faults {}
set aspect [expr {double([$die dx]) / [$die dy]}]
if {[$die dx] <= [$die dy]} {
    lappend aspect_faults [format "die %.2f x %.2f um has its long edge vertical" [um [$die dx]] [um [$die dy]]]
}
if {$aspect < 1.8 || $aspect > 2.2} {
    lappend aspect_faults [format "die %.2f x %.2f um is %.2f:1, outside 1.8 to 2.2" [um [$die dx]] [um [$die dy]] $aspect]
}
report_check aspect $aspect_faults [format ", %.2f:1" $aspect]

# Expand port names to their bits in index order
set ports [lmap bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} { continue }
    $bterm getName
}]
proc port_bits {names} {
    set bits {}
    foreach name $names {
        lappend bits {*}[lsearch -all -inline -exact $::ports $name]
        lappend bits {*}[lsort -dictionary [lsearch -all -inline -glob $::ports "$name\\\[*"]]
    }
    return $bits
}

# Find each port's edge and position
set pin_faults {}
set order_faults {}
set edge_of [dict create]
set position [dict create]
foreach name $ports {
    set bterm [$block findBTerm $name]
    set boxes {}
    foreach bpin [$bterm getBPins] {
        lappend boxes {*}[$bpin getBoxes]
    }
    if {![llength $boxes]} {
        lappend pin_faults "$name is not placed"
        continue
    }
    foreach box $boxes {
        set layer [[$box getTechLayer] getName]
        if {[$box yMin] == [$die yMin]} {
            set edge south
        } elseif {[$box xMax] == [$die xMax]} {
            set edge east
        } elseif {[$box yMax] == [$die yMax]} {
            set edge north
        } elseif {[$box xMin] == [$die xMin]} {
            set edge west
        } else {
            set edge inside
        }
        if {![signal_layer $layer]} {
            lappend pin_faults "$name is on $layer, outside $signal_layers"
        }
        if {[dict exists $edge_of $name] && [dict get $edge_of $name] ne $edge} {
            lappend pin_faults "$name has shapes on the [dict get $edge_of $name] and $edge edges"
        }
        dict set edge_of $name $edge
        dict set position $name [expr {([$box xMin] + [$box xMax]) / 2}]
    }
}

# Check the edges, zone_event east and every other port south
set south_bits [port_bits [concat $pins_samples $pins_test $pins_control $pins_records]]
set east_bits [port_bits $pins_east]
foreach name [concat $pins_samples $pins_test $pins_control $pins_records $pins_east] {
    if {![llength [port_bits [list $name]]]} {
        lappend pin_faults "no port $name, which the pin lists name"
    }
}
foreach name $ports {
    if {![dict exists $edge_of $name]} {
        continue
    }
    set edge [dict get $edge_of $name]
    set planned [expr {$name in $east_bits ? "east" : "south"}]
    if {$name ni $south_bits && $name ni $east_bits} {
        lappend pin_faults "$name is in none of the pin lists"
    } elseif {$edge ne $planned} {
        lappend pin_faults [format "%s is on the %s edge at x %.2f um, planned %s" $name $edge [um [dict get $position $name]] $planned]
    }
}

# Check that the south pins run west to east, interface after interface, each in port order
set previous_span {}
foreach group {samples test control records} {
    set xs {}
    foreach name [port_bits [set pins_$group]] {
        if {![dict exists $edge_of $name] || [dict get $edge_of $name] ne "south"} {
            continue
        }
        set x [dict get $position $name]
        if {[llength $xs] && $x <= [dict get $position $previous]} {
            lappend order_faults [format "%s at x %.2f um is not east of %s at x %.2f um" $name [um $x] \
                $previous [um [dict get $position $previous]]]
        }
        lappend xs $x
        set previous $name
    }
    if {![llength $xs]} {
        continue
    }
    set span [list $group [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::max {*}$xs]]
    if {[llength $previous_span] && [lindex $span 1] <= [lindex $previous_span 2]} {
        lappend pin_faults [format "%s pins at x %.2f to %.2f um overlap %s pins at x %.2f to %.2f um" \
            $group [um [lindex $span 1]] [um [lindex $span 2]] \
            [lindex $previous_span 0] [um [lindex $previous_span 1]] [um [lindex $previous_span 2]]]
    }
    set previous_span $span
}
lappend pin_faults {*}$order_faults
report_check pins $pin_faults [format ", %d south in port order, %d east" [llength $south_bits] [llength $east_bits]]

# Check the starting utilization, cells and SRAMs over the core less the lanes, 53% to 55%
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set free_area [expr {$core_area - $lane_area}]
set utilization_faults {}
if {$free_area <= 0} {
    lappend utilization_faults [format "core %.0f um2 leaves nothing beside lanes of %.0f um2" $core_area $lane_area]
    set utilization 0.0
} else {
    set utilization [expr {100.0 * ($cell_area + $sram_area) / $free_area}]
}
if {$utilization < 53.0 || $utilization > 55.0} {
    lappend utilization_faults [format "%.1f%% is outside 53%% to 55%%" $utilization]
}
report_check utilization $utilization_faults [format \
    ", %.1f%% (cells %.0f um2 + %d SRAMs %.0f um2 over core %.0f um2 less lanes %.0f um2)" \
    $utilization $cell_area [llength $srams] $sram_area $core_area $lane_area]

puts "floorplan_top: [expr {$failures ? "FAIL" : "pass"}], $failures checks failed"
exit [expr {$failures ? 1 : 0}]

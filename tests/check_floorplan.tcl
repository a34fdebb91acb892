# Lane floorplan and scan checks
source flow/zone_lane/setup.tcl
set def_file $::env(FLOORPLAN_DEF)
set failures 0

proc report_check {name faults {detail {}}} {
    if {[llength $faults]} {
        puts "floorplan: FAIL $name: [llength $faults] found"
        foreach fault [lrange $faults 0 19] {
            puts "floorplan:   $fault"
        }
        if {[llength $faults] > 20} {
            puts "floorplan:   and [expr {[llength $faults] - 20}] more"
        }
        incr ::failures
    } else {
        puts "floorplan: pass $name$detail"
    }
}

read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(MACRO_LEFS) {
    read_lef $lef
}
read_def $def_file
puts "floorplan: checking $def_file"

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]

proc um {value} {
    expr {double($value) / $::dbu}
}

proc corners {box} {
    list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

proc overlap {a b} {
    lassign $a ax1 ay1 ax2 ay2
    lassign $b bx1 by1 bx2 by2
    expr {min($ax2, $bx2) > max($ax1, $bx1) && min($ay2, $by2) > max($ay1, $by1)}
}

proc level_of {name} {
    set layer [$::tech findLayer $name]
    if {$layer eq "NULL"} {
        return -1
    }
    return [$layer getRoutingLevel]
}

# Signals stay on Metal1 to Metal5 in the lane
set lowest [level_of Metal1]
set highest [level_of Metal5]
proc signal_layer {name} {
    set level [level_of $name]
    expr {$level >= $::lowest && $level <= $::highest}
}

# Check the flow's settings against the plan
set setting_faults {}
if {abs($target_utilization - 0.52) > 1e-6} {
    lappend setting_faults "target utilization is $target_utilization, planned 0.52"
}
if {$macro_halo <= 0} {
    lappend setting_faults "macro halo is $macro_halo um"
}
if {$macro_pin_sides ne {east west east west}} {
    lappend setting_faults "macro pin sides are {$macro_pin_sides}, planned as two facing pairs"
}
if {$scan_chains != 2 || [llength $scan_inputs] != 2 || [llength $scan_outputs] != 2} {
    lappend setting_faults "$scan_chains chains on [llength $scan_inputs] inputs and [llength $scan_outputs] outputs, planned 2"
}
foreach name [split $signal_layers -] {
    if {![signal_layer $name]} {
        lappend setting_faults "signal layer $name is outside Metal1 to Metal5"
    }
}
if {![signal_layer $pin_layer]} {
    lappend setting_faults "pin layer $pin_layer is outside Metal1 to Metal5"
}
report_check settings $setting_faults

# Sort the instances into macros, flops and other standard cells
set macros {}
set cells {}
set flops {}
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        lappend macros $inst
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    lappend cells $inst
    if {[$master getType] ni {CORE_SPACER CORE_ANTENNACELL CORE_WELLTAP}} {
        set cell_area [expr {$cell_area + $area}]
    }
    if {[string match sg13g2_*df* [$master getName]]} {
        lappend flops $inst
    }
}
set macros [lsort -command {apply {{a b} {expr {[lindex [$a getLocation] 0] - [lindex [$b getLocation] 0]}}}} $macros]

# Check the utilization, standard cells and macros over the core, against 50% to 58%
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
set utilization_faults {}
if {$utilization < 50.0 || $utilization > 58.0} {
    lappend utilization_faults [format "%.1f%% is outside 50%% to 58%%" $utilization]
}
report_check utilization $utilization_faults [format ", %.1f%% (cells %.0f um2, macros %.0f um2, core %.0f um2)" \
    $utilization $cell_area $macro_area $core_area]

# Check that no row and no cell lies within the halo around a macro
set halo [expr {round($macro_halo * $dbu)}]
set keepout_faults {}
foreach macro $macros {
    lassign [corners [$macro getBBox]] x1 y1 x2 y2
    set keepout [list [expr {$x1 - $halo}] [expr {$y1 - $halo}] [expr {$x2 + $halo}] [expr {$y2 + $halo}]]
    foreach row [$block getRows] {
        if {[overlap $keepout [corners [$row getBBox]]]} {
            lappend keepout_faults "row [$row getName] within $macro_halo um of [$macro getName]"
        }
    }
    foreach inst $cells {
        if {[overlap $keepout [corners [$inst getBBox]]]} {
            lappend keepout_faults "[$inst getName] within $macro_halo um of [$macro getName]"
        }
    }
}
report_check keep-out $keepout_faults ", $macro_halo um around [llength $macros] macros"

# Check that every signal pin is placed on the south edge, on a signal layer
set pin_faults {}
set pin_count 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set name [$bterm getName]
    set bpins [$bterm getBPins]
    if {![llength $bpins]} {
        lappend pin_faults "$name is not placed"
    }
    foreach bpin $bpins {
        foreach box [$bpin getBoxes] {
            set layer [[$box getTechLayer] getName]
            if {[$box yMin] != [$die yMin]} {
                lappend pin_faults [format "%s at (%.2f %.2f) is off the south edge" $name [um [$box xMin]] [um [$box yMin]]]
            } elseif {![signal_layer $layer]} {
                lappend pin_faults "$name is on $layer"
            }
        }
    }
    incr pin_count
}
report_check pins $pin_faults ", $pin_count on the south edge"

# Check that the macros form two facing pairs, west R90 with pins east, east MXR90 with pins west,
# around a band with rows
set orientation_faults {}
if {[llength $macros] != 4} {
    lappend orientation_faults "[llength $macros] macros, planned 4"
}
foreach {west east} $macros {
    if {$east eq ""} {
        break
    }
    foreach inst [list $west $east] orient {R90 MXR90} side {east west} {
        if {[$inst getOrient] ne $orient} {
            lappend orientation_faults "[$inst getName] is [$inst getOrient], planned $orient"
        }
        # Average the centres of the signal pin shapes, turned and moved as the macro
        set transform [$inst getTransform]
        set sum 0.0
        set shapes 0
        foreach mterm [[$inst getMaster] getMTerms] {
            if {[$mterm getSigType] in {POWER GROUND}} {
                continue
            }
            foreach mpin [$mterm getMPins] {
                foreach geometry [$mpin getGeometry] {
                    set shape [odb::Rect]
                    $shape init {*}[corners $geometry]
                    $transform apply $shape
                    set sum [expr {$sum + ([$shape xMin] + [$shape xMax]) / 2.0}]
                    incr shapes
                }
            }
        }
        lassign [corners [$inst getBBox]] x1 y1 x2 y2
        set middle [expr {($x1 + $x2) / 2.0}]
        set pins_east [expr {$shapes && $sum / $shapes > $middle}]
        if {$pins_east != ($side eq "east")} {
            lappend orientation_faults "[$inst getName] has its pins on the [expr {$pins_east ? "east" : "west"}], away from its band"
        }
    }
    set band [list [[$west getBBox] xMax] [[$west getBBox] yMin] [[$east getBBox] xMin] [[$west getBBox] yMax]]
    set band_rows 0
    foreach row [$block getRows] {
        incr band_rows [overlap $band [corners [$row getBBox]]]
    }
    if {!$band_rows} {
        lappend orientation_faults "no rows in the band between [$west getName] and [$east getName]"
    }
}
report_check orientation $orientation_faults ", [expr {[llength $macros] / 2}] facing pairs"

# Follow a net through buffers, inverters and lock-up latches to the scan inputs and scan outputs it reaches
proc scan_reach {net} {
    set found {}
    set nets [list $net]
    set seen [dict create]
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        if {[dict exists $seen [$net getName]]} {
            continue
        }
        dict set seen [$net getName] 1
        foreach bterm [$net getBTerms] {
            if {[$bterm getName] in $::scan_outputs} {
                lappend found [list port [$bterm getName]]
            }
        }
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            set pin [[$iterm getMTerm] getName]
            if {[string match sg13g2_sdf* $master] && $pin eq "SCD"} {
                lappend found [list flop $inst]
            } elseif {[regexp {^sg13g2_(buf|inv|dlygate)} $master] || ([string match sg13g2_dl* $master] && $pin eq "D")} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend nets [$output getNet]
                    }
                }
            }
        }
    }
    return $found
}

# Follow each chain from its scan input to its scan output
set scan_faults {}
set on_chain [dict create]
foreach input $scan_inputs output $scan_outputs {
    set bterm [$block findBTerm $input]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        lappend scan_faults "$input is missing or unconnected"
        continue
    }
    set net [$bterm getNet]
    set length 0
    set from $input
    while 1 {
        set reached [scan_reach $net]
        if {[llength $reached] != 1} {
            set names [lmap item $reached { expr {[lindex $item 0] eq "port" ? [lindex $item 1] : [[lindex $item 1] getName]} }]
            lappend scan_faults "chain $input breaks after $from, which reaches [llength $reached] scan inputs or outputs ([join [lrange $names 0 3] {, }])"
            break
        }
        lassign [lindex $reached 0] kind item
        if {$kind eq "port"} {
            if {$item ne $output} {
                lappend scan_faults "chain $input ends at $item, not $output"
            }
            break
        }
        set name [$item getName]
        if {[dict exists $on_chain $name]} {
            lappend scan_faults "chain $input passes $name, which is already on [dict get $on_chain $name]"
            break
        }
        dict set on_chain $name $input
        incr length
        set from $name
        set net [[$item findITerm Q] getNet]
        if {$net eq "NULL"} {
            lappend scan_faults "chain $input stops at $name, whose Q is open"
            break
        }
    }
    puts "floorplan: chain $input -> $output: $length flops"
}

# Check that every flop is a scan flop on a chain, and that scan_en reaches its SCE without inversion
set enable_net [[$block findBTerm $scan_enable] getNet]
foreach inst $flops {
    set name [$inst getName]
    if {![dict exists $on_chain $name]} {
        lappend scan_faults "$name ([[$inst getMaster] getName]) is on no chain"
        continue
    }
    set net [[$inst findITerm SCE] getNet]
    set inversions 0
    for {set depth 0} {$net ne "NULL" && $net ne $enable_net && $depth < 32} {incr depth} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "" || ![regexp {^sg13g2_(buf|inv)_} [[$driver getMaster] getName]]} {
            set net "NULL"
            break
        }
        if {[string match sg13g2_inv_* [[$driver getMaster] getName]]} {
            incr inversions
        }
        set net [[$driver findITerm A] getNet]
    }
    if {$net ne $enable_net || $inversions % 2} {
        lappend scan_faults "$name SCE is not driven by $scan_enable through buffers"
    }
}
report_check scan $scan_faults ", [dict size $on_chain] of [llength $flops] flops on [llength $scan_inputs] chains"

# Check that no signal wire of the DEF runs above Metal5
set layer_faults {}
set channel [open $def_file]
set in_nets 0
set wires 0
while {[gets $channel line] >= 0} {
    if {[regexp {^NETS } $line]} {
        set in_nets 1
    } elseif {[regexp {^END NETS} $line]} {
        set in_nets 0
    } elseif {$in_nets} {
        foreach {match layer} [regexp -all -inline {(?:ROUTED|NEW|FIXED|COVER) (\S+)} $line] {
            incr wires
            if {![signal_layer $layer]} {
                lappend layer_faults "a wire on $layer: [string trim $line]"
            }
        }
    }
}
close $channel
report_check layers $layer_faults ", signals on $signal_layers, $wires wire segments in the DEF"

puts "floorplan: [expr {$failures ? "FAIL" : "pass"}], $failures checks failed"
exit [expr {$failures ? 1 : 0}]

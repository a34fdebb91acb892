# Placed lane checks
source flow/common.tcl
source flow/zone_lane/setup.tcl
set mode func
if {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
}
set failures 0

proc report_check {name faults {detail {}}} {
    if {[llength $faults]} {
        puts "check_place: FAIL $name: [llength $faults] found"
        foreach fault [lrange $faults 0 19] {
            puts "check_place:   $fault"
        }
        if {[llength $faults] > 20} {
            puts "check_place:   and [expr {[llength $faults] - 20}] more"
        }
        incr ::failures
    } else {
        puts "check_place: pass $name$detail"
    }
}

proc finish {} {
    puts "check_place: [expr {$::failures ? "FAIL" : "pass"}], $::failures checks failed"
    exit [expr {$::failures ? 1 : 0}]
}

flow_read_views
read_db $level_dir/place.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
flow_progress "opened place in $mode mode"

# Read the constraints of the mode, keeping every message that reading them printed
with_output_to_variable sdc_messages {
    read_sdc $::env(SDC_FILE)
}
set unmatched [lsearch -all -inline -regexp [split $sdc_messages "\n"] {WARNING|ERROR|not found}]
report_check "constraints read in $mode mode" $unmatched

# Check for unconstrained endpoints, unclocked registers and ports without delays
with_output_to_variable setup_messages {
    set clean [check_setup -verbose]
}
set setup_faults {}
if {!$clean} {
    set setup_faults [lsearch -all -inline -regexp [split $setup_messages "\n"] {^(Warning|Error|\[WARNING|\[ERROR)}]
    if {![llength $setup_faults]} {
        set setup_faults [list "check_setup found faults"]
    }
    puts $setup_messages
}
report_check "timing setup in $mode mode" $setup_faults

# Check the layout once, in mission mode
if {$mode ne "func"} {
    finish
}

# Check the standard cells' legality
set legal_faults {}
with_output_to_variable legal_messages {
    set legal_error [catch {check_placement -verbose} message]
}
if {$legal_error} {
    set legal_faults [lsearch -all -inline -not -exact [split $legal_messages "\n"] {}]
    lappend legal_faults $message
}
report_check placement $legal_faults

# Check each macro: placed and fixed, turned as the floorplan turns them, on the grid, inside the core
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set site_step [expr {round($site_width * $dbu)}]
set macros [flow_macros]
set macro_faults {}
foreach inst $macros {
    set name [$inst getName]
    set box [$inst getBBox]
    lassign [$inst getLocation] x y
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        lappend macro_faults "$name is [$inst getPlacementStatus], not fixed"
    }
    if {[$inst getOrient] ni {R90 MXR90}} {
        lappend macro_faults "$name is turned [$inst getOrient], not R90 or MXR90"
    }
    if {$x % $grid || $y % $grid} {
        lappend macro_faults "$name at ($x $y) is off the manufacturing grid of $grid"
    }
    if {$x % $site_step} {
        lappend macro_faults "$name at x $x is off the site grid of $site_step"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend macro_faults "$name reaches outside the core"
    }
    foreach other $macros {
        set other_box [$other getBBox]
        if {[string compare [$other getName] $name] > 0
            && min([$box xMax], [$other_box xMax]) > max([$box xMin], [$other_box xMin])
            && min([$box yMax], [$other_box yMax]) > max([$box yMin], [$other_box yMin])} {
            lappend macro_faults "$name overlaps [$other getName]"
        }
    }
}
if {[llength $macros] != [llength $macro_pin_sides]} {
    lappend macro_faults "[llength $macros] macros for [llength $macro_pin_sides] places"
}
report_check macros $macro_faults ", [llength $macros] legal"

# Check that every supply pin of every cell and macro is on a supply net
set supply_faults {}
set supply_pins 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
            continue
        }
        incr supply_pins
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            lappend supply_faults "[$inst getName] [[$iterm getMTerm] getName] is unconnected"
        } elseif {[$net getSigType] ne [[$iterm getMTerm] getSigType]} {
            lappend supply_faults "[$inst getName] [[$iterm getMTerm] getName] is on [$net getName]"
        }
    }
}
report_check supply $supply_faults ", $supply_pins connected"

# Check that the shapes of each supply net are joined
set grid_faults {}
foreach net {VDD VSS} {
    with_output_to_variable grid_messages {
        set grid_error [catch {check_power_grid -net $net} joined]
    }
    if {$grid_error || !$joined} {
        lappend grid_faults {*}[lsearch -all -inline -regexp [split $grid_messages "\n"] {WARNING|ERROR}]
        lappend grid_faults "$net: check_power_grid failed"
    }
}
report_check grid $grid_faults
finish

# Zone lane floorplan
source flow/common.tcl
source flow/zone_lane/setup.tcl

flow_read_views
read_verilog $level_dir/synth.v
link_design $::env(DESIGN)
flow_read_constraints
flow_progress "netlist linked"

# Swap the flops for their scan twins first, so that the outline counts their area
source $flow_dir/scan_swap.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Find the macros by master, in name order
set macros {}
foreach inst [flow_macros] {
    if {[[$inst getMaster] getName] eq $sram_master} {
        lappend macros [list [$inst getName] $inst]
    }
}
set macros [lmap pair [lsort -index 0 $macros] { lindex $pair 1 }]
if {[llength $macros] != [llength $macro_pin_sides]} {
    error "floorplan: [llength $macros] macros of $sram_master, [llength $macro_pin_sides] places"
}

# Turn the macros a quarter so that their pins lie on a long side
set master [[lindex $macros 0] getMaster]
set macro_width [expr {double([$master getHeight]) / $dbu}]
set macro_height [expr {double([$master getWidth]) / $dbu}]

proc snap {value step} {
    expr {ceil($value / $step - 1e-9) * $step}
}

# Lay the macros out from west to east: side gap, pair A around its band, middle gap, pair B around
# its band, side gap
set slots {}
set x [expr {$die_margin_x + $side_gap}]
foreach side $macro_pin_sides band [concat {*}[lmap width $band_widths { list $width {} }]] {
    set x [snap $x $site_width]
    lappend slots $x
    set x [expr {$x + $macro_width + ($side eq "east" ? $band : $middle_gap)}]
}
set core_width [snap [expr {[lindex $slots end] + $macro_width + $side_gap - $die_margin_x}] $site_width]
set bands [list [expr {[lindex $slots 1] - [lindex $slots 0] - $macro_width}] \
    [expr {[lindex $slots 3] - [lindex $slots 2] - $macro_width}]]

# Size the core height so that cells and macros fill the target share of it
lassign [flow_areas] cell_area macro_area
set core_area [expr {($cell_area + $macro_area) / $target_utilization}]
set core_height [snap [expr {$core_area / $core_width}] $row_height]
set least_height [snap [expr {$macro_height + 2 * $macro_halo + 10 * $row_height}] $row_height]
puts [format "outline: cells %.0f um2 + macros %.0f um2 = %.0f um2, at %.0f%% a core of %.0f um2" \
    $cell_area $macro_area [expr {$cell_area + $macro_area}] [expr {100 * $target_utilization}] $core_area]
puts [format "outline: core width %.2f um, macros %.2f um wide at x %s um, bands %s um" $core_width $macro_width \
    [join [lmap slot $slots { format %.2f $slot }] " "] [join [lmap band $bands { format %.2f $band }] " "]]
puts [format "outline: core height %.2f um = %.0f um2 / %.2f um, in rows of %.2f um" \
    $core_height $core_area $core_width $row_height]
if {$core_height < $least_height} {
    puts [format "outline: core height raised to %.2f um to clear the macros" $least_height]
    set core_height $least_height
}

# Keep the outline fixed at RTL freeze, and say when the netlist asks for another
if {abs($core_height - $frozen_core_height) > 0.005} {
    puts [format "outline: WARNING the netlist asks for a core height of %.2f um, the outline stays at %.2f um" \
        $core_height $frozen_core_height]
}
set core_height $frozen_core_height

set die_width [expr {$core_width + 2 * $die_margin_x}]
set die_height [expr {$core_height + 2 * $die_margin_y}]
initialize_floorplan -site $site \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $die_margin_x $die_margin_y [expr {$die_margin_x + $core_width}] [expr {$die_margin_y + $core_height}]]
puts [format "outline: die %.2f x %.2f um, core %.2f x %.2f um" $die_width $die_height $core_width $core_height]

# Lay tracks on the cells' grid on the signal layers
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 2.28 -y_offset 1.64 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# Place the macros along the north edge, pairs facing their bands
set core_top [expr {$die_margin_y + $core_height}]
set macro_y [expr {$core_top - $macro_height}]
foreach inst $macros side $macro_pin_sides x $slots {
    # R90 puts the pins of the macro's south edge on the east, MXR90 on the west
    set orient [expr {$side eq "east" ? "R90" : "MXR90"}]
    $inst setOrient $orient
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($macro_y * $dbu)}]
    $inst setPlacementStatus FIRM
    puts [format "macro %s at %.2f %.2f %s, pins %s" [$inst getName] $x $macro_y $orient $side]
}

# Keep rows a halo clear of the macros. The side and middle gaps are one and two halos wide, so no
# row is left where nothing could reach a cell.
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo
flow_progress "macros placed"

# Hold the zone read register under the middle pair of macros, between the two bands. Its word
# comes from all four macros, and in a band it draws the other band's read data down that band.
set region [odb::dbRegion_create $block zone_read]
$region setRegionType INCLUSIVE
set zone_x1 [lindex $slots 1]
set zone_x2 [expr {[lindex $slots 2] + $macro_width}]
odb::dbBox_create $region [expr {round($zone_x1 * $dbu)}] [expr {round(($macro_y - 80.0) * $dbu)}] \
    [expr {round($zone_x2 * $dbu)}] [expr {round(($macro_y - $macro_halo) * $dbu)}]
set members 0
foreach inst [$block getInsts] {
    if {[string match {encode_zone_data*} [$inst getName]]} {
        $region addInst $inst
        incr members
    }
}
puts [format "region zone_read: %d registers in %.2f %.2f %.2f %.2f" $members $zone_x1 [expr {$macro_y - 80.0}] \
    $zone_x2 [expr {$macro_y - $macro_halo}]]

# Place the pins on the south edge, each interface in port order, clock and reset at the middle
proc port_bits {names} {
    set all [lmap bterm [[ord::get_db_block] getBTerms] { $bterm getName }]
    set bits {}
    foreach name $names {
        set found [lsearch -all -inline -exact $all $name]
        lappend found {*}[lsort -dictionary [lsearch -all -inline -glob $all "$name\\\[*"]]
        if {![llength $found]} {
            error "floorplan: no port $name"
        }
        lappend bits {*}$found
    }
    return $bits
}
proc place_row {bits x1 x2} {
    set count [llength $bits]
    set step [expr {($x2 - $x1) / max(1, $count)}]
    set index 0
    foreach bit $bits {
        set x [expr {round(($x1 + ($index + 0.5) * $step) / 0.48) * 0.48}]
        place_pin -pin_name $bit -layer $::pin_layer -location [list $x 0.5] -pin_size $::pin_size -force_to_die_boundary
        incr index
    }
}
set middle [expr {$die_width / 2}]
place_row [port_bits $pins_west] [expr {$die_margin_x + $side_gap}] [expr {$middle - 6}]
place_row [port_bits $pins_middle] [expr {$middle - 6}] [expr {$middle + 6}]
place_row [port_bits $pins_east] [expr {$middle + 6}] [expr {$die_width - $die_margin_x - $side_gap}]
flow_progress "pins placed"

# Lay the power grid
source $flow_dir/zone_lane/power.tcl
flow_progress "grid built"

flow_report_area floorplan
flow_save floorplan 1

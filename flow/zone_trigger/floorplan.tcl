# Zone trigger floorplan
source flow/common.tcl
source flow/zone_trigger/setup.tcl

flow_read_views
read_verilog $level_dir/synth.v
link_design $::env(DESIGN)
flow_read_constraints
flow_progress "netlist linked"

# Swap the flops for their scan twins first, so that the outline counts their area
source $flow_dir/scan_swap.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc snap {value step} {
    expr {ceil($value / $step - 1e-9) * $step}
}

# Find the lanes by name and check that they share one master
set lanes {}
foreach name $lane_names {
    set inst [$block findInst $name]
    if {$inst eq "NULL" || [[$inst getMaster] getName] ne $lane_master} {
        error "floorplan: no $lane_master instance $name"
    }
    lappend lanes $inst
}
set lane_count [llength $lanes]
set lane_width [expr {double([[[lindex $lanes 0] getMaster] getWidth]) / $dbu}]
set lane_height [expr {double([[[lindex $lanes 0] getMaster] getHeight]) / $dbu}]

# Find the record SRAMs, the low half first, since its bits leave on the western record pins
set srams {}
foreach inst [flow_macros] {
    if {[[$inst getMaster] getName] eq $sram_master} {
        lappend srams [list [string match *low* [$inst getName]] $inst]
    }
}
set srams [lmap pair [lsort -decreasing -index 0 $srams] { lindex $pair 1 }]
if {[llength $srams] != 2} {
    error "floorplan: [llength $srams] instances of $sram_master, 2 expected"
}
set sram_width [expr {double([[[lindex $srams 0] getMaster] getWidth]) / $dbu}]
set sram_height [expr {double([[[lindex $srams 0] getMaster] getHeight]) / $dbu}]

# Set the core width by the row of lanes, with channels rounded down to the site grid
set channel [expr {floor($lane_channel / $site_width + 1e-9) * $site_width}]
set core_width [expr {$lane_count * $lane_width + ($lane_count - 1) * $channel}]

# Size the core height so that cells and SRAMs fill the target share of the core less the lanes
lassign [flow_areas] cell_area macro_area
set lane_area [expr {$lane_count * $lane_width * $lane_height}]
set sram_area [expr {$macro_area - $lane_area}]
set free_area [expr {($cell_area + $sram_area) / $target_utilization}]
set core_area [expr {$lane_area + $free_area}]
set core_height [snap [expr {$core_area / $core_width}] $row_height]
puts [format "outline: cells %.0f um2 + SRAMs %.0f um2 = %.0f um2, at %.0f%% a free area of %.0f um2" \
    $cell_area $sram_area [expr {$cell_area + $sram_area}] [expr {100 * $target_utilization}] $free_area]
puts [format "outline: core %.0f um2 = %d lanes of %.2f x %.2f um (%.0f um2) + %.0f um2 free" \
    $core_area $lane_count $lane_width $lane_height $lane_area $free_area]
puts [format "outline: core width %.2f um = %d x %.2f lanes + %d x %.2f channels" \
    $core_width $lane_count $lane_width [expr {$lane_count - 1}] $channel]
puts [format "outline: core height %.2f um = %.0f um2 / %.2f um, in rows of %.2f um, a strip of %.2f um under the lanes" \
    $core_height $core_area $core_width $row_height [expr {$core_height - $lane_height}]]
set least_height [snap [expr {$lane_height + $sram_height + 3 * $macro_halo + 10 * $row_height}] $row_height]
if {$core_height < $least_height} {
    puts [format "outline: core height raised to %.2f um to fit the SRAMs and ten rows under the lanes" $least_height]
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
puts [format "outline: die %.2f x %.2f um, core %.2f x %.2f um, aspect ratio %.2f:1" \
    $die_width $die_height $core_width $core_height [expr {$die_width / $die_height}]]

# Lay tracks on the cells' grid on the signal layers
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 2.28 -y_offset 1.64 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# Place the lanes in a row along the north edge, channels between them
set core_left $die_margin_x
set core_right [expr {$die_margin_x + $core_width}]
set core_bottom $die_margin_y
set lane_y [expr {$die_margin_y + $core_height - $lane_height}]
set x $core_left
foreach inst $lanes {
    $inst setOrient $lane_orient
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($lane_y * $dbu)}]
    $inst setPlacementStatus FIRM
    puts [format "macro %s at %.2f %.2f %s" [$inst getName] $x $lane_y $lane_orient]
    set x [expr {$x + $lane_width + $channel}]
}

# Expand port names to their bits in index order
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

# Place the record SRAMs in the south-east corner, mirrored so that their pins face north to the
# logic. Their pin edge is put just above a global-routing gcell boundary, and their west edge just
# short of one, since a gcell cut by the edge keeps too few tracks for the pins and the wires that
# pass the corner.
set gcell 7.2
set pin_edge [expr {ceil(($core_bottom + $macro_halo + $sram_height) / $gcell) * $gcell + 2 * $site_width}]
set sram_y [expr {$pin_edge - $sram_height}]
set sram_left [expr {$core_right - 2 * $sram_width - $sram_gap}]
set sram_left [expr {floor(($sram_left + 2 * $site_width) / $gcell) * $gcell - 2 * $site_width}]
set x $sram_left
foreach inst $srams {
    $inst setOrient MX
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($sram_y * $dbu)}]
    $inst setPlacementStatus FIRM
    puts [format "macro %s at %.2f %.2f MX, pins north" [$inst getName] $x $sram_y]
    set x [expr {$x + $sram_width + $sram_gap}]
}
set sram_top [expr {$sram_y + $sram_height}]

# Keep rows a halo clear of the lanes and SRAMs
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo
flow_progress "macros placed"

# Remove the rows of the channels between the lanes. No wire crosses a channel, and cells that
# spill into one from the crowded strip over the SRAMs draw wires into its mouth, where global
# routing then overflows.
set removed 0
for {set index 1} {$index < $lane_count} {incr index} {
    set x2 [expr {round(($core_left + $index * ($lane_width + $channel)) * $dbu)}]
    set x1 [expr {$x2 - round($channel * $dbu)}]
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {[$box xMin] >= $x1 && [$box xMax] <= $x2} {
            odb::dbRow_destroy $row
            incr removed
        }
    }
}
puts "floorplan: $removed rows removed from the channels"

# Place bits on the south edge from x1 at a given step, on the routing grid, and return the end
proc place_south {bits x1 step} {
    set x $x1
    foreach bit $bits {
        set track [expr {round($x / 0.48) * 0.48}]
        place_pin -pin_name $bit -layer $::south_pin_layer -location [list $track 0.5] -pin_size $::south_pin_size \
            -force_to_die_boundary
        set x [expr {$x + $step}]
    }
    return $x
}

# Place the sample pins under the west half of lane 0, where the input registers go
set bits [port_bits $pins_samples]
set first [expr {$core_left + $lane_width / 4}]
place_south $bits $first [expr {$lane_width / 2 / [llength $bits]}]

# Place the record pins and west of them the control pins at the pin pitch, west of the SRAMs, so
# that no wire has to cross the SRAMs, and the clocks, resets and test pins around the middle, or
# just west of the control pins where those reach past the middle. The record pins keep 50 um from
# the SRAMs, so that their wires turn south clear of the SRAMs' corner, where the pins of the low
# bits and their tie cells crowd Metal2.
set middle [expr {$die_width / 2}]
set record_bits [port_bits $pins_records]
set record_first [expr {$sram_left - 50.0 - [llength $record_bits] * $pin_pitch}]
place_south $record_bits $record_first $pin_pitch
set control_bits [port_bits $pins_control]
set control_first [expr {$record_first - 20.0 - [llength $control_bits] * $pin_pitch}]
place_south $control_bits $control_first $pin_pitch
set test_bits [port_bits $pins_test]
set test_first [expr {min($middle - [llength $test_bits] * $pin_pitch / 2, \
    $control_first - 20.0 - [llength $test_bits] * $pin_pitch)}]
place_south $test_bits $test_first $pin_pitch

# Place zone_event on the east edge, halfway between the SRAMs and the lanes
set east_y [expr {round(($sram_top + $lane_y) / 2 / 0.42) * 0.42}]
foreach bit [port_bits $pins_east] {
    place_pin -pin_name $bit -layer $east_pin_layer -location [list [expr {$die_width - 0.5}] $east_y] \
        -pin_size $east_pin_size -force_to_die_boundary
}
flow_progress "pins placed"

# Hold each lane's request and result registers in the strip under the west half of the lane,
# where its request and result pins are. Other cells may enter the regions.
set band_bottom [expr {$sram_top + $macro_halo}]
set index 0
foreach inst $lanes {
    set left [expr {double([lindex [$inst getLocation] 0]) / $dbu}]
    set region [odb::dbRegion_create $block lane${index}_registers]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region [expr {round($left * $dbu)}] [expr {round($band_bottom * $dbu)}] \
        [expr {round(($left + $lane_width / 2) * $dbu)}] [expr {round($lane_y * $dbu)}]
    set prefixes [lmap prefix $lane_register_prefixes { format $prefix $index }]
    set members 0
    foreach cell [$block getInsts] {
        set name [string map {\\ {}} [$cell getName]]
        foreach prefix $prefixes {
            if {[string equal -length [string length $prefix] $prefix $name]} {
                $region addInst $cell
                incr members
            }
        }
    }
    puts [format "region lane%d_registers: %d registers in %.2f %.2f %.2f %.2f" $index $members \
        $left $band_bottom [expr {$left + $lane_width / 2}] $lane_y]
    if {!$members} {
        error "floorplan: no registers of lane $index"
    }
    incr index
}

# Lay the power grid
source $flow_dir/zone_trigger/power.tcl
flow_progress "grid built"

top_report_utilization floorplan
flow_report_area floorplan
flow_save floorplan 1

# Zone trigger clock trees
source flow/common.tcl
source flow/zone_trigger/setup.tcl
source flow/zone_trigger/corners.tcl
top_open place 0
set_dont_use $dont_use
set_routing_layers -signal $signal_layers

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set site_step [expr {round($site_width * $dbu)}]

proc micron {value} {
    expr {round($value * $::dbu)}
}

# Find each lane's clock pin and the clk_smp multiplexer by query
set lane_pins {}
foreach name $lane_names {
    set iterm [[$block findInst $name] findITerm clk_smp]
    set box [$iterm getBBox]
    dict set lane_pins $name [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set lane_bottom [expr {double([$box yMin]) / $dbu}]
}
set mux [$block findInst u_clk_smp_mux.u_cell]
set mux_net [[$mux findITerm X] getNet]
set centre [expr {([tcl::mathop::+ {*}[dict values $lane_pins]]) / [dict size $lane_pins]}]
set lane_step [expr {([lindex [dict values $lane_pins] end] - [lindex [dict values $lane_pins] 0]) / ([dict size $lane_pins] - 1)}]
puts [format "trunk: lane clock pins at x %s um, y %.2f um, centre %.2f um, step %.2f um" \
    [join [lmap x [dict values $lane_pins] { format %.2f $x }] " "] $lane_bottom $centre $lane_step]

# Return the middle of a cell's foot in um
proc location_of_mux {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {double([$box yMin]) / $::dbu}]
}

# Return the row at x clear of the lanes' halo, nth from the top or, when negative, from the bottom
proc row_at {x nth} {
    set rows {}
    foreach row [$::block getRows] {
        set box [$row getBBox]
        if {[$box xMin] <= [micron $x] && [$box xMax] >= [micron $x] && [$box yMax] <= [micron [expr {$::lane_bottom - $::macro_halo}]]} {
            lappend rows [list [$box yMin] [$row getOrient]]
        }
    }
    set rows [lsort -integer -index 0 $rows]
    return [lindex $rows [expr {$nth < 0 ? -$nth - 1 : [llength $rows] - 1 - $nth}]]
}

# Place a cell centred at x on a row and fix it
proc place_fixed {inst x row} {
    lassign $row y orient
    set width [[$inst getMaster] getWidth]
    set left [expr {round(([micron $x] - $width / 2.0) / $::site_step) * $::site_step}]
    $inst setOrient $orient
    $inst setLocation $left $y
    $inst setPlacementStatus FIRM
}

# Add a fixed buffer driven by a net, and return the new net that it drives. The cell takes the net's
# name with a _buffer suffix, since a netlist cannot hold a cell and a net of one name.
set trunk_nets [list $mux_net]
set trunk_cells {}
proc trunk_buffer {name master input x row} {
    set inst [odb::dbInst_create $::block [[ord::get_db] findMaster $master] ${name}_buffer]
    set output [odb::dbNet_create $::block $name]
    $output setSigType CLOCK
    [$inst findITerm A] connect $input
    [$inst findITerm X] connect $output
    place_fixed $inst $x $row
    lappend ::trunk_nets $output
    lappend ::trunk_cells $inst
    return $output
}

# Move the multiplexer to the south centre, under the trunk's spine
set bottom_row [row_at $centre -1]
place_fixed $mux $centre $bottom_row
lappend trunk_cells $mux
puts [format "trunk: %s at %.2f %.2f" [$mux getName] \
    [expr {[lindex [$mux getLocation] 0] / double($dbu)}] [expr {[lindex [$mux getLocation] 1] / double($dbu)}]]

# Take the top's clk_smp sinks off the multiplexer's net, by place into west, centre and east groups
set groups {west {} centre {} east {}}
set lanes {}
set west_edge [dict get $lane_pins u_lane1]
set east_edge [dict get $lane_pins u_lane2]
foreach iterm [$mux_net getITerms] {
    if {[$iterm isOutputSignal]} {
        continue
    }
    set inst [$iterm getInst]
    if {[[$inst getMaster] getName] eq $lane_master} {
        dict set lanes [$inst getName] $iterm
        continue
    }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set group [expr {$x < $west_edge ? "west" : ($x > $east_edge ? "east" : "centre")}]
    dict lappend groups $group $iterm
}
foreach iterm [concat {*}[dict values $groups] {*}[dict values $lanes]] {
    $iterm disconnect
}
dict for {group iterms} $groups {
    puts "trunk: [llength $iterms] top sinks in the $group group"
}

# Build the trunk as an H-tree on the two rows under the lanes: root over the multiplexer, spine at
# the centre, a branch buffer under each inner lane pin, a split at each pair's midpoint and a
# driver for each lane pin. Every lane pin sits behind the same cells and the same wire lengths.
set trunk_cell sg13g2_buf_16
set tap_cell sg13g2_buf_16
set top_row [row_at $centre 0]
set tap_row [row_at $centre 1]
set offset [expr {double([[[ord::get_db] findMaster $trunk_cell] getWidth]) / $dbu + 1.0}]
set root [trunk_buffer clk_smp_trunk_root $trunk_cell $mux_net $centre [row_at $centre -2]]
set spine [trunk_buffer clk_smp_trunk_spine $trunk_cell $root $centre $top_row]
set taps [dict create]
dict set taps centre [trunk_buffer clk_smp_leaf_centre $tap_cell $spine $centre $tap_row]
foreach side {west east} sign {-1 1} pair {{u_lane0 u_lane1} {u_lane2 u_lane3}} {
    set inner [dict get $lane_pins [lindex $pair [expr {$side eq "west" ? 1 : 0}]]]
    set middle [expr {([dict get $lane_pins [lindex $pair 0]] + [dict get $lane_pins [lindex $pair 1]]) / 2}]
    set branch [trunk_buffer clk_smp_trunk_${side} $trunk_cell $spine [expr {$centre + $sign * $offset}] $top_row]
    set inner_net [trunk_buffer clk_smp_trunk_${side}_inner $trunk_cell $branch $inner $top_row]
    set split [trunk_buffer clk_smp_trunk_${side}_split $trunk_cell $inner_net $middle $top_row]
    dict set taps $side [trunk_buffer clk_smp_leaf_${side} $tap_cell $split $middle $tap_row]
    foreach lane $pair step {-1 1} {
        set net [trunk_buffer clk_smp_trunk_${lane} $trunk_cell $split [expr {$middle + $step * $offset}] $top_row]
        [dict get $lanes $lane] connect $net
    }
}
foreach {group net} $taps {
    foreach iterm [dict get $groups $group] {
        $iterm connect $net
    }
}
set taps_nets [dict values $taps]
set trunk_nets [lmap net $trunk_nets { if {$net in $taps_nets} continue; set net }]
global_connect
puts "trunk: [llength $trunk_cells] cells, [llength $trunk_nets] nets"
foreach inst $trunk_cells {
    lassign [$inst getLocation] x y
    puts [format "trunk: %-28s %-14s at %8.2f %7.2f" [$inst getName] [[$inst getMaster] getName] \
        [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}

# Route the trunk at double width and spacing on Metal4 and above
create_ndr -name clock_trunk -width *2 -spacing *2
foreach net $trunk_nets {
    assign_ndr -ndr clock_trunk -net [$net getName]
}
set_net_routing -layers Metal4-TopMetal1 [get_nets [lmap net $trunk_nets { $net getName }]]

# Lead clk_disp from its multiplexer to the middle of its sinks, which lie by the record SRAMs far
# east of it, through buffers at most 300 um apart on Metal4 and above. A tree that the builder
# starts at the multiplexer drives these long wires from small buffers on the lower layers, and
# arrives far later once routed than the placement estimate shows.
set disp_mux [$block findInst u_clk_disp_mux.u_cell]
set disp_net [[$disp_mux findITerm X] getNet]
set disp_loads {}
set xs {}
set ys {}
foreach iterm [$disp_net getITerms] {
    if {[$iterm isOutputSignal]} {
        continue
    }
    lappend disp_loads $iterm
    lassign [$iterm getAvgXY] found x y
    lappend xs $x
    lappend ys $y
}
foreach iterm $disp_loads {
    $iterm disconnect
}
lassign [location_of_mux $disp_mux] mux_x mux_y
set sink_x [expr {double([tcl::mathop::+ {*}$xs]) / [llength $xs] / $dbu}]
set sink_y [expr {double([tcl::mathop::+ {*}$ys]) / [llength $ys] / $dbu}]
set run [expr {abs($sink_y - $mux_y) + abs($sink_x - $mux_x)}]
set stages [expr {max(2, int(ceil($run / 300.0)) + 1)}]
set net $disp_net
set disp_nets [list $disp_net]
for {set stage 0} {$stage < $stages} {incr stage} {
    set along [expr {$run * $stage / ($stages - 1)}]
    set rise [expr {abs($sink_y - $mux_y)}]
    if {$along <= $rise} {
        set x $mux_x
        set y [expr {$mux_y + ($sink_y > $mux_y ? $along : -$along)}]
    } else {
        set x [expr {$mux_x + ($sink_x > $mux_x ? 1 : -1) * ($along - $rise)}]
        set y $sink_y
    }
    set name [expr {$stage == $stages - 1 ? "clk_disp_tap" : "clk_disp_trunk_$stage"}]
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $trunk_cell] ${name}_buffer]
    set output [odb::dbNet_create $block $name]
    $output setSigType CLOCK
    [$inst findITerm A] connect $net
    [$inst findITerm X] connect $output
    set width [[$inst getMaster] getWidth]
    $inst setLocation [expr {round(([micron $x] - $width / 2.0) / $site_step) * $site_step}] [micron $y]
    $inst setPlacementStatus PLACED
    lappend trunk_cells $inst
    set net $output
    if {$stage < $stages - 1} {
        lappend disp_nets $output
    }
}
set disp_tap $net
foreach iterm $disp_loads {
    $iterm connect $disp_tap
}
global_connect
puts [format "trunk: clk_disp from %.2f %.2f to %d sinks around %.2f %.2f in %d buffers" \
    $mux_x $mux_y [llength $disp_loads] $sink_x $sink_y $stages]
foreach net $disp_nets {
    assign_ndr -ndr clock_trunk -net [$net getName]
}
set_net_routing -layers Metal4-TopMetal1 [get_nets [lmap net $disp_nets { $net getName }]]

# Legalize the cells around the fixed trunk and the clk_disp buffers
detailed_placement
flow_progress "trunk built"

# Split the sinks of each clock gate into clusters at most 250 um across, halving the longer side,
# and give each further cluster its own copy of the gate at its middle. A gate whose registers lie
# far apart drives long tree nets, which the sign-off extraction reads slower than the flow's, and
# fast-corner hold then fails behind them.
set cluster_span 250.0
proc split_cluster {points} {
    set xs [lmap point $points { lindex $point 1 }]
    set ys [lmap point $points { lindex $point 2 }]
    set dx [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set dy [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {$dx + $dy <= $::cluster_span || [llength $points] < 2} {
        return [list $points]
    }
    set sorted [lsort -real -index [expr {$dx >= $dy ? 1 : 2}] $points]
    set half [expr {[llength $sorted] / 2}]
    concat [split_cluster [lrange $sorted 0 [expr {$half - 1}]]] [split_cluster [lrange $sorted $half end]]
}

set gates {}
foreach inst [$block getInsts] {
    if {[string match sg13g2_*lgcp_* [[$inst getMaster] getName]]} {
        lappend gates [$inst getName]
    }
}
set copies 0
foreach name $gates {
    set gate [$block findInst $name]
    set gated [[$gate findITerm GCLK] getNet]
    set points {}
    foreach iterm [$gated getITerms] {
        if {![$iterm isOutputSignal]} {
            lassign [$iterm getAvgXY] found x y
            lappend points [list $iterm [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
        }
    }
    if {![llength $points]} {
        continue
    }
    set clusters [split_cluster $points]
    set index 0
    foreach cluster $clusters {
        if {$index == 0} {
            set inst $gate
        } else {
            set inst [odb::dbInst_create $block [$gate getMaster] ${name}_copy$index]
            foreach pin {CLK GATE SCE} {
                [$inst findITerm $pin] connect [[$gate findITerm $pin] getNet]
            }
            set net [odb::dbNet_create $block ${name}_gclk_copy$index]
            $net setSigType CLOCK
            [$inst findITerm GCLK] connect $net
            foreach point $cluster {
                [lindex $point 0] disconnect
                [lindex $point 0] connect $net
            }
            incr copies
        }
        set x [expr {[tcl::mathop::+ {*}[lmap point $cluster { lindex $point 1 }]] / [llength $cluster]}]
        set y [expr {[tcl::mathop::+ {*}[lmap point $cluster { lindex $point 2 }]] / [llength $cluster]}]
        $inst setLocation [expr {round($x / $site_width) * $site_step}] [expr {round($y * $dbu)}]
        $inst setPlacementStatus PLACED
        incr index
    }
    if {[llength $clusters] > 1} {
        puts [format "gates: %s split into %d clusters of %s sinks" $name [llength $clusters] \
            [join [lmap cluster $clusters { llength $cluster }] /]]
    }
}
global_connect
detailed_placement
puts "gates: [llength $gates] clock gates, $copies copies added"

# Collect the output nets of the clock gates behind a net
proc gated_nets {net} {
    set found {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isOutputSignal] && [string match sg13g2_*lgcp_* [[$inst getMaster] getName]]} {
            set gated [[$inst findITerm GCLK] getNet]
            lappend found $gated {*}[gated_nets $gated]
        }
    }
    return $found
}

# Build the trees behind the clock gates first, so that the leaf trees under the taps and the
# clk_cfg and clk_disp trees from their multiplexers are balanced with the time behind each gate
set roots [dict create]
dict for {group net} $taps {
    dict set roots $group [list clk_smp $net]
}
dict set roots clk_cfg [list clk_cfg [[[$block findInst u_clk_cfg_mux.u_cell] findITerm X] getNet]]
dict set roots clk_disp [list clk_disp $disp_tap]
set gated {}
dict for {group root} $roots {
    lappend gated {*}[lmap net [gated_nets [lindex $root 1]] { $net getName }]
}
set tree_options {-sink_clustering_size 8 -root_buf sg13g2_buf_16 -buf_list {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}}
clock_tree_synthesis -clk_nets $gated {*}$tree_options
clock_tree_synthesis -clk_nets [lmap root [dict values $roots] { [lindex $root 1] getName }] {*}$tree_options
flow_progress "leaf trees built"
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Measure the mean arrival of each group, and of the lane registers behind the pins, at the slow
# corner. The lane's view gives its latest register, which stands for the lane registers.
proc group_mean {group} {
    lassign [dict get $::roots $group] clock net
    lindex [group_arrivals [clock_sinks $net] $clock slow] 0
}
proc lane_mean {} {
    set times [lmap name $::lane_names { lindex [lane_arrivals $name] 2 }]
    expr {[tcl::mathop::+ {*}$times] / [llength $times]}
}
set natural [dict create]
foreach group [dict keys $roots] {
    dict set natural $group [group_mean $group]
}
set lane_registers [lane_mean]
set target [tcl::mathfunc::max $lane_registers {*}[dict values $natural]]
puts [format "tree: lane registers at %.3f ns, groups at %s ns, target %.3f ns" $lane_registers \
    [join [lmap {group time} $natural { format "%s %.3f" $group $time }] ", "] $target]

# Add delay cells ahead of each point until a measure reaches the target. Each step keeps the cell
# that comes nearest to the target without passing it.
set pad_tolerance 0.025
set pad_cells {
    sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd1_1
    sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16
}
set pad_count 0
proc pad_step {points cell} {
    foreach point $points {
        lassign $point option object location
        insert_buffer -buffer_cell $cell $option $object -location $location \
            -buffer_name clock_pad_$::pad_count -net_name clock_pad_net_$::pad_count
        incr ::pad_count
    }
    estimate_parasitics -placement
}
proc pad_delay {points measure target} {
    set mean [{*}$measure]
    set added 0
    while {$target - $mean > $::pad_tolerance} {
        set best ""
        set best_time $mean
        foreach cell $::pad_cells {
            begin_trial
            pad_step $points $cell
            set after [{*}$measure]
            end_trial -undo
            if {$after <= $target + $::pad_tolerance && $after > $best_time} {
                set best $cell
                set best_time $after
            }
        }
        if {$best eq ""} {
            break
        }
        pad_step $points $best
        set mean [{*}$measure]
        incr added
    }
    return [list $mean $added]
}

proc location_of {inst {dx 0.0}} {
    lassign [$inst getLocation] x y
    list [expr {double($x) / $::dbu + $dx}] [expr {double($y) / $::dbu}]
}

# Delay each SRAM clock pin to its planned offset from the mean arrival of its group's registers.
# The tree builder drives the record SRAMs' pins from near its root, up to 1 ns ahead of the
# registers behind the clock gates. The write clock keeps most of that lead as a scheduled group,
# because the write pins' hold time at the slow corner is about 1 ns and would otherwise take hold
# cells on the write data, which is on its setup path. The read clock goes to the registers' mean.
dict for {group root} $roots {
    lassign $root clock net
    set sinks [clock_sinks $net]
    set registers [lindex [group_arrivals $sinks $clock slow] 0]
    foreach iterm $sinks {
        set inst [$iterm getInst]
        if {![[$inst getMaster] isBlock] || [[$inst getMaster] getName] eq $lane_master} {
            continue
        }
        set pin_name [[$iterm getMTerm] getName]
        set offset [dict get $sram_clock_offsets $pin_name]
        lassign [$iterm getAvgXY] found x y
        set pin "[$inst getName]/$pin_name"
        set point [list -load_pins [get_pins $pin] [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu + 8.0}]]]
        lassign [pad_delay [list $point] [list clock_arrival $iterm $clock slow] [expr {$registers + $offset}]] mean added
        puts [format "tree: %s padded by %d cells to %.3f ns, offset %.3f ns from its registers at %.3f ns, plan %.2f ns" \
            $pin $added $mean [expr {$mean - $registers}] $registers $offset]
    }
}

# Clock the second stage of each synchronizer whose reset crosses the die from its leaf tree's root,
# padded to the planned offset, so that the release leaves early. Its loads reach the far lanes and
# the record FIFO's write side through long repeater chains, while removal at the fast corner has
# time to spare.
foreach name $early_reset_stages {
    set iterm [[$block findInst $name] findITerm CLK]
    set root ""
    dict for {group candidate} $roots {
        if {$iterm in [clock_sinks [lindex $candidate 1]]} {
            lassign $candidate clock root
        }
    }
    if {$root eq ""} {
        error "tree: $name is on no clk_smp or clk_cfg tree"
    }
    set registers [lindex [group_arrivals [clock_sinks $root] $clock slow] 0]
    $iterm disconnect
    $iterm connect $root
    estimate_parasitics -placement
    lassign [$iterm getAvgXY] found x y
    set point [list -load_pins [get_pins "$name/CLK"] [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu + 8.0}]]]
    lassign [pad_delay [list $point] [list clock_arrival $iterm $clock slow] [expr {$registers + $early_reset_offset}]] mean added
    puts [format "tree: %s/CLK on the root %s, padded by %d cells to %.3f ns, offset %.3f ns from its registers, plan %.2f ns" \
        $name [$root getName] $added $mean [expr {$mean - $registers}] $early_reset_offset]
}

# Pad the four lane branches alike ahead of their drivers, where the lanes' own insertion falls short
# of the top's trees, and each top group ahead of its root. A second round takes up what the first
# moved upstream.
set pad_points [dict create]
foreach lane [dict keys $lanes] {
    set driver [$block findInst clk_smp_trunk_${lane}_buffer]
    dict lappend pad_points lanes [list -load_pins [get_pins clk_smp_trunk_${lane}_buffer/A] [location_of $driver -14.0]]
}
foreach group [dict keys $roots] {
    set net [lindex [dict get $roots $group] 1]
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        } else {
            lappend loads "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        }
    }
    if {[dict exists $taps $group] || $group eq "clk_disp"} {
        set loads [list "[$driver getName]/A"]
    }
    dict lappend pad_points $group [list -load_pins [get_pins $loads] [location_of $driver 14.0]]
}
foreach round {1 2} {
    dict for {group points} $pad_points {
        set measure [expr {$group eq "lanes" ? "lane_mean" : [list group_mean $group]}]
        lassign [pad_delay $points $measure $target] mean added
        puts [format "tree: round %d, %s padded by %d cells, at %.3f ns" $round $group $added $mean]
    }
}

detailed_placement
estimate_parasitics -placement
flow_progress "padded"

# Keep the clock network as built through the repairs
set clock_cells {}
set clock_nets {}
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [sta::is_clock [get_pins [string map {\\ {}} \
            "[$inst getName]/[[$iterm getMTerm] getName]"]]]} {
            lappend clock_cells [$inst getName]
            lappend clock_nets [[$iterm getNet] getName]
        }
    }
}
set_dont_touch [get_cells $clock_cells]
set_dont_touch [get_nets $clock_nets]

# Route the clock nets first and near their shortest, the trunk's matching nets of the four lane
# branches to equal length
foreach name $clock_nets {
    set xs {}
    set ys {}
    foreach iterm [[$block findNet $name] getITerms] {
        lassign [$iterm getAvgXY] found x y
        lappend xs $x
        lappend ys $y
    }
    set length [expr {double([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
        + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / $dbu}]
    set_net_routing -max_length [expr {round(1.3 * $length + 20.0)}] [get_nets $name]
}
foreach level {{clk_smp_trunk_west clk_smp_trunk_east} {clk_smp_trunk_west_inner clk_smp_trunk_east_inner}
    {clk_smp_trunk_u_lane0 clk_smp_trunk_u_lane1 clk_smp_trunk_u_lane2 clk_smp_trunk_u_lane3}} {
    set_net_routing -match_length 5.0 [get_nets $level]
}
puts "tree: [llength $clock_cells] cells and [llength $clock_nets] nets of the clock network kept"

top_report_arrivals clock
top_report_utilization clock
flow_report_area clock
flow_save clock 1


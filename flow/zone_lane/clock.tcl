# Zone lane clock tree and repair
source flow/common.tcl
source flow/zone_lane/setup.tcl
source flow/zone_lane/corners.tcl
lane_open_corners place
set_dont_use $dont_use
set_routing_layers -signal $signal_layers
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set clock_net [[$block findBTerm clk_smp] getNet]

# Take the macros' clock pins off clk_smp, so that the tree builder balances the registers alone. In
# name order, zone A's pair comes first.
set macro_pins {}
set macro_net [odb::dbNet_create $block sram_clk]
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [flow_macros]] {
    set iterm [$inst findITerm A_CLK]
    $iterm disconnect
    $iterm connect $macro_net
    lappend macro_pins $iterm
}

# Build the register tree, clock gates included. IHP's fanout limit of 8 binds the leaves.
set tree_buffers {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
clock_tree_synthesis -buf_list $tree_buffers -root_buf sg13g2_buf_16 -sink_clustering_size 8 -max_skew 0.15
flow_progress "register tree built"

# Drive each band's pair of macros by a chain of two inverters of its own from the clock port, so that
# A_CLK arrives the scheduled offset ahead of the registers. The tree builder ignores latency set on
# pins, and would balance the macros with the registers.
proc macro_branch {name points loads} {
    global block dbu clock_net branch_cells branch_nets
    set net $clock_net
    set index 0
    foreach point $points {
        lassign $point x y master
        set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] ${name}_stage_$index]
        $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
        $inst setPlacementStatus PLACED
        [$inst findITerm A] connect $net
        set net [odb::dbNet_create $block ${name}_$index]
        $net setSigType CLOCK
        [$inst getFirstOutput] connect $net
        lappend branch_cells ${name}_stage_$index
        lappend branch_nets ${name}_$index
        incr index
    }
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $net
    }
}

proc pin_center {box} {
    list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]
}

# Place each chain's first inverter beside the clock pin, and its second in the band between its pair,
# halfway up to their clock pins
set branch_cells {}
set branch_nets {}
lassign [pin_center [[$block findBTerm clk_smp] getBBox]] clock_x clock_y
foreach band {a b} pins [list [lrange $macro_pins 0 1] [lrange $macro_pins 2 3]] side {-4 4} {
    lassign [pin_center [[lindex $pins 0] getBBox]] first_x macro_y
    lassign [pin_center [[lindex $pins 1] getBBox]] second_x
    set first [list [expr {$clock_x + $side}] [expr {$clock_y + 12}] sg13g2_inv_8]
    set second [list [expr {($first_x + $second_x) / 2}] [expr {($clock_y + $macro_y) / 2}] sg13g2_inv_16]
    macro_branch sram_clk_$band [list $first $second] $pins
}

# Legalize the branches and keep later repairs off them
odb::dbNet_destroy $macro_net
detailed_placement
set_dont_touch $branch_cells
set_dont_touch $branch_nets

# Keep the branches' long wires on the two upper signal layers, whose resistance is lowest
set_net_routing -layers Metal4-Metal5 $branch_nets
flow_progress "macro branches built"

# Time the tree with the port budgets that follow it
lane_follow_tree
estimate_parasitics -placement
set macro_clock_pins [lmap iterm $macro_pins { get_pins [[$iterm getInst] getName]/A_CLK }]

# Size the first inverter of both branches so that the offset comes nearest the plan. The branches'
# delay follows their long wires and the cell views, and the register tree's insertion does not.
# Aim 60 ps later than the plan, since the routed wires take about 30 ps off the offset and the
# top's placements about 30 ps more.
set macro_plan -0.70
set macro_aim [expr {$macro_plan + 0.06}]
set best_master ""
unset_dont_touch $branch_cells
foreach master {sg13g2_inv_8 sg13g2_inv_4 sg13g2_inv_2 sg13g2_inv_1} {
    foreach band {a b} {
        [$block findInst sram_clk_${band}_stage_0] swapMaster [[ord::get_db] findMaster $master]
    }
    estimate_parasitics -placement
    set offset [expr {[lane_mean_arrival $macro_clock_pins slow] - [lane_mean_arrival [lane_register_clock_pins] slow]}]
    puts [format "offset: first inverter %s, A_CLK %.3f ns from the registers" $master $offset]
    if {$best_master eq "" || abs($offset - $macro_aim) < abs($best_offset - $macro_aim)} {
        set best_master $master
        set best_offset $offset
    }
}
foreach band {a b} {
    [$block findInst sram_clk_${band}_stage_0] swapMaster [[ord::get_db] findMaster $best_master]
}
detailed_placement
set_dont_touch $branch_cells
estimate_parasitics -placement
puts "offset: first inverter $best_master kept"
lane_report_tree slow
lane_report_offset slow $macro_clock_pins $macro_plan
flow_report_timing tree

# Repair limits and setup at both corners. The margin covers the routed wires and the sign-off's
# rules, which take 12% more capacitance than the estimates.
repair_design -cap_margin 25 -slew_margin 20
repair_timing -setup
flow_progress "setup repaired"

# Repair hold at both corners, with the margin that the SRAM inputs need
repair_timing -hold -hold_margin 0.1
lane_report_hold_cells clock
flow_progress "hold repaired"

# Legalize and report at both corners
detailed_placement
check_placement -verbose
estimate_parasitics -placement
lane_report_tree slow
lane_report_tree fast
lane_report_offset slow $macro_clock_pins $macro_plan
lane_report_offset fast $macro_clock_pins $macro_plan
flow_report_timing clock
lane_report_corners clock
flow_report_area clock
flow_save clock

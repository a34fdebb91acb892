# Zone lane settings

# Floorplan
set sram_master RM_IHPSG13_1P_256x64_c2_bm_bist
set target_utilization 0.52

# Core height fixed at RTL freeze: 813,603 um2 at 52% over a core 706.56 um wide, in whole rows
set frozen_core_height 1152.90

# Bands of zone A's and zone B's pairs
set band_widths {105.0 105.0}
set macro_halo 5.0
set side_gap $macro_halo
set middle_gap [expr {2 * $macro_halo}]
set die_margin_x 4.80
set die_margin_y 7.56
set site CoreSite
set site_width 0.48
set row_height 3.78

# Pin sides of the macros from west to east, whose names sort zone A first and low rows first
set macro_pin_sides {east west east west}

# Pins on the south edge from west to east by interface, with the clock and reset at the middle
set pins_west {
    req_valid req_addr req_row_min req_row_max
    res_valid res_a_hit res_a_first res_a_last res_b_hit res_b_first res_b_last
}
set pins_middle {clk_smp rst_smp_n}
set pins_east {
    zone_valid zone_write zone_addr zone_wdata zone_wstrb zone_rvalid zone_rdata
    scan_en scan_in scan_out
}
set pin_layer Metal2
set pin_size {0.30 1.00}

# Signal layers
set signal_layers Metal2-Metal5
set layer_adjustment 0.3

# Placement
set place_density 0.60

# Scan
set scan_chains 2
set scan_enable scan_en
set scan_inputs {scan_in[0] scan_in[1]}
set scan_outputs {scan_out[0] scan_out[1]}
set scan_offset_groups {}

# Fill without decap cells, which break rule M1.b next to some cells
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# Cells that repairs may not use
set dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_ebufn* sg13g2_einvn* sg13g2_antennanp sg13g2_fill* sg13g2_decap*}

# Slew that the stages keep on every net, far under the library's 2.5 ns. A slower edge on a long
# net costs more at sign-off, whose extraction adds the vias' resistance, than the flow's timer reads.
set max_slew 0.75

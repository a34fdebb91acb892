# Zone trigger settings

# Floorplan
set lane_master zone_lane
set lane_names {u_lane0 u_lane1 u_lane2 u_lane3}
set lane_orient R0
set lane_channel 30.0
set sram_master RM_IHPSG13_2P_256x32_c2_bm_bist
set sram_gap 10.0
set macro_halo 5.0
set target_utilization 0.54

# Core height fixed at RTL freeze: four lanes and 861,380 um2 at 54% over a core 2,953.92 um wide, in whole rows
set frozen_core_height 1425.06

set die_margin_x 4.80
set die_margin_y 7.56
set site CoreSite
set site_width 0.48
set row_height 3.78

# Pins on the south edge from west to east by interface, zone_event on the east edge
set pins_samples {smp_data smp_valid smp_start}
set pins_test {
    clk_smp clk_cfg clk_disp clk_scan rst_smp_n rst_cfg_n rst_disp_n
    scan_mode scan_en scan_in scan_out
}
set pins_control {
    s_axi_awaddr s_axi_awvalid s_axi_awready s_axi_wdata s_axi_wstrb s_axi_wvalid s_axi_wready
    s_axi_bresp s_axi_bvalid s_axi_bready s_axi_araddr s_axi_arvalid s_axi_arready
    s_axi_rdata s_axi_rresp s_axi_rvalid s_axi_rready
}
set pins_records {rec_data rec_valid rec_ready}
set pins_east {zone_event}
set south_pin_layer Metal2
set south_pin_size {0.30 1.00}
set east_pin_layer Metal3
set east_pin_size {1.00 0.30}
set pin_pitch 2.40

# Signal layers, with some room kept on Metal2, the pin layer, for the detailed router
set signal_layers Metal2-TopMetal1
set layer_adjustments {Metal2 0.3 Metal3 0.0 Metal4 0.0 Metal5 0.0 TopMetal1 0.0}

# Slew that the stages keep on every net, far under the library's 2.5 ns. A slower edge on a long
# net costs more at sign-off, whose extraction adds the vias' resistance, than the flow's timer reads.
set max_slew 0.75

# Scheduled offsets of the record SRAMs' clock pins from their registers' mean arrival, at the slow
# corner: the write clock early, the read clock at the mean
set sram_clock_offsets {A_CLK -0.60 B_CLK 0.0}

# Second stages of the reset synchronizers that release the lanes and the record FIFO's write side,
# clocked early by this offset at the slow corner
set early_reset_stages {u_rst_smp.stage2_q$_DFF_PN0_ u_rst_fifo_wr.stage2_q$_DFF_PN0_}
set early_reset_offset -0.50

# Placement, with each lane's request and result registers under that lane's pins
set place_density 0.65
set lane_register_prefixes {u_sample_front.u_crossbar.lane[%d]. u_trigger_back.u_result_align.result_lane[%d].}

# Scan chains of the top, in the order that the stitch builds them: the trees sorted by the name of
# their multiplexer (clk_cfg, clk_disp, clk_smp), and the chains of a tree by location from west.
# The stitch shares the chains by flop count, so placement checks each chain's tree.
set scan_chains 4
set scan_enable scan_en
set scan_inputs {scan_in[10] scan_in[11] scan_in[8] scan_in[9]}
set scan_outputs {scan_out[10] scan_out[11] scan_out[8] scan_out[9]}
set scan_trees {scan_in[8] u_clk_smp_mux scan_in[9] u_clk_smp_mux scan_in[10] u_clk_cfg_mux scan_in[11] u_clk_disp_mux}
set scan_offset_groups {}

# Cells that repairs may not use
set dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_ebufn* sg13g2_einvn* sg13g2_antennanp sg13g2_fill* sg13g2_decap*}

# Report standard-cell and macro area over the core less the lane outlines
proc top_report_utilization {tag} {
    lassign [flow_areas] cells macros
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set core [expr {double([[ord::get_db_core] area]) / $dbu / $dbu}]
    set lanes 0.0
    foreach inst [flow_macros] {
        set master [$inst getMaster]
        if {[$master getName] eq $::lane_master} {
            set lanes [expr {$lanes + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
        }
    }
    set srams [expr {$macros - $lanes}]
    puts [format "utilization %s: cells %.0f um2 + SRAMs %.0f um2 over core %.0f um2 less lanes %.0f um2, %.1f%%" \
        $tag $cells $srams $core $lanes [expr {100.0 * ($cells + $srams) / ($core - $lanes)}]]
}

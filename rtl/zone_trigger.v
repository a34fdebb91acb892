// Zone trigger engine
module zone_trigger #(
    parameter ROWS = 128
) (
    input  wire        clk_smp,
    input  wire        clk_cfg,
    input  wire        clk_disp,
    input  wire        clk_scan,
    input  wire        rst_smp_n,
    input  wire        rst_cfg_n,
    input  wire        rst_disp_n,
    input  wire        scan_mode,
    input  wire        scan_en,
    input  wire [11:0] scan_in,
    output wire [11:0] scan_out,

    input  wire [31:0] smp_data,
    input  wire        smp_valid,
    input  wire        smp_start,

    input  wire [15:0] s_axi_awaddr,
    input  wire        s_axi_awvalid,
    output wire        s_axi_awready,
    input  wire [31:0] s_axi_wdata,
    input  wire [3:0]  s_axi_wstrb,
    input  wire        s_axi_wvalid,
    output wire        s_axi_wready,
    output wire [1:0]  s_axi_bresp,
    output wire        s_axi_bvalid,
    input  wire        s_axi_bready,
    input  wire [15:0] s_axi_araddr,
    input  wire        s_axi_arvalid,
    output wire        s_axi_arready,
    output wire [31:0] s_axi_rdata,
    output wire [1:0]  s_axi_rresp,
    output wire        s_axi_rvalid,
    input  wire        s_axi_rready,

    output wire [63:0] rec_data,
    output wire        rec_valid,
    input  wire        rec_ready,

    output wire        zone_event
);

    // Clock trees
    wire clk_smp_tree;
    wire clk_cfg_tree;
    wire clk_disp_tree;

    clock_mux u_clk_smp_mux (
        .clk_func (clk_smp),
        .clk_test (clk_scan),
        .select   (scan_mode),
        .clk_out  (clk_smp_tree)
    );

    clock_mux u_clk_cfg_mux (
        .clk_func (clk_cfg),
        .clk_test (clk_scan),
        .select   (scan_mode),
        .clk_out  (clk_cfg_tree)
    );

    clock_mux u_clk_disp_mux (
        .clk_func (clk_disp),
        .clk_test (clk_scan),
        .select   (scan_mode),
        .clk_out  (clk_disp_tree)
    );

    // Reset synchronizers
    wire rst_smp_sync_n;
    wire rst_cfg_sync_n;
    wire rst_disp_sync_n;
    wire rst_fifo_wr_n;
    wire rst_fifo_rd_n;
    wire rst_fifo_n = rst_smp_n & rst_disp_n;

    reset_sync u_rst_smp (
        .clk       (clk_smp_tree),
        .rst_n_in  (rst_smp_n),
        .scan_mode (scan_mode),
        .rst_n_out (rst_smp_sync_n)
    );

    reset_sync u_rst_cfg (
        .clk       (clk_cfg_tree),
        .rst_n_in  (rst_cfg_n),
        .scan_mode (scan_mode),
        .rst_n_out (rst_cfg_sync_n)
    );

    reset_sync u_rst_disp (
        .clk       (clk_disp_tree),
        .rst_n_in  (rst_disp_n),
        .scan_mode (scan_mode),
        .rst_n_out (rst_disp_sync_n)
    );

    reset_sync u_rst_fifo_wr (
        .clk       (clk_smp_tree),
        .rst_n_in  (rst_fifo_n),
        .scan_mode (scan_mode),
        .rst_n_out (rst_fifo_wr_n)
    );

    reset_sync u_rst_fifo_rd (
        .clk       (clk_disp_tree),
        .rst_n_in  (rst_fifo_n),
        .scan_mode (scan_mode),
        .rst_n_out (rst_fifo_rd_n)
    );

    // Top chains are stitched after placement
    assign scan_out[11:8] = 4'b0000;

    // Settings between the domains
    wire        enable;
    wire        abort;
    wire        bank_next;
    wire        start_taken;
    wire        commit_busy;
    wire        stopped;
    wire        active;

    wire [15:0] holding_gain;
    wire [15:0] holding_offset;
    wire [32:0] holding_step;
    wire [5:0]  holding_rule;
    wire [23:0] holding_holdoff_a;
    wire [23:0] holding_holdoff_b;
    wire [15:0] committed_gain;
    wire [15:0] committed_offset;
    wire [32:0] committed_step;
    wire [5:0]  committed_rule;
    wire [23:0] committed_holdoff_a;
    wire [23:0] committed_holdoff_b;

    wire [15:0] start_gain;
    wire [15:0] start_offset;
    wire [32:0] bank0_step;
    wire [32:0] bank1_step;
    wire [33:0] bank0_step3;
    wire [33:0] bank1_step3;
    wire [5:0]  bank0_rule;
    wire [5:0]  bank1_rule;
    wire [23:0] bank0_holdoff_a;
    wire [23:0] bank1_holdoff_a;
    wire [23:0] bank0_holdoff_b;
    wire [23:0] bank1_holdoff_b;

    wire        control_request;
    wire        control_commit;
    wire        control_abort;
    wire        control_acknowledge;
    wire        control_refused;

    wire        zone_request;
    wire        zone_write;
    wire [14:2] zone_offset;
    wire [31:0] zone_wdata;
    wire [3:0]  zone_wstrb;
    wire        zone_acknowledge;
    wire        zone_failed;
    wire [31:0] zone_rdata;

    wire        clear_request;
    wire [31:0] count_samples;
    wire [31:0] count_columns;
    wire [31:0] count_waves;
    wire [31:0] count_cuts;
    wire [31:0] count_events;
    wire [31:0] count_dropped;

    // Pipeline between the units
    wire [2:0]  samples_added;
    wire        wave_open;
    wire        front_busy;
    wire [3:0]  lane_req_valid;
    wire [31:0] lane_req_addr;
    wire [27:0] lane_req_row_min;
    wire [27:0] lane_req_row_max;
    wire [3:0]  lane_req_late;
    wire        blk_valid;
    wire        blk_start;
    wire        blk_bank;
    wire        blk_last;
    wire        blk_cut;

    wire [3:0]  lane_res_valid;
    wire [3:0]  lane_res_a_hit;
    wire [27:0] lane_res_a_first;
    wire [27:0] lane_res_a_last;
    wire [3:0]  lane_res_b_hit;
    wire [27:0] lane_res_b_first;
    wire [27:0] lane_res_b_last;

    wire [3:0]   lane_zone_valid;
    wire         lane_zone_write;
    wire [10:0]  lane_zone_addr;
    wire [31:0]  lane_zone_wdata;
    wire [3:0]   lane_zone_wstrb;
    wire [3:0]   lane_zone_rvalid;
    wire [127:0] lane_zone_rdata;

    wire [2:0]  columns_added;
    wire        wave_ended;
    wire        wave_cut;
    wire        event_raised;
    wire [2:0]  record_dropped_count;
    wire        back_busy;
    wire        fifo_wr_in_reset;

    // Control on clk_cfg
    control_regs #(
        .ROWS (ROWS)
    ) u_control_regs (
        .clk                 (clk_cfg_tree),
        .rst_n               (rst_cfg_sync_n),
        .scan_en             (scan_en),
        .s_axi_awaddr        (s_axi_awaddr),
        .s_axi_awvalid       (s_axi_awvalid),
        .s_axi_awready       (s_axi_awready),
        .s_axi_wdata         (s_axi_wdata),
        .s_axi_wstrb         (s_axi_wstrb),
        .s_axi_wvalid        (s_axi_wvalid),
        .s_axi_wready        (s_axi_wready),
        .s_axi_bresp         (s_axi_bresp),
        .s_axi_bvalid        (s_axi_bvalid),
        .s_axi_bready        (s_axi_bready),
        .s_axi_araddr        (s_axi_araddr),
        .s_axi_arvalid       (s_axi_arvalid),
        .s_axi_arready       (s_axi_arready),
        .s_axi_rdata         (s_axi_rdata),
        .s_axi_rresp         (s_axi_rresp),
        .s_axi_rvalid        (s_axi_rvalid),
        .s_axi_rready        (s_axi_rready),
        .smp_rst_n           (rst_smp_sync_n),
        .fifo_wr_in_reset    (fifo_wr_in_reset),
        .stopped             (stopped),
        .active              (active),
        .commit_busy         (commit_busy),
        .count_samples       (count_samples),
        .count_columns       (count_columns),
        .count_waves         (count_waves),
        .count_cuts          (count_cuts),
        .count_events        (count_events),
        .count_dropped       (count_dropped),
        .clear_request       (clear_request),
        .enable              (enable),
        .holding_gain        (holding_gain),
        .holding_offset      (holding_offset),
        .holding_step        (holding_step),
        .holding_rule        (holding_rule),
        .holding_holdoff_a   (holding_holdoff_a),
        .holding_holdoff_b   (holding_holdoff_b),
        .committed_gain      (committed_gain),
        .committed_offset    (committed_offset),
        .committed_step      (committed_step),
        .committed_rule      (committed_rule),
        .committed_holdoff_a (committed_holdoff_a),
        .committed_holdoff_b (committed_holdoff_b),
        .control_request     (control_request),
        .control_commit      (control_commit),
        .control_abort       (control_abort),
        .control_acknowledge (control_acknowledge),
        .control_refused     (control_refused),
        .zone_request        (zone_request),
        .zone_write          (zone_write),
        .zone_offset         (zone_offset),
        .zone_wdata          (zone_wdata),
        .zone_wstrb          (zone_wstrb),
        .zone_acknowledge    (zone_acknowledge),
        .zone_failed         (zone_failed),
        .zone_rdata          (zone_rdata)
    );

    // Setting banks on clk_smp
    setting_banks u_setting_banks (
        .clk                 (clk_smp_tree),
        .rst_n               (rst_smp_sync_n),
        .scan_en             (scan_en),
        .holding_gain        (holding_gain),
        .holding_offset      (holding_offset),
        .holding_step        (holding_step),
        .holding_rule        (holding_rule),
        .holding_holdoff_a   (holding_holdoff_a),
        .holding_holdoff_b   (holding_holdoff_b),
        .committed_gain      (committed_gain),
        .committed_offset    (committed_offset),
        .committed_step      (committed_step),
        .committed_rule      (committed_rule),
        .committed_holdoff_a (committed_holdoff_a),
        .committed_holdoff_b (committed_holdoff_b),
        .control_request     (control_request),
        .control_commit      (control_commit),
        .control_abort       (control_abort),
        .control_acknowledge (control_acknowledge),
        .control_refused     (control_refused),
        .start_taken         (start_taken),
        .bank_next           (bank_next),
        .abort               (abort),
        .commit_busy         (commit_busy),
        .start_gain          (start_gain),
        .start_offset        (start_offset),
        .bank0_step          (bank0_step),
        .bank1_step          (bank1_step),
        .bank0_step3         (bank0_step3),
        .bank1_step3         (bank1_step3),
        .bank0_rule          (bank0_rule),
        .bank1_rule          (bank1_rule),
        .bank0_holdoff_a     (bank0_holdoff_a),
        .bank1_holdoff_a     (bank1_holdoff_a),
        .bank0_holdoff_b     (bank0_holdoff_b),
        .bank1_holdoff_b     (bank1_holdoff_b)
    );

    // Zone window bridge on clk_smp
    zone_access u_zone_access (
        .clk              (clk_smp_tree),
        .rst_n            (rst_smp_sync_n),
        .scan_en          (scan_en),
        .zone_request     (zone_request),
        .zone_write       (zone_write),
        .zone_offset      (zone_offset),
        .zone_wdata       (zone_wdata),
        .zone_wstrb       (zone_wstrb),
        .zone_acknowledge (zone_acknowledge),
        .zone_failed      (zone_failed),
        .zone_rdata       (zone_rdata),
        .enable           (enable),
        .front_busy       (front_busy),
        .back_busy        (back_busy),
        .wave_open        (wave_open),
        .stopped          (stopped),
        .active           (active),
        .lane_zone_valid  (lane_zone_valid),
        .lane_zone_write  (lane_zone_write),
        .lane_zone_addr   (lane_zone_addr),
        .lane_zone_wdata  (lane_zone_wdata),
        .lane_zone_wstrb  (lane_zone_wstrb),
        .lane_zone_rvalid (lane_zone_rvalid),
        .lane_zone_rdata  (lane_zone_rdata)
    );

    // Counters on clk_smp
    event_counters u_event_counters (
        .clk                  (clk_smp_tree),
        .rst_n                (rst_smp_sync_n),
        .scan_en              (scan_en),
        .clear_request        (clear_request),
        .samples_added        (samples_added),
        .columns_added        (columns_added),
        .wave_ended           (wave_ended),
        .wave_cut             (wave_cut),
        .event_raised         (event_raised),
        .record_dropped_count (record_dropped_count),
        .count_samples        (count_samples),
        .count_columns        (count_columns),
        .count_waves          (count_waves),
        .count_cuts           (count_cuts),
        .count_events         (count_events),
        .count_dropped        (count_dropped)
    );

    // Edges 0 to 5
    sample_front #(
        .ROWS (ROWS)
    ) u_sample_front (
        .clk              (clk_smp_tree),
        .rst_n            (rst_smp_sync_n),
        .scan_en          (scan_en),
        .smp_data         (smp_data),
        .smp_valid        (smp_valid),
        .smp_start        (smp_start),
        .enable           (enable),
        .abort            (abort),
        .bank_next        (bank_next),
        .start_gain       (start_gain),
        .start_offset     (start_offset),
        .bank0_step       (bank0_step),
        .bank1_step       (bank1_step),
        .bank0_step3      (bank0_step3),
        .bank1_step3      (bank1_step3),
        .start_taken      (start_taken),
        .samples_added    (samples_added),
        .wave_open        (wave_open),
        .front_busy       (front_busy),
        .lane_req_valid   (lane_req_valid),
        .lane_req_addr    (lane_req_addr),
        .lane_req_row_min (lane_req_row_min),
        .lane_req_row_max (lane_req_row_max),
        .lane_req_late    (lane_req_late),
        .blk_valid        (blk_valid),
        .blk_start        (blk_start),
        .blk_bank         (blk_bank),
        .blk_last         (blk_last),
        .blk_cut          (blk_cut)
    );

    // Lanes, edges 6 to 10
    zone_lane u_lane0 (
        .clk_smp     (clk_smp_tree),
        .rst_smp_n   (rst_smp_sync_n),
        .req_valid   (lane_req_valid[0]),
        .req_addr    (lane_req_addr[7:0]),
        .req_row_min (lane_req_row_min[6:0]),
        .req_row_max (lane_req_row_max[6:0]),
        .res_valid   (lane_res_valid[0]),
        .res_a_hit   (lane_res_a_hit[0]),
        .res_a_first (lane_res_a_first[6:0]),
        .res_a_last  (lane_res_a_last[6:0]),
        .res_b_hit   (lane_res_b_hit[0]),
        .res_b_first (lane_res_b_first[6:0]),
        .res_b_last  (lane_res_b_last[6:0]),
        .zone_valid  (lane_zone_valid[0]),
        .zone_write  (lane_zone_write),
        .zone_addr   (lane_zone_addr),
        .zone_wdata  (lane_zone_wdata),
        .zone_wstrb  (lane_zone_wstrb),
        .zone_rvalid (lane_zone_rvalid[0]),
        .zone_rdata  (lane_zone_rdata[31:0]),
        .scan_en     (scan_en),
        .scan_in     (scan_in[1:0]),
        .scan_out    (scan_out[1:0])
    );

    zone_lane u_lane1 (
        .clk_smp     (clk_smp_tree),
        .rst_smp_n   (rst_smp_sync_n),
        .req_valid   (lane_req_valid[1]),
        .req_addr    (lane_req_addr[15:8]),
        .req_row_min (lane_req_row_min[13:7]),
        .req_row_max (lane_req_row_max[13:7]),
        .res_valid   (lane_res_valid[1]),
        .res_a_hit   (lane_res_a_hit[1]),
        .res_a_first (lane_res_a_first[13:7]),
        .res_a_last  (lane_res_a_last[13:7]),
        .res_b_hit   (lane_res_b_hit[1]),
        .res_b_first (lane_res_b_first[13:7]),
        .res_b_last  (lane_res_b_last[13:7]),
        .zone_valid  (lane_zone_valid[1]),
        .zone_write  (lane_zone_write),
        .zone_addr   (lane_zone_addr),
        .zone_wdata  (lane_zone_wdata),
        .zone_wstrb  (lane_zone_wstrb),
        .zone_rvalid (lane_zone_rvalid[1]),
        .zone_rdata  (lane_zone_rdata[63:32]),
        .scan_en     (scan_en),
        .scan_in     (scan_in[3:2]),
        .scan_out    (scan_out[3:2])
    );

    zone_lane u_lane2 (
        .clk_smp     (clk_smp_tree),
        .rst_smp_n   (rst_smp_sync_n),
        .req_valid   (lane_req_valid[2]),
        .req_addr    (lane_req_addr[23:16]),
        .req_row_min (lane_req_row_min[20:14]),
        .req_row_max (lane_req_row_max[20:14]),
        .res_valid   (lane_res_valid[2]),
        .res_a_hit   (lane_res_a_hit[2]),
        .res_a_first (lane_res_a_first[20:14]),
        .res_a_last  (lane_res_a_last[20:14]),
        .res_b_hit   (lane_res_b_hit[2]),
        .res_b_first (lane_res_b_first[20:14]),
        .res_b_last  (lane_res_b_last[20:14]),
        .zone_valid  (lane_zone_valid[2]),
        .zone_write  (lane_zone_write),
        .zone_addr   (lane_zone_addr),
        .zone_wdata  (lane_zone_wdata),
        .zone_wstrb  (lane_zone_wstrb),
        .zone_rvalid (lane_zone_rvalid[2]),
        .zone_rdata  (lane_zone_rdata[95:64]),
        .scan_en     (scan_en),
        .scan_in     (scan_in[5:4]),
        .scan_out    (scan_out[5:4])
    );

    zone_lane u_lane3 (
        .clk_smp     (clk_smp_tree),
        .rst_smp_n   (rst_smp_sync_n),
        .req_valid   (lane_req_valid[3]),
        .req_addr    (lane_req_addr[31:24]),
        .req_row_min (lane_req_row_min[27:21]),
        .req_row_max (lane_req_row_max[27:21]),
        .res_valid   (lane_res_valid[3]),
        .res_a_hit   (lane_res_a_hit[3]),
        .res_a_first (lane_res_a_first[27:21]),
        .res_a_last  (lane_res_a_last[27:21]),
        .res_b_hit   (lane_res_b_hit[3]),
        .res_b_first (lane_res_b_first[27:21]),
        .res_b_last  (lane_res_b_last[27:21]),
        .zone_valid  (lane_zone_valid[3]),
        .zone_write  (lane_zone_write),
        .zone_addr   (lane_zone_addr),
        .zone_wdata  (lane_zone_wdata),
        .zone_wstrb  (lane_zone_wstrb),
        .zone_rvalid (lane_zone_rvalid[3]),
        .zone_rdata  (lane_zone_rdata[127:96]),
        .scan_en     (scan_en),
        .scan_in     (scan_in[7:6]),
        .scan_out    (scan_out[7:6])
    );

    // Edges 11 to 14 and the record FIFO
    trigger_back u_trigger_back (
        .clk                  (clk_smp_tree),
        .rst_n                (rst_smp_sync_n),
        .scan_en              (scan_en),
        .lane_req_valid       (lane_req_valid),
        .lane_req_addr        (lane_req_addr),
        .lane_req_late        (lane_req_late),
        .blk_valid            (blk_valid),
        .blk_start            (blk_start),
        .blk_bank             (blk_bank),
        .blk_last             (blk_last),
        .blk_cut              (blk_cut),
        .lane_res_valid       (lane_res_valid),
        .lane_res_a_hit       (lane_res_a_hit),
        .lane_res_a_first     (lane_res_a_first),
        .lane_res_a_last      (lane_res_a_last),
        .lane_res_b_hit       (lane_res_b_hit),
        .lane_res_b_first     (lane_res_b_first),
        .lane_res_b_last      (lane_res_b_last),
        .bank0_rule           (bank0_rule),
        .bank1_rule           (bank1_rule),
        .bank0_holdoff_a      (bank0_holdoff_a),
        .bank0_holdoff_b      (bank0_holdoff_b),
        .bank1_holdoff_a      (bank1_holdoff_a),
        .bank1_holdoff_b      (bank1_holdoff_b),
        .zone_event           (zone_event),
        .columns_added        (columns_added),
        .wave_ended           (wave_ended),
        .wave_cut             (wave_cut),
        .event_raised         (event_raised),
        .record_dropped_count (record_dropped_count),
        .back_busy            (back_busy),
        .clk_disp             (clk_disp_tree),
        .rst_fifo_wr_n        (rst_fifo_wr_n),
        .rst_fifo_rd_n        (rst_fifo_rd_n),
        .rec_data             (rec_data),
        .rec_valid            (rec_valid),
        .rec_ready            (rec_ready),
        .fifo_wr_in_reset     (fifo_wr_in_reset)
    );

endmodule

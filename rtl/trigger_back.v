// Trigger back end and record path
module trigger_back (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,
    input  wire [3:0]  lane_req_valid,
    input  wire [31:0] lane_req_addr,
    input  wire [3:0]  lane_req_late,
    input  wire        blk_valid,
    input  wire        blk_start,
    input  wire        blk_bank,
    input  wire        blk_last,
    input  wire        blk_cut,
    input  wire [3:0]  lane_res_valid,
    input  wire [3:0]  lane_res_a_hit,
    input  wire [27:0] lane_res_a_first,
    input  wire [27:0] lane_res_a_last,
    input  wire [3:0]  lane_res_b_hit,
    input  wire [27:0] lane_res_b_first,
    input  wire [27:0] lane_res_b_last,
    input  wire [5:0]  bank0_rule,
    input  wire [5:0]  bank1_rule,
    input  wire [23:0] bank0_holdoff_a,
    input  wire [23:0] bank0_holdoff_b,
    input  wire [23:0] bank1_holdoff_a,
    input  wire [23:0] bank1_holdoff_b,
    output wire        zone_event,
    output wire [2:0]  columns_added,
    output wire        wave_ended,
    output wire        wave_cut,
    output wire        event_raised,
    output wire [2:0]  record_dropped_count,
    output wire        back_busy,
    input  wire        clk_disp,
    input  wire        rst_fifo_wr_n,
    input  wire        rst_fifo_rd_n,
    output wire [63:0] rec_data,
    output wire        rec_valid,
    input  wire        rec_ready,
    output wire        fifo_wr_in_reset
);

    // Align the lane results, edges 11 and 12
    wire        align_valid;
    wire        align_start;
    wire        align_bank;
    wire        align_last;
    wire        align_cut;
    wire [2:0]  align_count;
    wire        align_a_hit;
    wire [9:0]  align_a_column;
    wire [6:0]  align_a_first;
    wire [6:0]  align_a_last;
    wire        align_b_hit;
    wire [9:0]  align_b_column;
    wire [6:0]  align_b_first;
    wire [6:0]  align_b_last;
    wire        late_valid;
    wire        late_a_hit;
    wire [6:0]  late_a_first;
    wire [6:0]  late_a_last;
    wire        late_b_hit;
    wire [6:0]  late_b_first;
    wire [6:0]  late_b_last;
    wire        align_busy;

    // Only lane 3 can carry the late column 1,023
    result_align u_result_align (
        .clk              (clk),
        .rst_n            (rst_n),
        .scan_en          (scan_en),
        .lane_req_valid   (lane_req_valid),
        .lane_req_addr    (lane_req_addr),
        .lane_req_late    (lane_req_late[3]),
        .blk_valid        (blk_valid),
        .blk_start        (blk_start),
        .blk_bank         (blk_bank),
        .blk_last         (blk_last),
        .blk_cut          (blk_cut),
        .lane_res_valid   (lane_res_valid),
        .lane_res_a_hit   (lane_res_a_hit),
        .lane_res_a_first (lane_res_a_first),
        .lane_res_a_last  (lane_res_a_last),
        .lane_res_b_hit   (lane_res_b_hit),
        .lane_res_b_first (lane_res_b_first),
        .lane_res_b_last  (lane_res_b_last),
        .align_valid      (align_valid),
        .align_start      (align_start),
        .align_bank       (align_bank),
        .align_last       (align_last),
        .align_cut        (align_cut),
        .align_count      (align_count),
        .align_a_hit      (align_a_hit),
        .align_a_column   (align_a_column),
        .align_a_first    (align_a_first),
        .align_a_last     (align_a_last),
        .align_b_hit      (align_b_hit),
        .align_b_column   (align_b_column),
        .align_b_first    (align_b_first),
        .align_b_last     (align_b_last),
        .late_valid       (late_valid),
        .late_a_hit       (late_a_hit),
        .late_a_first     (late_a_first),
        .late_a_last      (late_a_last),
        .late_b_hit       (late_b_hit),
        .late_b_first     (late_b_first),
        .late_b_last      (late_b_last),
        .align_busy       (align_busy)
    );

    // Apply the rules, edges 13 and 14
    wire        record_a_valid;
    wire [56:0] record_a_data;
    wire        record_b_valid;
    wire [56:0] record_b_data;
    wire        rule_busy;

    zone_rule u_zone_rule (
        .clk             (clk),
        .rst_n           (rst_n),
        .scan_en         (scan_en),
        .align_valid     (align_valid),
        .align_start     (align_start),
        .align_bank      (align_bank),
        .align_last      (align_last),
        .align_cut       (align_cut),
        .align_count     (align_count),
        .align_a_hit     (align_a_hit),
        .align_a_column  (align_a_column),
        .align_a_first   (align_a_first),
        .align_a_last    (align_a_last),
        .align_b_hit     (align_b_hit),
        .align_b_column  (align_b_column),
        .align_b_first   (align_b_first),
        .align_b_last    (align_b_last),
        .late_valid      (late_valid),
        .late_a_hit      (late_a_hit),
        .late_a_first    (late_a_first),
        .late_a_last     (late_a_last),
        .late_b_hit      (late_b_hit),
        .late_b_first    (late_b_first),
        .late_b_last     (late_b_last),
        .bank0_rule      (bank0_rule),
        .bank1_rule      (bank1_rule),
        .bank0_holdoff_a (bank0_holdoff_a),
        .bank0_holdoff_b (bank0_holdoff_b),
        .bank1_holdoff_a (bank1_holdoff_a),
        .bank1_holdoff_b (bank1_holdoff_b),
        .zone_event      (zone_event),
        .columns_added   (columns_added),
        .wave_ended      (wave_ended),
        .wave_cut        (wave_cut),
        .event_raised    (event_raised),
        .record_a_valid  (record_a_valid),
        .record_a_data   (record_a_data),
        .record_b_valid  (record_b_valid),
        .record_b_data   (record_b_data),
        .rule_busy       (rule_busy)
    );

    assign back_busy = align_busy | rule_busy;

    // Queue the records with their zone bit
    wire        fifo_room;
    wire        fifo_write;
    wire [57:0] fifo_write_data;
    wire [1:0]  dropped_count;

    record_queue u_record_queue (
        .clk              (clk),
        .rst_n            (rst_n),
        .scan_en          (scan_en),
        .push_a_valid     (record_a_valid),
        .push_a_data      ({record_a_data[56:24], 1'b0, record_a_data[23:0]}),
        .push_b_valid     (record_b_valid),
        .push_b_data      ({record_b_data[56:24], 1'b1, record_b_data[23:0]}),
        .rst_fifo_wr_n    (rst_fifo_wr_n),
        .fifo_room        (fifo_room),
        .fifo_write       (fifo_write),
        .fifo_write_data  (fifo_write_data),
        .fifo_wr_in_reset (fifo_wr_in_reset),
        .dropped_count    (dropped_count)
    );

    assign record_dropped_count = {1'b0, dropped_count};

    // Pass the records to clk_disp
    wire [57:0] fifo_read_data;

    record_fifo u_record_fifo (
        .write_clk   (clk),
        .write_rst_n (rst_fifo_wr_n),
        .write_valid (fifo_write),
        .write_data  (fifo_write_data),
        .write_room  (fifo_room),
        .read_clk    (clk_disp),
        .read_rst_n  (rst_fifo_rd_n),
        .read_valid  (rec_valid),
        .read_data   (fifo_read_data),
        .read_ready  (rec_ready),
        .scan_en     (scan_en)
    );

    // Insert the zero bits 31:26 of the record
    assign rec_data = {fifo_read_data[57:26], 6'd0, fifo_read_data[25:0]};

endmodule

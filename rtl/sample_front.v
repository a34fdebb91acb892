// Sample front of the data path
module sample_front #(
    parameter ROWS = 128
) (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,
    input  wire [31:0] smp_data,
    input  wire        smp_valid,
    input  wire        smp_start,
    input  wire        enable,
    input  wire        abort,
    input  wire        bank_next,
    input  wire [15:0] start_gain,
    input  wire [15:0] start_offset,
    input  wire [32:0] bank0_step,
    input  wire [32:0] bank1_step,
    input  wire [33:0] bank0_step3,
    input  wire [33:0] bank1_step3,
    output wire        start_taken,
    output wire [2:0]  samples_added,
    output wire        wave_open,
    output wire        front_busy,
    output wire [3:0]  lane_req_valid,
    output wire [31:0] lane_req_addr,
    output wire [27:0] lane_req_row_min,
    output wire [27:0] lane_req_row_max,
    output wire [3:0]  lane_req_late,
    output wire        blk_valid,
    output wire        blk_start,
    output wire        blk_bank,
    output wire        blk_last,
    output wire        blk_cut
);

    // Edge 0
    wire [31:0] block_data;
    wire        block_marker;
    wire        block_valid;
    wire        block_start;
    wire        block_cut;
    wire        wave_accept;
    wire        wave_end;

    sample_input u_input (
        .clk          (clk),
        .rst_n        (rst_n),
        .scan_en      (scan_en),
        .smp_data     (smp_data),
        .smp_valid    (smp_valid),
        .smp_start    (smp_start),
        .enable       (enable),
        .abort        (abort),
        .wave_end     (wave_end),
        .block_data   (block_data),
        .block_marker (block_marker),
        .block_valid  (block_valid),
        .block_start  (block_start),
        .block_cut    (block_cut),
        .wave_accept  (wave_accept)
    );

    // Edges 1 and 2
    wire        wave_live;
    wire        map_busy;
    wire        split_valid;
    wire        split_start;
    wire        split_cut;
    wire        split_last;
    wire        split_bank;
    wire [27:0] split_rows;
    wire [27:0] split_left;
    wire [27:0] split_right;
    wire [3:0]  split_keep;
    wire [3:0]  split_tail;
    wire [7:0]  split_offset;
    wire [3:0]  split_min_right;
    wire [2:0]  split_min_left;
    wire [3:0]  split_max_right;
    wire [2:0]  split_max_left;
    wire [9:0]  split_column;

    sample_map #(
        .ROWS (ROWS)
    ) u_map (
        .clk             (clk),
        .rst_n           (rst_n),
        .scan_en         (scan_en),
        .block_data      (block_data),
        .block_marker    (block_marker),
        .block_valid     (block_valid),
        .block_start     (block_start),
        .block_cut       (block_cut),
        .bank_next       (bank_next),
        .start_gain      (start_gain),
        .start_offset    (start_offset),
        .bank0_step      (bank0_step),
        .bank1_step      (bank1_step),
        .bank0_step3     (bank0_step3),
        .bank1_step3     (bank1_step3),
        .wave_end        (wave_end),
        .wave_live       (wave_live),
        .map_busy        (map_busy),
        .split_valid     (split_valid),
        .split_start     (split_start),
        .split_cut       (split_cut),
        .split_last      (split_last),
        .split_bank      (split_bank),
        .split_rows      (split_rows),
        .split_left      (split_left),
        .split_right     (split_right),
        .split_keep      (split_keep),
        .split_tail      (split_tail),
        .split_offset    (split_offset),
        .split_min_right (split_min_right),
        .split_min_left  (split_min_left),
        .split_max_right (split_max_right),
        .split_max_left  (split_max_left),
        .split_column    (split_column)
    );

    // Edge 3
    wire        extent_valid;
    wire        extent_start;
    wire        extent_cut;
    wire        extent_last;
    wire        extent_bank;
    wire [2:0]  extent_count;
    wire [27:0] extent_min;
    wire [27:0] extent_max;
    wire [6:0]  extent_tail_min;
    wire [6:0]  extent_tail_max;
    wire [9:0]  extent_column;

    column_split u_split (
        .clk             (clk),
        .rst_n           (rst_n),
        .scan_en         (scan_en),
        .split_valid     (split_valid),
        .split_start     (split_start),
        .split_cut       (split_cut),
        .split_last      (split_last),
        .split_bank      (split_bank),
        .split_rows      (split_rows),
        .split_left      (split_left),
        .split_right     (split_right),
        .split_keep      (split_keep),
        .split_tail      (split_tail),
        .split_offset    (split_offset),
        .split_min_right (split_min_right),
        .split_min_left  (split_min_left),
        .split_max_right (split_max_right),
        .split_max_left  (split_max_left),
        .split_column    (split_column),
        .extent_valid    (extent_valid),
        .extent_start    (extent_start),
        .extent_cut      (extent_cut),
        .extent_last     (extent_last),
        .extent_bank     (extent_bank),
        .extent_count    (extent_count),
        .extent_min      (extent_min),
        .extent_max      (extent_max),
        .extent_tail_min (extent_tail_min),
        .extent_tail_max (extent_tail_max),
        .extent_column   (extent_column),
        .samples_added   (samples_added)
    );

    // Edge 4
    wire        column_block;
    wire        column_start;
    wire        column_cut;
    wire        column_last;
    wire        column_bank;
    wire [3:0]  column_valid;
    wire [27:0] column_min;
    wire [27:0] column_max;
    wire [9:0]  column_first;
    wire [6:0]  late_min;
    wire [6:0]  late_max;

    column_extent u_extent (
        .clk             (clk),
        .rst_n           (rst_n),
        .scan_en         (scan_en),
        .extent_valid    (extent_valid),
        .extent_start    (extent_start),
        .extent_cut      (extent_cut),
        .extent_last     (extent_last),
        .extent_bank     (extent_bank),
        .extent_count    (extent_count),
        .extent_min      (extent_min),
        .extent_max      (extent_max),
        .extent_tail_min (extent_tail_min),
        .extent_tail_max (extent_tail_max),
        .extent_column   (extent_column),
        .column_block    (column_block),
        .column_start    (column_start),
        .column_cut      (column_cut),
        .column_last     (column_last),
        .column_bank     (column_bank),
        .column_valid    (column_valid),
        .column_min      (column_min),
        .column_max      (column_max),
        .column_first    (column_first),
        .late_min        (late_min),
        .late_max        (late_max)
    );

    // Edge 5
    request_crossbar u_crossbar (
        .clk              (clk),
        .rst_n            (rst_n),
        .scan_en          (scan_en),
        .column_block     (column_block),
        .column_start     (column_start),
        .column_cut       (column_cut),
        .column_last      (column_last),
        .column_bank      (column_bank),
        .column_valid     (column_valid),
        .column_min       (column_min),
        .column_max       (column_max),
        .column_first     (column_first),
        .late_min         (late_min),
        .late_max         (late_max),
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

    // Report state
    assign start_taken = block_start;
    assign wave_open = wave_accept | wave_live;
    assign front_busy = wave_open | map_busy | split_valid | split_cut | extent_valid | extent_cut | column_block | column_cut | blk_valid | (|lane_req_valid);

endmodule

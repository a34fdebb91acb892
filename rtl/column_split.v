// Column split of a sample block
module column_split (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,
    input  wire        split_valid,
    input  wire        split_start,
    input  wire        split_cut,
    input  wire        split_last,
    input  wire        split_bank,
    input  wire [27:0] split_rows,
    input  wire [27:0] split_left,
    input  wire [27:0] split_right,
    input  wire [3:0]  split_keep,
    input  wire [3:0]  split_tail,
    input  wire [7:0]  split_offset,
    input  wire [3:0]  split_min_right,
    input  wire [2:0]  split_min_left,
    input  wire [3:0]  split_max_right,
    input  wire [2:0]  split_max_left,
    input  wire [9:0]  split_column,
    output reg         extent_valid,
    output reg         extent_start,
    output reg         extent_cut,
    output reg         extent_last,
    output reg         extent_bank,
    output reg  [2:0]  extent_count,
    output reg  [27:0] extent_min,
    output reg  [27:0] extent_max,
    output reg  [6:0]  extent_tail_min,
    output reg  [6:0]  extent_tail_max,
    output reg  [9:0]  extent_column,
    output reg  [2:0]  samples_added
);

    wire        block_clock;

    function [6:0] lower;
        input [6:0] first;
        input [6:0] second;
        begin
            lower = (first < second) ? first : second;
        end
    endfunction

    function [6:0] higher;
        input [6:0] first;
        input [6:0] second;
        begin
            higher = (first > second) ? first : second;
        end
    endfunction

    // Extend each sample's row by the halves next to it
    genvar k;
    wire [27:0] left_after = {7'd0, split_left[27:7]};
    wire [3:0]  min_left = {1'b0, split_min_left};
    wire [3:0]  max_left = {1'b0, split_max_left};
    wire [27:0] own_min;
    wire [27:0] own_max;

    generate
        for (k = 0; k < 4; k = k + 1) begin : sample
            wire [6:0] row = split_rows[7*k+6:7*k];
            wire [6:0] right = split_right[7*k+6:7*k];
            wire [6:0] left = left_after[7*k+6:7*k];
            assign own_min[7*k+6:7*k] = split_min_right[k] ? right : (min_left[k] ? left : row);
            assign own_max[7*k+6:7*k] = split_max_right[k] ? right : (max_left[k] ? left : row);
        end
    endgenerate

    // Number the columns of the block from the open one
    wire        offset0 = split_offset[0];
    wire [1:0]  offset1 = split_offset[2:1];
    wire [1:0]  offset2 = split_offset[4:3];
    wire [2:0]  offset3 = split_offset[7:5];

    // Merge the samples of each column slot
    wire [27:0] slot_min;
    wire [27:0] slot_max;
    wire [27:0] sample_min;
    wire [27:0] sample_max;

    genvar i;
    generate
        for (i = 0; i < 4; i = i + 1) begin : slot
            wire [3:0] member;
            assign member[0] = split_keep[0] & ({2'b00, offset0} == i);
            assign member[1] = split_keep[1] & ({1'b0, offset1} == i);
            assign member[2] = split_keep[2] & ({1'b0, offset2} == i);
            assign member[3] = split_keep[3] & (offset3 == i);
            wire [6:0] min0 = member[0] ? own_min[6:0] : 7'h7f;
            wire [6:0] min1 = member[1] ? own_min[13:7] : 7'h7f;
            wire [6:0] min2 = member[2] ? own_min[20:14] : 7'h7f;
            wire [6:0] min3 = member[3] ? own_min[27:21] : 7'h7f;
            wire [6:0] max0 = member[0] ? own_max[6:0] : 7'h00;
            wire [6:0] max1 = member[1] ? own_max[13:7] : 7'h00;
            wire [6:0] max2 = member[2] ? own_max[20:14] : 7'h00;
            wire [6:0] max3 = member[3] ? own_max[27:21] : 7'h00;
            assign sample_min[7*i+6:7*i] = lower(lower(min0, min1), lower(min2, min3));
            assign sample_max[7*i+6:7*i] = higher(higher(max0, max1), higher(max2, max3));
        end
    endgenerate

    // Give the open column only its half of the first segment when the block turns at once
    assign slot_min[6:0] = offset0 ? split_left[6:0] : sample_min[6:0];
    assign slot_max[6:0] = offset0 ? split_left[6:0] : sample_max[6:0];
    assign slot_min[27:7] = sample_min[27:7];
    assign slot_max[27:7] = sample_max[27:7];

    // Merge the samples after the last turn
    wire [3:0]  tail_member = split_tail;
    wire [6:0]  tail_min0 = tail_member[0] ? own_min[6:0] : 7'h7f;
    wire [6:0]  tail_min1 = tail_member[1] ? own_min[13:7] : 7'h7f;
    wire [6:0]  tail_min2 = tail_member[2] ? own_min[20:14] : 7'h7f;
    wire [6:0]  tail_min3 = tail_member[3] ? own_min[27:21] : 7'h7f;
    wire [6:0]  tail_max0 = tail_member[0] ? own_max[6:0] : 7'h00;
    wire [6:0]  tail_max1 = tail_member[1] ? own_max[13:7] : 7'h00;
    wire [6:0]  tail_max2 = tail_member[2] ? own_max[20:14] : 7'h00;
    wire [6:0]  tail_max3 = tail_member[3] ? own_max[27:21] : 7'h00;

    // Count the samples on the raster
    wire [1:0]  keep_low = {1'b0, split_keep[0]} + {1'b0, split_keep[1]};
    wire [1:0]  keep_high = {1'b0, split_keep[2]} + {1'b0, split_keep[3]};
    wire [2:0]  keep_count = {1'b0, keep_low} + {1'b0, keep_high};

    clock_gate u_block_gate (
        .clk         (clk),
        .enable      (split_valid),
        .test_enable (scan_en),
        .gclk        (block_clock)
    );

    always @(posedge block_clock) begin
        extent_count <= offset3;
        extent_min <= slot_min;
        extent_max <= slot_max;
        extent_tail_min <= lower(lower(tail_min0, tail_min1), lower(tail_min2, tail_min3));
        extent_tail_max <= higher(higher(tail_max0, tail_max1), higher(tail_max2, tail_max3));
        extent_column <= split_column;
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            extent_valid <= 1'b0;
            extent_start <= 1'b0;
            extent_cut <= 1'b0;
            extent_last <= 1'b0;
            extent_bank <= 1'b0;
            samples_added <= 3'd0;
        end else begin
            extent_valid <= split_valid;
            extent_start <= split_start;
            extent_cut <= split_cut;
            extent_last <= split_last;
            extent_bank <= split_bank;
            samples_added <= split_valid ? keep_count : 3'd0;
        end
    end

endmodule

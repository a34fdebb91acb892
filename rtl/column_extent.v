// Open-column accumulator
module column_extent (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,
    input  wire        extent_valid,
    input  wire        extent_start,
    input  wire        extent_cut,
    input  wire        extent_last,
    input  wire        extent_bank,
    input  wire [2:0]  extent_count,
    input  wire [27:0] extent_min,
    input  wire [27:0] extent_max,
    input  wire [6:0]  extent_tail_min,
    input  wire [6:0]  extent_tail_max,
    input  wire [9:0]  extent_column,
    output reg         column_block,
    output reg         column_start,
    output reg         column_cut,
    output reg         column_last,
    output reg         column_bank,
    output reg  [3:0]  column_valid,
    output reg  [27:0] column_min,
    output reg  [27:0] column_max,
    output reg  [9:0]  column_first,
    output reg  [6:0]  late_min,
    output reg  [6:0]  late_max
);

    reg  [6:0]  open_min;
    reg  [6:0]  open_max;
    wire        block_clock;
    wire        late_clock;

    // Merge the open column with its rows in this block
    wire [6:0]  head_min = (extent_start | (extent_min[6:0] < open_min)) ? extent_min[6:0] : open_min;
    wire [6:0]  head_max = (extent_start | (extent_max[6:0] > open_max)) ? extent_max[6:0] : open_max;

    // Keep the last column open
    wire        no_turn = (extent_count == 3'd0);
    wire [6:0]  next_min = no_turn ? head_min : extent_tail_min;
    wire [6:0]  next_max = no_turn ? head_max : extent_tail_max;

    // Complete the columns left behind
    wire [3:0]  complete;
    assign complete[0] = extent_valid & (extent_count > 3'd0);
    assign complete[1] = extent_valid & (extent_count > 3'd1);
    assign complete[2] = extent_valid & (extent_count > 3'd2);
    assign complete[3] = extent_valid & (extent_count > 3'd3);

    clock_gate u_block_gate (
        .clk         (clk),
        .enable      (extent_valid),
        .test_enable (scan_en),
        .gclk        (block_clock)
    );

    always @(posedge block_clock) begin
        open_min <= next_min;
        open_max <= next_max;
        column_min <= {extent_min[27:7], head_min};
        column_max <= {extent_max[27:7], head_max};
        column_first <= extent_column;
    end

    // Hold column 1,023 for its late request
    clock_gate u_late_gate (
        .clk         (clk),
        .enable      (extent_last),
        .test_enable (scan_en),
        .gclk        (late_clock)
    );

    always @(posedge late_clock) begin
        late_min <= next_min;
        late_max <= next_max;
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            column_block <= 1'b0;
            column_start <= 1'b0;
            column_cut <= 1'b0;
            column_last <= 1'b0;
            column_bank <= 1'b0;
            column_valid <= 4'd0;
        end else begin
            column_block <= extent_valid;
            column_start <= extent_start;
            column_cut <= extent_cut;
            column_last <= extent_last;
            column_bank <= extent_bank;
            column_valid <= complete;
        end
    end

endmodule

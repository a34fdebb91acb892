// Lane result alignment
module result_align (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,
    input  wire [3:0]  lane_req_valid,
    input  wire [31:0] lane_req_addr,
    input  wire        lane_req_late,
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
    output reg         align_valid,
    output reg         align_start,
    output reg         align_bank,
    output reg         align_last,
    output reg         align_cut,
    output reg  [2:0]  align_count,
    output reg         align_a_hit,
    output reg  [9:0]  align_a_column,
    output reg  [6:0]  align_a_first,
    output reg  [6:0]  align_a_last,
    output reg         align_b_hit,
    output reg  [9:0]  align_b_column,
    output reg  [6:0]  align_b_first,
    output reg  [6:0]  align_b_last,
    output wire        late_valid,
    output wire        late_a_hit,
    output wire [6:0]  late_a_first,
    output wire [6:0]  late_a_last,
    output wire        late_b_hit,
    output wire [6:0]  late_b_first,
    output wire [6:0]  late_b_last,
    output wire        align_busy
);

    // Pack lane words, late flag and block flags
    localparam TAG_WIDTH = 37;

    // Carry the tags from edge 5 to edge 11
    reg  [19:0]            stage_lane_valid;
    reg  [5:0]             stage_block_valid;
    wire [6*TAG_WIDTH-1:0] stage_tag;
    wire [6*TAG_WIDTH-1:0] stage_tag_in;
    wire [5:0]             stage_enable;
    wire [5:0]             stage_clk;

    assign stage_enable[0] = (|lane_req_valid) | blk_valid;
    assign stage_tag_in[TAG_WIDTH-1:0] = {lane_req_addr, lane_req_late, blk_start, blk_bank, blk_last, blk_cut};

    genvar stage;
    generate
        for (stage = 1; stage < 6; stage = stage + 1) begin : tag_link
            assign stage_enable[stage] = (|stage_lane_valid[4*stage-1:4*stage-4]) | stage_block_valid[stage-1];
            assign stage_tag_in[stage*TAG_WIDTH +: TAG_WIDTH] = stage_tag[(stage-1)*TAG_WIDTH +: TAG_WIDTH];
        end
    endgenerate

    // Shift the valid bits every cycle
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stage_lane_valid <= 20'd0;
            stage_block_valid <= 6'd0;
        end else begin
            stage_lane_valid <= {stage_lane_valid[15:0], lane_req_valid};
            stage_block_valid <= {stage_block_valid[4:0], blk_valid};
        end
    end

    generate
        for (stage = 0; stage < 6; stage = stage + 1) begin : tag_stage
            clock_gate u_clock_gate (
                .clk         (clk),
                .enable      (stage_enable[stage]),
                .test_enable (scan_en),
                .gclk        (stage_clk[stage])
            );

            reg [TAG_WIDTH-1:0] tag;

            always @(posedge stage_clk[stage]) begin
                tag <= stage_tag_in[stage*TAG_WIDTH +: TAG_WIDTH];
            end

            assign stage_tag[stage*TAG_WIDTH +: TAG_WIDTH] = tag;
        end
    endgenerate

    // Unpack the tags at edge 11
    wire [31:0] tag_addr = stage_tag[5*TAG_WIDTH+36:5*TAG_WIDTH+5];
    wire        tag_late = stage_tag[5*TAG_WIDTH+4];
    wire        tag_start = stage_tag[5*TAG_WIDTH+3];
    wire        tag_bank = stage_tag[5*TAG_WIDTH+2];
    wire        tag_last = stage_tag[5*TAG_WIDTH+1];
    wire        tag_cut = stage_tag[5*TAG_WIDTH];
    wire        tag_block_valid = stage_block_valid[5];

    // Register the lane results at edge 11
    reg  [3:0]   result_valid;
    wire [119:0] result_data;
    wire [3:0]   result_clk;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            result_valid <= 4'd0;
        end else begin
            result_valid <= lane_res_valid;
        end
    end

    genvar lane;
    generate
        for (lane = 0; lane < 4; lane = lane + 1) begin : result_lane
            clock_gate u_clock_gate (
                .clk         (clk),
                .enable      (lane_res_valid[lane]),
                .test_enable (scan_en),
                .gclk        (result_clk[lane])
            );

            reg [29:0] data;

            always @(posedge result_clk[lane]) begin
                data <= {lane_res_a_hit[lane], lane_res_a_first[7*lane +: 7], lane_res_a_last[7*lane +: 7], lane_res_b_hit[lane], lane_res_b_first[7*lane +: 7], lane_res_b_last[7*lane +: 7]};
            end

            assign result_data[30*lane +: 30] = data;
        end
    endgenerate

    // Split the result fields
    wire [3:0]  result_a_hit;
    wire [27:0] result_a_first;
    wire [27:0] result_a_last;
    wire [3:0]  result_b_hit;
    wire [27:0] result_b_first;
    wire [27:0] result_b_last;
    wire [39:0] result_column;

    generate
        for (lane = 0; lane < 4; lane = lane + 1) begin : result_field
            assign result_a_hit[lane] = result_data[30*lane+29];
            assign result_a_first[7*lane +: 7] = result_data[30*lane+22 +: 7];
            assign result_a_last[7*lane +: 7] = result_data[30*lane+15 +: 7];
            assign result_b_hit[lane] = result_data[30*lane+14];
            assign result_b_first[7*lane +: 7] = result_data[30*lane+7 +: 7];
            assign result_b_last[7*lane +: 7] = result_data[30*lane +: 7];
            assign result_column[10*lane +: 10] = {tag_addr[8*lane +: 8], lane[1:0]};
        end
    endgenerate

    // Pass the late column 1,023 straight to the rule stage.
    // It skips the edge-12 register, where its block waits one cycle for it.
    assign late_valid = result_valid[3] & tag_late;
    assign late_a_hit = late_valid & result_a_hit[3];
    assign late_a_first = result_a_first[27:21];
    assign late_a_last = result_a_last[27:21];
    assign late_b_hit = late_valid & result_b_hit[3];
    assign late_b_first = result_b_first[27:21];
    assign late_b_last = result_b_last[27:21];

    // Mark the normal columns
    wire [3:0] normal_valid = {result_valid[3] & ~tag_late, result_valid[2:0]};
    wire [3:0] normal_a_hit = normal_valid & result_a_hit;
    wire [3:0] normal_b_hit = normal_valid & result_b_hit;

    // Compare lane words in column order
    wire lower_01 = tag_addr[7:0] <= tag_addr[15:8];
    wire lower_02 = tag_addr[7:0] <= tag_addr[23:16];
    wire lower_03 = tag_addr[7:0] <= tag_addr[31:24];
    wire lower_12 = tag_addr[15:8] <= tag_addr[23:16];
    wire lower_13 = tag_addr[15:8] <= tag_addr[31:24];
    wire lower_23 = tag_addr[23:16] <= tag_addr[31:24];

    // Pick the lowest hit column of each zone
    wire [3:0] lowest_a;
    wire [3:0] lowest_b;

    assign lowest_a[0] = normal_a_hit[0] & (~normal_a_hit[1] | lower_01) & (~normal_a_hit[2] | lower_02) & (~normal_a_hit[3] | lower_03);
    assign lowest_a[1] = normal_a_hit[1] & (~normal_a_hit[0] | ~lower_01) & (~normal_a_hit[2] | lower_12) & (~normal_a_hit[3] | lower_13);
    assign lowest_a[2] = normal_a_hit[2] & (~normal_a_hit[0] | ~lower_02) & (~normal_a_hit[1] | ~lower_12) & (~normal_a_hit[3] | lower_23);
    assign lowest_a[3] = normal_a_hit[3] & (~normal_a_hit[0] | ~lower_03) & (~normal_a_hit[1] | ~lower_13) & (~normal_a_hit[2] | ~lower_23);

    assign lowest_b[0] = normal_b_hit[0] & (~normal_b_hit[1] | lower_01) & (~normal_b_hit[2] | lower_02) & (~normal_b_hit[3] | lower_03);
    assign lowest_b[1] = normal_b_hit[1] & (~normal_b_hit[0] | ~lower_01) & (~normal_b_hit[2] | lower_12) & (~normal_b_hit[3] | lower_13);
    assign lowest_b[2] = normal_b_hit[2] & (~normal_b_hit[0] | ~lower_02) & (~normal_b_hit[1] | ~lower_12) & (~normal_b_hit[3] | lower_23);
    assign lowest_b[3] = normal_b_hit[3] & (~normal_b_hit[0] | ~lower_03) & (~normal_b_hit[1] | ~lower_13) & (~normal_b_hit[2] | ~lower_23);

    // Select the fields of the lowest hit column
    reg [9:0] pick_a_column;
    reg [6:0] pick_a_first;
    reg [6:0] pick_a_last;
    reg [9:0] pick_b_column;
    reg [6:0] pick_b_first;
    reg [6:0] pick_b_last;
    integer index;

    always @(*) begin
        pick_a_column = 10'd0;
        pick_a_first = 7'd0;
        pick_a_last = 7'd0;
        pick_b_column = 10'd0;
        pick_b_first = 7'd0;
        pick_b_last = 7'd0;
        for (index = 0; index < 4; index = index + 1) begin
            pick_a_column = pick_a_column | ({10{lowest_a[index]}} & result_column[10*index +: 10]);
            pick_a_first = pick_a_first | ({7{lowest_a[index]}} & result_a_first[7*index +: 7]);
            pick_a_last = pick_a_last | ({7{lowest_a[index]}} & result_a_last[7*index +: 7]);
            pick_b_column = pick_b_column | ({10{lowest_b[index]}} & result_column[10*index +: 10]);
            pick_b_first = pick_b_first | ({7{lowest_b[index]}} & result_b_first[7*index +: 7]);
            pick_b_last = pick_b_last | ({7{lowest_b[index]}} & result_b_last[7*index +: 7]);
        end
    end

    // Count the normal columns
    wire [2:0] normal_count = {2'd0, normal_valid[0]} + {2'd0, normal_valid[1]} + {2'd0, normal_valid[2]} + {2'd0, normal_valid[3]};

    // Register the block control at edge 12
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            align_valid <= 1'b0;
            align_start <= 1'b0;
            align_last <= 1'b0;
            align_cut <= 1'b0;
            align_count <= 3'd0;
            align_a_hit <= 1'b0;
            align_b_hit <= 1'b0;
        end else begin
            align_valid <= (|normal_valid) | tag_block_valid;
            align_start <= tag_block_valid & tag_start;
            align_last <= tag_block_valid & tag_last;
            align_cut <= tag_block_valid & tag_cut;
            align_count <= normal_count;
            align_a_hit <= |normal_a_hit;
            align_b_hit <= |normal_b_hit;
        end
    end

    // Register the picked columns at edge 12
    wire align_enable = (|result_valid) | tag_block_valid;
    wire align_clk;

    clock_gate u_align_clock_gate (
        .clk         (clk),
        .enable      (align_enable),
        .test_enable (scan_en),
        .gclk        (align_clk)
    );

    always @(posedge align_clk) begin
        align_bank <= tag_bank;
        align_a_column <= pick_a_column;
        align_a_first <= pick_a_first;
        align_a_last <= pick_a_last;
        align_b_column <= pick_b_column;
        align_b_first <= pick_b_first;
        align_b_last <= pick_b_last;
    end

    assign align_busy = (|stage_lane_valid) | (|stage_block_valid) | (|result_valid) | align_valid;

endmodule

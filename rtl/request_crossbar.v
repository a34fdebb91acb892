// Lane request crossbar
module request_crossbar (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,
    input  wire        column_block,
    input  wire        column_start,
    input  wire        column_cut,
    input  wire        column_last,
    input  wire        column_bank,
    input  wire [3:0]  column_valid,
    input  wire [27:0] column_min,
    input  wire [27:0] column_max,
    input  wire [9:0]  column_first,
    input  wire [6:0]  late_min,
    input  wire [6:0]  late_max,
    output reg  [3:0]  lane_req_valid,
    output wire [31:0] lane_req_addr,
    output wire [27:0] lane_req_row_min,
    output wire [27:0] lane_req_row_max,
    output wire [3:0]  lane_req_late,
    output reg         blk_valid,
    output reg         blk_start,
    output reg         blk_bank,
    output reg         blk_last,
    output reg         blk_cut
);

    reg         late_q;
    wire [1:0]  first_lane = column_first[1:0];
    wire [7:0]  first_word = column_first[9:2];
    wire [7:0]  next_word = first_word + 8'd1;
    wire [3:0]  lane_valid;
    wire [3:0]  lane_clock;

    // Route column slot s to lane (first + s) mod 4
    genvar l;
    generate
        for (l = 0; l < 4; l = l + 1) begin : lane
            localparam [1:0] LANE = l;
            wire [1:0] slot = LANE - first_lane;
            wire [2:0] lane_sum = {1'b0, first_lane} + {1'b0, slot};
            wire       wrapped = lane_sum[2];
            wire [7:0] word = wrapped ? next_word : first_word;
            wire [6:0] row_min = column_min[7*slot+:7];
            wire [6:0] row_max = column_max[7*slot+:7];
            wire       late = (LANE == 2'd3) & blk_last;
            assign lane_valid[l] = (|(column_valid & (4'b0001 << slot))) | late;

            clock_gate u_lane_gate (
                .clk         (clk),
                .enable      (lane_valid[l]),
                .test_enable (scan_en),
                .gclk        (lane_clock[l])
            );

            reg  [7:0] request_word;
            reg  [6:0] request_min;
            reg  [6:0] request_max;

            // Take column 1,023 on lane 3 in the cycle after its block
            always @(posedge lane_clock[l]) begin
                request_word <= late ? 8'hff : word;
                request_min <= late ? late_min : row_min;
                request_max <= late ? late_max : row_max;
            end

            assign lane_req_addr[8*l+7:8*l] = request_word;
            assign lane_req_row_min[7*l+6:7*l] = request_min;
            assign lane_req_row_max[7*l+6:7*l] = request_max;
        end
    endgenerate

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            lane_req_valid <= 4'd0;
            late_q <= 1'b0;
            blk_valid <= 1'b0;
            blk_start <= 1'b0;
            blk_bank <= 1'b0;
            blk_last <= 1'b0;
            blk_cut <= 1'b0;
        end else begin
            lane_req_valid <= lane_valid;
            late_q <= blk_last;
            blk_valid <= column_block | column_cut;
            blk_start <= column_start;
            blk_last <= column_last;
            blk_cut <= column_cut;
            blk_bank <= column_bank;
        end
    end

    assign lane_req_late = {late_q, 3'b000};

endmodule

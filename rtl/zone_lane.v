// Zone lane partition
module zone_lane (
    input  wire        clk_smp,
    input  wire        rst_smp_n,

    input  wire        req_valid,
    input  wire [7:0]  req_addr,
    input  wire [6:0]  req_row_min,
    input  wire [6:0]  req_row_max,

    output reg         res_valid,
    output reg         res_a_hit,
    output reg  [6:0]  res_a_first,
    output reg  [6:0]  res_a_last,
    output reg         res_b_hit,
    output reg  [6:0]  res_b_first,
    output reg  [6:0]  res_b_last,

    input  wire        zone_valid,
    input  wire        zone_write,
    input  wire [10:0] zone_addr,
    input  wire [31:0] zone_wdata,
    input  wire [3:0]  zone_wstrb,
    output reg         zone_rvalid,
    output reg  [31:0] zone_rdata,

    input  wire        scan_en,
    input  wire [1:0]  scan_in,
    output wire [1:0]  scan_out
);

    // Tie the chain outputs, which are stitched after placement
    assign scan_out = 2'b00;

    // Register the request
    wire       request_clk;
    reg  [7:0] req_addr_in;
    reg  [6:0] req_row_min_in;
    reg  [6:0] req_row_max_in;

    clock_gate u_gate_request (
        .clk         (clk_smp),
        .enable      (req_valid),
        .test_enable (scan_en),
        .gclk        (request_clk)
    );

    always @(posedge request_clk or negedge rst_smp_n) begin
        if (!rst_smp_n) begin
            req_addr_in <= 8'd0;
            req_row_min_in <= 7'd0;
            req_row_max_in <= 7'd0;
        end else begin
            req_addr_in <= req_addr;
            req_row_min_in <= req_row_min;
            req_row_max_in <= req_row_max;
        end
    end

    // Register the zone access
    wire        zone_clk;
    reg         zone_write_in;
    reg  [10:0] zone_addr_in;
    reg  [31:0] zone_wdata_in;
    reg  [3:0]  zone_wstrb_in;

    clock_gate u_gate_zone (
        .clk         (clk_smp),
        .enable      (zone_valid),
        .test_enable (scan_en),
        .gclk        (zone_clk)
    );

    always @(posedge zone_clk or negedge rst_smp_n) begin
        if (!rst_smp_n) begin
            zone_write_in <= 1'b0;
            zone_addr_in <= 11'd0;
            zone_wdata_in <= 32'd0;
            zone_wstrb_in <= 4'd0;
        end else begin
            zone_write_in <= zone_write;
            zone_addr_in <= zone_addr;
            zone_wdata_in <= zone_wdata;
            zone_wstrb_in <= zone_wstrb;
        end
    end

    // Pass the valid bits along
    reg req_valid_in;
    reg zone_valid_in;
    reg read_req_valid;
    reg read_zone_valid;
    reg data_req_valid;
    reg data_zone_valid;
    reg encode_req_valid;
    reg encode_zone_valid;

    always @(posedge clk_smp or negedge rst_smp_n) begin
        if (!rst_smp_n) begin
            req_valid_in <= 1'b0;
            zone_valid_in <= 1'b0;
            read_req_valid <= 1'b0;
            read_zone_valid <= 1'b0;
            data_req_valid <= 1'b0;
            data_zone_valid <= 1'b0;
            encode_req_valid <= 1'b0;
            encode_zone_valid <= 1'b0;
            res_valid <= 1'b0;
            zone_rvalid <= 1'b0;
        end else begin
            req_valid_in <= req_valid;
            zone_valid_in <= zone_valid;
            read_req_valid <= req_valid_in;
            read_zone_valid <= zone_valid_in & ~zone_write_in;
            data_req_valid <= read_req_valid;
            data_zone_valid <= read_zone_valid;
            encode_req_valid <= data_req_valid;
            encode_zone_valid <= data_zone_valid;
            res_valid <= encode_req_valid;
            zone_rvalid <= encode_zone_valid;
        end
    end

    // Drive the macro controls
    wire [3:0]  zone_macro;
    wire [3:0]  sram_enable;
    wire [3:0]  sram_write;
    wire [7:0]  sram_addr;
    wire [31:0] strobe_mask;
    wire [63:0] sram_wdata;
    wire [63:0] sram_wmask;

    assign zone_macro[0] = zone_addr_in[2:1] == 2'd0;
    assign zone_macro[1] = zone_addr_in[2:1] == 2'd1;
    assign zone_macro[2] = zone_addr_in[2:1] == 2'd2;
    assign zone_macro[3] = zone_addr_in[2:1] == 2'd3;

    assign sram_enable = {4{req_valid_in}} | ({4{zone_valid_in}} & zone_macro);
    assign sram_write = {4{zone_valid_in & zone_write_in}} & zone_macro;
    assign sram_addr = zone_valid_in ? zone_addr_in[10:3] : req_addr_in;

    // Place the write on the addressed half
    assign strobe_mask = {{8{zone_wstrb_in[3]}}, {8{zone_wstrb_in[2]}}, {8{zone_wstrb_in[1]}}, {8{zone_wstrb_in[0]}}};
    assign sram_wdata = {zone_wdata_in, zone_wdata_in};
    assign sram_wmask = zone_addr_in[0] ? {strobe_mask, 32'd0} : {32'd0, strobe_mask};

    // Place the zone memories
    wire [63:0] sram_a0_rdata;
    wire [63:0] sram_a1_rdata;
    wire [63:0] sram_b0_rdata;
    wire [63:0] sram_b1_rdata;

    sram_1p_256x64 u_sram_a0 (
        .clk    (clk_smp),
        .enable (sram_enable[0]),
        .write  (sram_write[0]),
        .addr   (sram_addr),
        .wdata  (sram_wdata),
        .wmask  (sram_wmask),
        .rdata  (sram_a0_rdata)
    );

    sram_1p_256x64 u_sram_a1 (
        .clk    (clk_smp),
        .enable (sram_enable[1]),
        .write  (sram_write[1]),
        .addr   (sram_addr),
        .wdata  (sram_wdata),
        .wmask  (sram_wmask),
        .rdata  (sram_a1_rdata)
    );

    sram_1p_256x64 u_sram_b0 (
        .clk    (clk_smp),
        .enable (sram_enable[2]),
        .write  (sram_write[2]),
        .addr   (sram_addr),
        .wdata  (sram_wdata),
        .wmask  (sram_wmask),
        .rdata  (sram_b0_rdata)
    );

    sram_1p_256x64 u_sram_b1 (
        .clk    (clk_smp),
        .enable (sram_enable[3]),
        .write  (sram_write[3]),
        .addr   (sram_addr),
        .wdata  (sram_wdata),
        .wmask  (sram_wmask),
        .rdata  (sram_b1_rdata)
    );

    // Keep the extent and read select for the data stage
    wire       read_side_clk;
    reg  [6:0] read_row_min;
    reg  [6:0] read_row_max;
    reg  [2:0] read_select;

    clock_gate u_gate_read_side (
        .clk         (clk_smp),
        .enable      (req_valid_in | (zone_valid_in & ~zone_write_in)),
        .test_enable (scan_en),
        .gclk        (read_side_clk)
    );

    always @(posedge read_side_clk or negedge rst_smp_n) begin
        if (!rst_smp_n) begin
            read_row_min <= 7'd0;
            read_row_max <= 7'd0;
            read_select <= 3'd0;
        end else begin
            read_row_min <= req_row_min_in;
            read_row_max <= req_row_max_in;
            read_select <= zone_addr_in[2:0];
        end
    end

    // Clamp the extent to each half
    // A low bound above the high bound leaves that half without rows.
    wire [5:0] half0_low;
    wire [5:0] half0_high;
    wire [5:0] half1_low;
    wire [5:0] half1_high;

    assign half0_low = read_row_min[6] ? 6'd63 : read_row_min[5:0];
    assign half0_high = read_row_min[6] ? 6'd0 : (read_row_max[6] ? 6'd63 : read_row_max[5:0]);
    assign half1_low = read_row_max[6] ? (read_row_min[6] ? read_row_min[5:0] : 6'd0) : 6'd63;
    assign half1_high = read_row_max[6] ? read_row_max[5:0] : 6'd0;

    // Register the half bounds and read select
    wire       data_side_clk;
    reg  [5:0] data_half0_low;
    reg  [5:0] data_half0_high;
    reg  [5:0] data_half1_low;
    reg  [5:0] data_half1_high;
    reg  [2:0] data_select;

    clock_gate u_gate_data_side (
        .clk         (clk_smp),
        .enable      (read_req_valid | read_zone_valid),
        .test_enable (scan_en),
        .gclk        (data_side_clk)
    );

    always @(posedge data_side_clk or negedge rst_smp_n) begin
        if (!rst_smp_n) begin
            data_half0_low <= 6'd0;
            data_half0_high <= 6'd0;
            data_half1_low <= 6'd0;
            data_half1_high <= 6'd0;
            data_select <= 3'd0;
        end else begin
            data_half0_low <= half0_low;
            data_half0_high <= half0_high;
            data_half1_low <= half1_low;
            data_half1_high <= half1_high;
            data_select <= read_select;
        end
    end

    // Register each macro output with no logic in between, because the
    // macro's clock-to-output leaves little of the cycle.
    wire [3:0]  data_load;
    wire        data_a0_clk;
    wire        data_a1_clk;
    wire        data_b0_clk;
    wire        data_b1_clk;
    reg  [63:0] data_a0;
    reg  [63:0] data_a1;
    reg  [63:0] data_b0;
    reg  [63:0] data_b1;

    assign data_load[0] = read_req_valid | (read_zone_valid & (read_select[2:1] == 2'd0));
    assign data_load[1] = read_req_valid | (read_zone_valid & (read_select[2:1] == 2'd1));
    assign data_load[2] = read_req_valid | (read_zone_valid & (read_select[2:1] == 2'd2));
    assign data_load[3] = read_req_valid | (read_zone_valid & (read_select[2:1] == 2'd3));

    clock_gate u_gate_data_a0 (
        .clk         (clk_smp),
        .enable      (data_load[0]),
        .test_enable (scan_en),
        .gclk        (data_a0_clk)
    );

    clock_gate u_gate_data_a1 (
        .clk         (clk_smp),
        .enable      (data_load[1]),
        .test_enable (scan_en),
        .gclk        (data_a1_clk)
    );

    clock_gate u_gate_data_b0 (
        .clk         (clk_smp),
        .enable      (data_load[2]),
        .test_enable (scan_en),
        .gclk        (data_b0_clk)
    );

    clock_gate u_gate_data_b1 (
        .clk         (clk_smp),
        .enable      (data_load[3]),
        .test_enable (scan_en),
        .gclk        (data_b1_clk)
    );

    always @(posedge data_a0_clk or negedge rst_smp_n) begin
        if (!rst_smp_n)
            data_a0 <= 64'd0;
        else
            data_a0 <= sram_a0_rdata;
    end

    always @(posedge data_a1_clk or negedge rst_smp_n) begin
        if (!rst_smp_n)
            data_a1 <= 64'd0;
        else
            data_a1 <= sram_a1_rdata;
    end

    always @(posedge data_b0_clk or negedge rst_smp_n) begin
        if (!rst_smp_n)
            data_b0 <= 64'd0;
        else
            data_b0 <= sram_b0_rdata;
    end

    always @(posedge data_b1_clk or negedge rst_smp_n) begin
        if (!rst_smp_n)
            data_b1 <= 64'd0;
        else
            data_b1 <= sram_b1_rdata;
    end

    // Encode each macro word
    wire       a0_hit;
    wire [5:0] a0_first;
    wire [5:0] a0_last;
    wire       a1_hit;
    wire [5:0] a1_first;
    wire [5:0] a1_last;
    wire       b0_hit;
    wire [5:0] b0_first;
    wire [5:0] b0_last;
    wire       b1_hit;
    wire [5:0] b1_first;
    wire [5:0] b1_last;

    lane_encoder u_encoder_a0 (
        .data  (data_a0),
        .low   (data_half0_low),
        .high  (data_half0_high),
        .hit   (a0_hit),
        .first (a0_first),
        .last  (a0_last)
    );

    lane_encoder u_encoder_a1 (
        .data  (data_a1),
        .low   (data_half1_low),
        .high  (data_half1_high),
        .hit   (a1_hit),
        .first (a1_first),
        .last  (a1_last)
    );

    lane_encoder u_encoder_b0 (
        .data  (data_b0),
        .low   (data_half0_low),
        .high  (data_half0_high),
        .hit   (b0_hit),
        .first (b0_first),
        .last  (b0_last)
    );

    lane_encoder u_encoder_b1 (
        .data  (data_b1),
        .low   (data_half1_low),
        .high  (data_half1_high),
        .hit   (b1_hit),
        .first (b1_first),
        .last  (b1_last)
    );

    // Register the per-macro results
    wire       encode_a_clk;
    wire       encode_b_clk;
    reg        encode_a0_hit;
    reg  [5:0] encode_a0_first;
    reg  [5:0] encode_a0_last;
    reg        encode_a1_hit;
    reg  [5:0] encode_a1_first;
    reg  [5:0] encode_a1_last;
    reg        encode_b0_hit;
    reg  [5:0] encode_b0_first;
    reg  [5:0] encode_b0_last;
    reg        encode_b1_hit;
    reg  [5:0] encode_b1_first;
    reg  [5:0] encode_b1_last;

    clock_gate u_gate_encode_a (
        .clk         (clk_smp),
        .enable      (data_req_valid),
        .test_enable (scan_en),
        .gclk        (encode_a_clk)
    );

    clock_gate u_gate_encode_b (
        .clk         (clk_smp),
        .enable      (data_req_valid),
        .test_enable (scan_en),
        .gclk        (encode_b_clk)
    );

    always @(posedge encode_a_clk or negedge rst_smp_n) begin
        if (!rst_smp_n) begin
            encode_a0_hit <= 1'b0;
            encode_a0_first <= 6'd0;
            encode_a0_last <= 6'd0;
            encode_a1_hit <= 1'b0;
            encode_a1_first <= 6'd0;
            encode_a1_last <= 6'd0;
        end else begin
            encode_a0_hit <= a0_hit;
            encode_a0_first <= a0_first;
            encode_a0_last <= a0_last;
            encode_a1_hit <= a1_hit;
            encode_a1_first <= a1_first;
            encode_a1_last <= a1_last;
        end
    end

    always @(posedge encode_b_clk or negedge rst_smp_n) begin
        if (!rst_smp_n) begin
            encode_b0_hit <= 1'b0;
            encode_b0_first <= 6'd0;
            encode_b0_last <= 6'd0;
            encode_b1_hit <= 1'b0;
            encode_b1_first <= 6'd0;
            encode_b1_last <= 6'd0;
        end else begin
            encode_b0_hit <= b0_hit;
            encode_b0_first <= b0_first;
            encode_b0_last <= b0_last;
            encode_b1_hit <= b1_hit;
            encode_b1_first <= b1_first;
            encode_b1_last <= b1_last;
        end
    end

    // Select the zone read half
    wire        encode_zone_clk;
    wire [63:0] zone_word;
    reg  [31:0] encode_zone_data;

    assign zone_word = data_select[2] ? (data_select[1] ? data_b1 : data_b0) : (data_select[1] ? data_a1 : data_a0);

    clock_gate u_gate_encode_zone (
        .clk         (clk_smp),
        .enable      (data_zone_valid),
        .test_enable (scan_en),
        .gclk        (encode_zone_clk)
    );

    always @(posedge encode_zone_clk or negedge rst_smp_n) begin
        if (!rst_smp_n)
            encode_zone_data <= 32'd0;
        else
            encode_zone_data <= data_select[0] ? zone_word[63:32] : zone_word[31:0];
    end

    // Combine the halves of each zone
    // A half without a hit encodes first and last as 0, so the upper half
    // needs no hit test for first.
    wire result_clk;

    clock_gate u_gate_result (
        .clk         (clk_smp),
        .enable      (encode_req_valid),
        .test_enable (scan_en),
        .gclk        (result_clk)
    );

    always @(posedge result_clk or negedge rst_smp_n) begin
        if (!rst_smp_n) begin
            res_a_hit <= 1'b0;
            res_a_first <= 7'd0;
            res_a_last <= 7'd0;
            res_b_hit <= 1'b0;
            res_b_first <= 7'd0;
            res_b_last <= 7'd0;
        end else begin
            res_a_hit <= encode_a0_hit | encode_a1_hit;
            res_a_first <= encode_a0_hit ? {1'b0, encode_a0_first} : {encode_a1_hit, encode_a1_first};
            res_a_last <= encode_a1_hit ? {1'b1, encode_a1_last} : {1'b0, encode_a0_last};
            res_b_hit <= encode_b0_hit | encode_b1_hit;
            res_b_first <= encode_b0_hit ? {1'b0, encode_b0_first} : {encode_b1_hit, encode_b1_first};
            res_b_last <= encode_b1_hit ? {1'b1, encode_b1_last} : {1'b0, encode_b0_last};
        end
    end

    // Drive the zone read data
    wire rdata_clk;

    clock_gate u_gate_rdata (
        .clk         (clk_smp),
        .enable      (encode_zone_valid),
        .test_enable (scan_en),
        .gclk        (rdata_clk)
    );

    always @(posedge rdata_clk or negedge rst_smp_n) begin
        if (!rst_smp_n)
            zone_rdata <= 32'd0;
        else
            zone_rdata <= encode_zone_data;
    end

endmodule

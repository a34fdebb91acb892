// Zone window access
module zone_access (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,

    input  wire         zone_request,
    input  wire         zone_write,
    input  wire [14:2]  zone_offset,
    input  wire [31:0]  zone_wdata,
    input  wire [3:0]   zone_wstrb,
    output reg          zone_acknowledge,
    output reg          zone_failed,
    output reg  [31:0]  zone_rdata,

    input  wire         enable,
    input  wire         front_busy,
    input  wire         back_busy,
    input  wire         wave_open,
    output reg          stopped,
    output reg          active,

    output reg  [3:0]   lane_zone_valid,
    output reg          lane_zone_write,
    output reg  [10:0]  lane_zone_addr,
    output reg  [31:0]  lane_zone_wdata,
    output reg  [3:0]   lane_zone_wstrb,
    input  wire [3:0]   lane_zone_rvalid,
    input  wire [127:0] lane_zone_rdata
);

    // Cycles from issue to the end of a write, past the lane's write edge
    localparam [2:0] WRITE_CYCLES = 3'd5;

    reg        loaded;
    reg        busy;
    reg  [1:0] lane;
    reg  [2:0] write_count;

    // Take a new request, refusing one left over from reset
    wire start = zone_request & ~zone_acknowledge & ~busy;
    wire issue = start & loaded;
    wire stale = start & ~loaded;

    wire [1:0] offset_lane = zone_offset[6:5];
    wire [10:0] offset_word = {zone_offset[14:7], zone_offset[4], zone_offset[3:2]};

    // End a read on the lane's read data, a write after a fixed count
    wire read_done = busy & ~lane_zone_write & lane_zone_rvalid[lane];
    wire write_done = busy & lane_zone_write & (write_count == 3'd1);
    wire done = read_done | write_done;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            loaded <= 1'b0;
        end else begin
            loaded <= 1'b1;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            busy <= 1'b0;
        end else if (issue) begin
            busy <= 1'b1;
        end else if (done) begin
            busy <= 1'b0;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_count <= 3'd0;
        end else if (issue) begin
            write_count <= WRITE_CYCLES;
        end else if (write_count != 3'd0) begin
            write_count <= write_count - 3'd1;
        end
    end

    // Drive the lanes' zone ports from registers
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            lane_zone_valid <= 4'd0;
        end else if (issue) begin
            lane_zone_valid <= 4'd1 << offset_lane;
        end else begin
            lane_zone_valid <= 4'd0;
        end
    end

    wire issue_clk;

    clock_gate u_gate_issue (
        .clk         (clk),
        .enable      (issue),
        .test_enable (scan_en),
        .gclk        (issue_clk)
    );

    always @(posedge issue_clk or negedge rst_n) begin
        if (!rst_n) begin
            lane <= 2'd0;
            lane_zone_write <= 1'b0;
            lane_zone_addr <= 11'd0;
            lane_zone_wdata <= 32'd0;
            lane_zone_wstrb <= 4'd0;
        end else begin
            lane <= offset_lane;
            lane_zone_write <= zone_write;
            lane_zone_addr <= offset_word;
            lane_zone_wdata <= zone_wdata;
            lane_zone_wstrb <= zone_wstrb;
        end
    end

    // Answer the clk_cfg side
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            zone_acknowledge <= 1'b0;
            zone_failed <= 1'b0;
        end else if (!zone_request) begin
            zone_acknowledge <= 1'b0;
        end else if (stale) begin
            zone_acknowledge <= 1'b1;
            zone_failed <= 1'b1;
        end else if (done) begin
            zone_acknowledge <= 1'b1;
            zone_failed <= 1'b0;
        end
    end

    wire rdata_clk;

    clock_gate u_gate_rdata (
        .clk         (clk),
        .enable      (read_done),
        .test_enable (scan_en),
        .gclk        (rdata_clk)
    );

    always @(posedge rdata_clk or negedge rst_n) begin
        if (!rst_n) begin
            zone_rdata <= 32'd0;
        end else begin
            zone_rdata <= lane_zone_rdata[32 * lane +: 32];
        end
    end

    // Status for the clk_cfg side
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stopped <= 1'b0;
            active <= 1'b0;
        end else begin
            stopped <= ~enable & ~front_busy & ~back_busy & ~busy & ~issue;
            active <= wave_open;
        end
    end

endmodule

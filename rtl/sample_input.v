// Sample input register
module sample_input (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,
    input  wire [31:0] smp_data,
    input  wire        smp_valid,
    input  wire        smp_start,
    input  wire        enable,
    input  wire        abort,
    input  wire        wave_end,
    output wire [31:0] block_data,
    output wire        block_marker,
    output wire        block_valid,
    output wire        block_start,
    output wire        block_cut,
    output wire        wave_accept
);

    reg  [31:0] data_q;
    reg         valid_q;
    reg         marker_q;
    reg         accept_q;
    wire        data_clock;

    // Register the block at the pins
    clock_gate u_data_gate (
        .clk         (clk),
        .enable      (smp_valid),
        .test_enable (scan_en),
        .gclk        (data_clock)
    );

    always @(posedge data_clock) begin
        data_q <= smp_data;
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            valid_q <= 1'b0;
            marker_q <= 1'b0;
        end else begin
            valid_q <= smp_valid;
            marker_q <= smp_valid & smp_start;
        end
    end

    // Decide start and cut
    assign block_start = marker_q & enable;
    assign block_cut = (marker_q | abort) & accept_q;
    assign block_valid = block_start | (valid_q & accept_q & ~marker_q & ~abort);

    // Track the accepted waveform
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            accept_q <= 1'b0;
        end else if (block_start) begin
            accept_q <= 1'b1;
        end else if (marker_q | abort | wave_end) begin
            accept_q <= 1'b0;
        end
    end

    assign block_data = data_q;
    assign block_marker = marker_q;
    assign wave_accept = accept_q;

endmodule

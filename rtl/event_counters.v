// Event counters
module event_counters (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,

    input  wire        clear_request,
    input  wire [2:0]  samples_added,
    input  wire [2:0]  columns_added,
    input  wire        wave_ended,
    input  wire        wave_cut,
    input  wire        event_raised,
    input  wire [2:0]  record_dropped_count,

    output wire [31:0] count_samples,
    output wire [31:0] count_columns,
    output wire [31:0] count_waves,
    output wire [31:0] count_cuts,
    output wire [31:0] count_events,
    output wire [31:0] count_dropped
);

    // Clear once on the rise of the clk_cfg request
    reg clear_previous;
    reg clear;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            clear_previous <= 1'b0;
            clear <= 1'b0;
        end else begin
            clear_previous <= clear_request;
            clear <= clear_request & ~clear_previous;
        end
    end

    // Register the increments
    reg  [2:0] samples_step;
    reg  [2:0] columns_step;
    reg        waves_step;
    reg        cuts_step;
    reg        events_step;
    reg  [2:0] dropped_step;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            samples_step <= 3'd0;
            columns_step <= 3'd0;
            waves_step <= 1'b0;
            cuts_step <= 1'b0;
            events_step <= 1'b0;
            dropped_step <= 3'd0;
        end else begin
            samples_step <= samples_added;
            columns_step <= columns_added;
            waves_step <= wave_ended;
            cuts_step <= wave_cut;
            events_step <= event_raised;
            dropped_step <= record_dropped_count;
        end
    end

    // Count with one gated register group each
    wire [17:0] increments = {dropped_step, 2'b00, events_step, 2'b00, cuts_step, 2'b00, waves_step, columns_step, samples_step};
    wire [191:0] counts;

    genvar n;

    generate
        for (n = 0; n < 6; n = n + 1) begin : g_count
            wire [2:0]  increment = increments[3 * n +: 3];
            wire        count_clk;
            reg  [7:0]  count_lower;
            reg  [23:0] count_upper;
            reg  [11:0] upper_next_low;
            reg         upper_next_carry;
            reg  [11:0] upper_next_high;

            wire [8:0]  lower_sum = {1'b0, count_lower} + {6'd0, increment};

            clock_gate u_gate (
                .clk         (clk),
                .enable      (clear | (increment != 3'd0)),
                .test_enable (scan_en),
                .gclk        (count_clk)
            );

            // Prepare the upper word plus one over two counting edges. The
            // lower byte carries at most once in 36 of them, so the short
            // carry path replaces a 32-bit adder.
            always @(posedge count_clk or negedge rst_n) begin
                if (!rst_n) begin
                    count_lower <= 8'd0;
                    count_upper <= 24'd0;
                    upper_next_low <= 12'd1;
                    upper_next_carry <= 1'b0;
                    upper_next_high <= 12'd0;
                end else if (clear) begin
                    count_lower <= 8'd0;
                    count_upper <= 24'd0;
                    upper_next_low <= 12'd1;
                    upper_next_carry <= 1'b0;
                    upper_next_high <= 12'd0;
                end else begin
                    count_lower <= lower_sum[7:0];
                    if (lower_sum[8]) begin
                        count_upper <= {upper_next_high, upper_next_low};
                    end
                    upper_next_low <= count_upper[11:0] + 12'd1;
                    upper_next_carry <= &count_upper[11:0];
                    upper_next_high <= count_upper[23:12] + {11'd0, upper_next_carry};
                end
            end

            assign counts[32 * n +: 32] = {count_upper, count_lower};
        end
    endgenerate

    assign count_samples = counts[31:0];
    assign count_columns = counts[63:32];
    assign count_waves = counts[95:64];
    assign count_cuts = counts[127:96];
    assign count_events = counts[159:128];
    assign count_dropped = counts[191:160];

endmodule

// Sample mapping: rows, phases and segment midpoints
module sample_map #(
    parameter ROWS = 128
) (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,
    input  wire [31:0] block_data,
    input  wire        block_marker,
    input  wire        block_valid,
    input  wire        block_start,
    input  wire        block_cut,
    input  wire        bank_next,
    input  wire [15:0] start_gain,
    input  wire [15:0] start_offset,
    input  wire [32:0] bank0_step,
    input  wire [32:0] bank1_step,
    input  wire [33:0] bank0_step3,
    input  wire [33:0] bank1_step3,
    output wire        wave_end,
    output wire        wave_live,
    output wire        map_busy,
    output reg         split_valid,
    output reg         split_start,
    output reg         split_cut,
    output reg         split_last,
    output reg         split_bank,
    output reg  [27:0] split_rows,
    output reg  [27:0] split_left,
    output reg  [27:0] split_right,
    output reg  [3:0]  split_keep,
    output reg  [3:0]  split_tail,
    output reg  [7:0]  split_offset,
    output reg  [3:0]  split_min_right,
    output reg  [2:0]  split_min_left,
    output reg  [3:0]  split_max_right,
    output reg  [2:0]  split_max_left,
    output reg  [9:0]  split_column
);

    // Edge 1: scaled and offset rows, waveform step

    reg         map_valid;
    reg         map_start;
    reg         map_cut;
    reg         map_bank;
    reg  [67:0] map_row_sum;
    reg  [32:0] step_single;
    reg  [33:0] step_triple;
    reg  [15:0] wave_gain;
    reg  [15:0] wave_offset;
    wire        product_clock;
    wire        setting_clock;

    // Select the steps of a waveform that starts in this block
    wire [32:0] start_step = bank_next ? bank1_step : bank0_step;
    wire [33:0] start_step3 = bank_next ? bank1_step3 : bank0_step3;

    // Take the gain and offset of later blocks from the waveform's own registers
    wire [15:0] gain = block_marker ? start_gain : wave_gain;
    wire [15:0] offset = block_marker ? start_offset : wave_offset;
    wire [28:0] offset_scaled = {offset[15], offset, 12'd0};

    // Scale the offset by 4096 so that product and offset form one sum
    wire [28:0] row_full0 = block_data[7:0] * gain + offset_scaled;
    wire [28:0] row_full1 = block_data[15:8] * gain + offset_scaled;
    wire [28:0] row_full2 = block_data[23:16] * gain + offset_scaled;
    wire [28:0] row_full3 = block_data[31:24] * gain + offset_scaled;

    clock_gate u_product_gate (
        .clk         (clk),
        .enable      (block_valid),
        .test_enable (scan_en),
        .gclk        (product_clock)
    );

    always @(posedge product_clock) begin
        map_row_sum <= {row_full3[28:12], row_full2[28:12], row_full1[28:12], row_full0[28:12]};
    end

    // Load the settings at a start, the step a whole column when STEP_INT is set
    wire [32:0] step_value = start_step[32] ? 33'h100000000 : {1'b0, start_step[31:0]};

    clock_gate u_setting_gate (
        .clk         (clk),
        .enable      (block_start),
        .test_enable (scan_en),
        .gclk        (setting_clock)
    );

    always @(posedge setting_clock) begin
        step_single <= step_value;
        step_triple <= start_step3;
        wave_gain <= start_gain;
        wave_offset <= start_offset;
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            map_valid <= 1'b0;
            map_start <= 1'b0;
            map_cut <= 1'b0;
            map_bank <= 1'b0;
        end else begin
            map_valid <= block_valid;
            map_start <= block_start;
            map_cut <= block_cut;
            if (block_start) begin
                map_bank <= bank_next;
            end
        end
    end

    assign map_busy = map_valid | map_cut;

    // Edge 2: phase and column of each sample

    reg  [42:2] phase_base;
    reg  [42:2] phase_ahead;
    reg  [9:0]  column_last;
    reg  [6:0]  previous_row;
    reg         live;
    wire        sample_clock;

    // Choose the start values after the sums to keep map_start off the carry chains
    wire [42:0] base = {phase_base, 2'b00};
    wire [42:0] sum1 = base + {10'd0, step_single};
    wire [42:0] sum2 = base + {9'd0, step_single, 1'b0};
    wire [42:0] sum3 = base + {9'd0, step_triple};
    wire [10:0] column0 = map_start ? 11'd0 : phase_base[42:32];
    wire [10:0] column1 = map_start ? {10'd0, step_single[32]} : sum1[42:32];
    wire [10:0] column2 = map_start ? {9'd0, step_single[32:31]} : sum2[42:32];
    wire [10:0] column3 = map_start ? {9'd0, step_triple[33:32]} : sum3[42:32];

    // Hold the base after the next one as well, so that the end test reads a register
    wire [42:2] phase_next = map_start ? {8'd0, step_single} : phase_ahead;
    wire [42:2] ahead_next = map_start ? {7'd0, step_single, 1'b0} : phase_ahead + {8'd0, step_single};

    // Keep samples of a live waveform that lie on the raster
    wire        block_live = map_valid & (map_start | live);
    wire        block_last = block_live & phase_next[42];
    wire [3:0]  keep = {4{block_live}} & ~{column3[10], column2[10], column1[10], column0[10]};

    // Mark samples that open a new column
    wire [3:0]  turn;
    assign turn[0] = keep[0] & ~map_start & (column0[0] ^ column_last[0]);
    assign turn[1] = keep[1] & (column1[0] ^ column0[0]);
    assign turn[2] = keep[2] & (column2[0] ^ column1[0]);
    assign turn[3] = keep[3] & (column3[0] ^ column2[0]);

    // Number each sample's column from the open one
    wire        offset0 = turn[0];
    wire [1:0]  offset1 = {1'b0, turn[0]} + {1'b0, turn[1]};
    wire [1:0]  offset2 = offset1 + {1'b0, turn[2]};
    wire [2:0]  offset3 = {1'b0, offset2} + {2'b00, turn[3]};

    // Mark the samples after the last turn
    wire [3:0]  tail = keep & {1'b1, ~turn[3], ~(turn[3] | turn[2]), ~(turn[3] | turn[2] | turn[1])};

    // Clamp the rows
    localparam [6:0] ROW_LAST = ROWS[6:0] - 7'd1;

    function [6:0] clamp_row;
        input [16:0] value;
        begin
            if (value[16]) begin
                clamp_row = 7'd0;
            end else if (value[15:0] > {9'd0, ROW_LAST}) begin
                clamp_row = ROW_LAST;
            end else begin
                clamp_row = value[6:0];
            end
        end
    endfunction

    wire [27:0] row;
    assign row[6:0] = clamp_row(map_row_sum[16:0]);
    assign row[13:7] = clamp_row(map_row_sum[33:17]);
    assign row[20:14] = clamp_row(map_row_sum[50:34]);
    assign row[27:21] = clamp_row(map_row_sum[67:51]);

    // Split each segment at its midpoint, rounding towards each end
    wire [34:0] earlier_rows = {row, previous_row};
    wire [27:0] left_value;
    wire [27:0] right_value;
    wire [3:0]  rising;

    genvar k;
    generate
        for (k = 0; k < 4; k = k + 1) begin : segment
            wire [6:0] earlier = earlier_rows[7*k+6:7*k];
            wire [6:0] later = row[7*k+6:7*k];
            wire [7:0] sum_floor = {1'b0, earlier} + {1'b0, later};
            wire [7:0] sum_ceiling = {1'b0, earlier} + {1'b0, later} + 8'd1;
            assign rising[k] = earlier <= later;
            assign left_value[7*k+6:7*k] = rising[k] ? sum_floor[7:1] : sum_ceiling[7:1];
            assign right_value[7*k+6:7*k] = rising[k] ? sum_ceiling[7:1] : sum_floor[7:1];
        end
    endgenerate

    // Choose each sample's lowest and highest row among its own and the midpoints beside it.
    // Both midpoints lie on one side of the row only at a peak or a valley, where the one towards
    // the farther neighbour row wins, so the neighbour rows are compared in place of the midpoints.
    wire [3:0]  enter_low = turn & rising;
    wire [3:0]  enter_high = turn & ~rising;
    wire [2:0]  leave_low = turn[3:1] & ~rising[3:1];
    wire [2:0]  leave_high = turn[3:1] & rising[3:1];
    wire [2:0]  right_first;
    wire [3:0]  min_right;
    wire [2:0]  min_left;
    wire [3:0]  max_right;
    wire [2:0]  max_left;

    genvar j;
    generate
        for (j = 0; j < 3; j = j + 1) begin : side
            assign right_first[j] = earlier_rows[7*j+6:7*j] <= row[7*j+13:7*j+7];
            assign min_right[j] = enter_low[j] & ~(leave_low[j] & ~right_first[j]);
            assign min_left[j] = leave_low[j] & ~(enter_low[j] & right_first[j]);
            assign max_right[j] = enter_high[j] & ~(leave_high[j] & right_first[j]);
            assign max_left[j] = leave_high[j] & ~(enter_high[j] & ~right_first[j]);
        end
    endgenerate

    assign min_right[3] = enter_low[3];
    assign max_right[3] = enter_high[3];

    clock_gate u_sample_gate (
        .clk         (clk),
        .enable      (block_live),
        .test_enable (scan_en),
        .gclk        (sample_clock)
    );

    always @(posedge sample_clock) begin
        phase_base <= phase_next;
        phase_ahead <= ahead_next;
        column_last <= column3[9:0];
        previous_row <= row[27:21];
        split_rows <= row;
        split_left <= left_value;
        split_right <= right_value;
        split_keep <= keep;
        split_tail <= tail;
        split_offset <= {offset3, offset2, offset1, offset0};
        split_min_right <= min_right;
        split_min_left <= min_left;
        split_max_right <= max_right;
        split_max_left <= max_left;
        split_column <= map_start ? 10'd0 : column_last;
    end

    // Open, end or cut the waveform
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            live <= 1'b0;
            split_valid <= 1'b0;
            split_start <= 1'b0;
            split_cut <= 1'b0;
            split_last <= 1'b0;
            split_bank <= 1'b0;
        end else begin
            if (map_start) begin
                live <= 1'b1;
            end else if (map_cut | block_last) begin
                live <= 1'b0;
            end
            split_valid <= block_live;
            split_start <= map_start;
            split_cut <= map_cut & live;
            split_last <= block_last;
            split_bank <= map_bank;
        end
    end

    assign wave_end = block_last;
    assign wave_live = live;

endmodule

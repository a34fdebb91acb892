// Zone rules, holdoff and events
module zone_rule (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,
    input  wire        align_valid,
    input  wire        align_start,
    input  wire        align_bank,
    input  wire        align_last,
    input  wire        align_cut,
    input  wire [2:0]  align_count,
    input  wire        align_a_hit,
    input  wire [9:0]  align_a_column,
    input  wire [6:0]  align_a_first,
    input  wire [6:0]  align_a_last,
    input  wire        align_b_hit,
    input  wire [9:0]  align_b_column,
    input  wire [6:0]  align_b_first,
    input  wire [6:0]  align_b_last,
    input  wire        late_valid,
    input  wire        late_a_hit,
    input  wire [6:0]  late_a_first,
    input  wire [6:0]  late_a_last,
    input  wire        late_b_hit,
    input  wire [6:0]  late_b_first,
    input  wire [6:0]  late_b_last,
    input  wire [5:0]  bank0_rule,
    input  wire [5:0]  bank1_rule,
    input  wire [23:0] bank0_holdoff_a,
    input  wire [23:0] bank0_holdoff_b,
    input  wire [23:0] bank1_holdoff_a,
    input  wire [23:0] bank1_holdoff_b,
    output reg         zone_event,
    output reg  [2:0]  columns_added,
    output reg         wave_ended,
    output reg         wave_cut,
    output reg         event_raised,
    output reg         record_a_valid,
    output reg  [56:0] record_a_data,
    output reg         record_b_valid,
    output reg  [56:0] record_b_data,
    output wire        rule_busy
);

    localparam RULE_MUST = 2'd1;
    localparam RULE_MUST_NOT = 2'd2;

    // Hold the waveform state
    reg        wave_bank;
    reg [31:0] wave_count;
    reg [31:0] wave_number;
    reg        seen_a;
    reg        seen_b;
    reg [23:0] holdoff_count_a;
    reg [23:0] holdoff_count_b;

    // Select the settings of the waveform's bank
    wire        bank_now = align_start ? align_bank : wave_bank;
    wire [31:0] number_now = align_start ? wave_count : wave_number;
    wire [1:0]  rule_a = bank_now ? bank1_rule[1:0] : bank0_rule[1:0];
    wire [1:0]  rule_b = bank_now ? bank1_rule[5:4] : bank0_rule[5:4];
    wire [23:0] holdoff_a = bank_now ? bank1_holdoff_a : bank0_holdoff_a;
    wire [23:0] holdoff_b = bank_now ? bank1_holdoff_b : bank0_holdoff_b;

    // Gather the hits of the waveform
    wire hit_a = align_a_hit | late_a_hit;
    wire hit_b = align_b_hit | late_b_hit;
    wire seen_before_a = seen_a & ~align_start;
    wire seen_before_b = seen_b & ~align_start;

    // Decide the violations
    wire must_not_a = (rule_a == RULE_MUST_NOT) & hit_a & ~seen_before_a;
    wire must_not_b = (rule_b == RULE_MUST_NOT) & hit_b & ~seen_before_b;
    wire must_a = (rule_a == RULE_MUST) & align_last & ~seen_before_a & ~hit_a;
    wire must_b = (rule_b == RULE_MUST) & align_last & ~seen_before_b & ~hit_b;

    // Filter by holdoff
    wire quiet_a = holdoff_count_a == 24'd0;
    wire quiet_b = holdoff_count_b == 24'd0;
    wire raise_a = (must_not_a | must_a) & quiet_a;
    wire raise_b = (must_not_b | must_b) & quiet_b;

    // Build the records without the zone bit
    wire [9:0] column_a = align_a_hit ? align_a_column : 10'd1023;
    wire [6:0] first_a = align_a_hit ? align_a_first : late_a_first;
    wire [6:0] last_a = align_a_hit ? align_a_last : late_a_last;
    wire [9:0] column_b = align_b_hit ? align_b_column : 10'd1023;
    wire [6:0] first_b = align_b_hit ? align_b_first : late_b_first;
    wire [6:0] last_b = align_b_hit ? align_b_last : late_b_last;

    wire [56:0] record_a_next = must_a ? {number_now, 1'b1, 7'd0, 7'd0, 10'd1023} : {number_now, 1'b0, last_a, first_a, column_a};
    wire [56:0] record_b_next = must_b ? {number_now, 1'b1, 7'd0, 7'd0, 10'd1023} : {number_now, 1'b0, last_b, first_b, column_b};

    // Number the waveforms at each start
    wire wave_clk;

    clock_gate u_wave_clock_gate (
        .clk         (clk),
        .enable      (align_start),
        .test_enable (scan_en),
        .gclk        (wave_clk)
    );

    always @(posedge wave_clk or negedge rst_n) begin
        if (!rst_n) begin
            wave_bank <= 1'b0;
            wave_count <= 32'd0;
            wave_number <= 32'd0;
        end else begin
            wave_bank <= align_bank;
            wave_count <= wave_count + 32'd1;
            wave_number <= wave_count;
        end
    end

    // Count down the holdoff
    wire holdoff_a_clk;
    wire holdoff_b_clk;

    clock_gate u_holdoff_a_clock_gate (
        .clk         (clk),
        .enable      (raise_a | ~quiet_a),
        .test_enable (scan_en),
        .gclk        (holdoff_a_clk)
    );

    clock_gate u_holdoff_b_clock_gate (
        .clk         (clk),
        .enable      (raise_b | ~quiet_b),
        .test_enable (scan_en),
        .gclk        (holdoff_b_clk)
    );

    always @(posedge holdoff_a_clk or negedge rst_n) begin
        if (!rst_n) begin
            holdoff_count_a <= 24'd0;
        end else if (raise_a) begin
            holdoff_count_a <= holdoff_a;
        end else begin
            holdoff_count_a <= holdoff_count_a - 24'd1;
        end
    end

    always @(posedge holdoff_b_clk or negedge rst_n) begin
        if (!rst_n) begin
            holdoff_count_b <= 24'd0;
        end else if (raise_b) begin
            holdoff_count_b <= holdoff_b;
        end else begin
            holdoff_count_b <= holdoff_count_b - 24'd1;
        end
    end

    // Register the rule stage at edge 13 and zone_event at edge 14
    reg rule_stage_valid;
    reg event_stage_valid;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            seen_a <= 1'b0;
            seen_b <= 1'b0;
            record_a_valid <= 1'b0;
            record_b_valid <= 1'b0;
            event_raised <= 1'b0;
            columns_added <= 3'd0;
            wave_ended <= 1'b0;
            wave_cut <= 1'b0;
            rule_stage_valid <= 1'b0;
            zone_event <= 1'b0;
            event_stage_valid <= 1'b0;
        end else begin
            seen_a <= seen_before_a | hit_a;
            seen_b <= seen_before_b | hit_b;
            record_a_valid <= raise_a;
            record_b_valid <= raise_b;
            event_raised <= raise_a | raise_b;
            columns_added <= align_count + {2'd0, late_valid};
            wave_ended <= align_last;
            wave_cut <= align_cut;
            rule_stage_valid <= align_valid | late_valid;
            zone_event <= event_raised;
            event_stage_valid <= rule_stage_valid;
        end
    end

    // Load the record data with each event
    wire record_a_clk;
    wire record_b_clk;

    clock_gate u_record_a_clock_gate (
        .clk         (clk),
        .enable      (raise_a),
        .test_enable (scan_en),
        .gclk        (record_a_clk)
    );

    clock_gate u_record_b_clock_gate (
        .clk         (clk),
        .enable      (raise_b),
        .test_enable (scan_en),
        .gclk        (record_b_clk)
    );

    always @(posedge record_a_clk) begin
        record_a_data <= record_a_next;
    end

    always @(posedge record_b_clk) begin
        record_b_data <= record_b_next;
    end

    assign rule_busy = rule_stage_valid | event_stage_valid;

endmodule

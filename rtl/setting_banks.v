// Setting banks
module setting_banks (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,

    input  wire [15:0] holding_gain,
    input  wire [15:0] holding_offset,
    input  wire [32:0] holding_step,
    input  wire [5:0]  holding_rule,
    input  wire [23:0] holding_holdoff_a,
    input  wire [23:0] holding_holdoff_b,
    input  wire [15:0] committed_gain,
    input  wire [15:0] committed_offset,
    input  wire [32:0] committed_step,
    input  wire [5:0]  committed_rule,
    input  wire [23:0] committed_holdoff_a,
    input  wire [23:0] committed_holdoff_b,

    input  wire        control_request,
    input  wire        control_commit,
    input  wire        control_abort,
    output reg         control_acknowledge,
    output reg         control_refused,

    input  wire        start_taken,
    output reg         bank_next,
    output reg         abort,
    output reg         commit_busy,

    output reg  [15:0] start_gain,
    output reg  [15:0] start_offset,
    output wire [32:0] bank0_step,
    output wire [32:0] bank1_step,
    output reg  [33:0] bank0_step3,
    output reg  [33:0] bank1_step3,
    output wire [5:0]  bank0_rule,
    output wire [5:0]  bank1_rule,
    output wire [23:0] bank0_holdoff_a,
    output wire [23:0] bank1_holdoff_a,
    output wire [23:0] bank0_holdoff_b,
    output wire [23:0] bank1_holdoff_b
);

    localparam [4:0] BUSY_CYCLES = 5'd16;

    // Bank state
    reg        loaded;
    reg        active;
    reg        staged;
    reg  [4:0] busy_count;

    // Decide a commit at one edge
    wire decide = control_request & ~control_acknowledge;
    wire flip = start_taken & staged;
    wire refused = (busy_count != 5'd0) | ~loaded | flip;
    wire take = decide & control_commit & ~refused;
    wire abort_now = decide & control_abort & loaded & ~(control_commit & refused);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            loaded <= 1'b0;
        end else begin
            loaded <= 1'b1;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            active <= 1'b0;
        end else if (flip) begin
            active <= ~active;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            staged <= 1'b0;
        end else if (flip) begin
            staged <= 1'b0;
        end else if (take) begin
            staged <= 1'b1;
        end
    end

    // Keep bank_next equal to staged ^ active, from a register
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            bank_next <= 1'b0;
        end else if (flip | take) begin
            bank_next <= ~active;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            busy_count <= 5'd0;
        end else if (flip) begin
            busy_count <= BUSY_CYCLES;
        end else if (busy_count != 5'd0) begin
            busy_count <= busy_count - 5'd1;
        end
    end

    // Hold COMMIT_BUSY from reset until the busy window has passed
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            commit_busy <= 1'b1;
        end else begin
            commit_busy <= flip | (busy_count > 5'd1);
        end
    end

    // Answer the clk_cfg side, refusing a request left over from reset
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            control_acknowledge <= 1'b0;
        end else if (!control_request) begin
            control_acknowledge <= 1'b0;
        end else if (decide) begin
            control_acknowledge <= 1'b1;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            control_refused <= 1'b1;
        end else if (decide) begin
            control_refused <= refused;
        end
    end

    // Delay the abort so that it follows a commit's change of ENABLE
    reg abort_pending;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            abort_pending <= 1'b0;
            abort <= 1'b0;
        end else begin
            abort_pending <= abort_now;
            abort <= abort_pending;
        end
    end

    // Bank registers, kept through reset
    wire [118:0] holding_set = {holding_gain, holding_offset, holding_step, holding_rule, holding_holdoff_a, holding_holdoff_b};
    wire [118:0] committed_set = {committed_gain, committed_offset, committed_step, committed_rule, committed_holdoff_a, committed_holdoff_b};

    reg  [118:0] bank0;
    reg  [118:0] bank1;

    wire bank0_clk;
    wire bank1_clk;

    clock_gate u_gate_bank0 (
        .clk         (clk),
        .enable      (~loaded | (take & active)),
        .test_enable (scan_en),
        .gclk        (bank0_clk)
    );

    clock_gate u_gate_bank1 (
        .clk         (clk),
        .enable      (take & ~active),
        .test_enable (scan_en),
        .gclk        (bank1_clk)
    );

    // Reload bank 0 from the committed set after reset
    wire [118:0] load_set = loaded ? holding_set : committed_set;

    // Keep three times the step in each bank, a whole column when STEP_INT is set, so that no
    // adder follows the front's bank choice
    wire [32:0] load_step = loaded ? holding_step : committed_step;
    wire [32:0] load_step_whole = load_step[32] ? 33'h100000000 : {1'b0, load_step[31:0]};
    wire [33:0] load_step3 = {1'b0, load_step_whole} + {load_step_whole, 1'b0};

    always @(posedge bank0_clk) begin
        bank0 <= load_set;
        bank0_step3 <= load_step3;
    end

    always @(posedge bank1_clk) begin
        bank1 <= holding_set;
        bank1_step3 <= load_step3;
    end

    wire [15:0] bank0_gain;
    wire [15:0] bank1_gain;
    wire [15:0] bank0_offset;
    wire [15:0] bank1_offset;

    assign {bank0_gain, bank0_offset, bank0_step, bank0_rule, bank0_holdoff_a, bank0_holdoff_b} = bank0;
    assign {bank1_gain, bank1_offset, bank1_step, bank1_rule, bank1_holdoff_a, bank1_holdoff_b} = bank1;

    // Hold the gain and offset of bank_next's bank in registers of their own, written at the
    // edges that write that bank or change bank_next, so that the front's products start
    // from a register
    wire start_clk;

    clock_gate u_gate_start (
        .clk         (clk),
        .enable      (~loaded | take | flip),
        .test_enable (scan_en),
        .gclk        (start_clk)
    );

    always @(posedge start_clk) begin
        if (!loaded) begin
            start_gain <= committed_gain;
            start_offset <= committed_offset;
        end else if (take) begin
            start_gain <= holding_gain;
            start_offset <= holding_offset;
        end else if (active) begin
            start_gain <= bank0_gain;
            start_offset <= bank0_offset;
        end else begin
            start_gain <= bank1_gain;
            start_offset <= bank1_offset;
        end
    end

endmodule

// Control register slave
module control_regs #(
    parameter ROWS = 128
) (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,

    input  wire [15:0] s_axi_awaddr,
    input  wire        s_axi_awvalid,
    output wire        s_axi_awready,
    input  wire [31:0] s_axi_wdata,
    input  wire [3:0]  s_axi_wstrb,
    input  wire        s_axi_wvalid,
    output wire        s_axi_wready,
    output reg  [1:0]  s_axi_bresp,
    output reg         s_axi_bvalid,
    input  wire        s_axi_bready,
    input  wire [15:0] s_axi_araddr,
    input  wire        s_axi_arvalid,
    output wire        s_axi_arready,
    output reg  [31:0] s_axi_rdata,
    output reg  [1:0]  s_axi_rresp,
    output reg         s_axi_rvalid,
    input  wire        s_axi_rready,

    input  wire        smp_rst_n,
    input  wire        fifo_wr_in_reset,
    input  wire        stopped,
    input  wire        active,
    input  wire        commit_busy,

    input  wire [31:0] count_samples,
    input  wire [31:0] count_columns,
    input  wire [31:0] count_waves,
    input  wire [31:0] count_cuts,
    input  wire [31:0] count_events,
    input  wire [31:0] count_dropped,
    output reg         clear_request,

    output reg         enable,
    output wire [15:0] holding_gain,
    output wire [15:0] holding_offset,
    output wire [32:0] holding_step,
    output wire [5:0]  holding_rule,
    output wire [23:0] holding_holdoff_a,
    output wire [23:0] holding_holdoff_b,
    output wire [15:0] committed_gain,
    output wire [15:0] committed_offset,
    output wire [32:0] committed_step,
    output wire [5:0]  committed_rule,
    output wire [23:0] committed_holdoff_a,
    output wire [23:0] committed_holdoff_b,

    output reg         control_request,
    output wire        control_commit,
    output wire        control_abort,
    input  wire        control_acknowledge,
    input  wire        control_refused,

    output reg         zone_request,
    output reg         zone_write,
    output wire [14:2] zone_offset,
    output wire [31:0] zone_wdata,
    output wire [3:0]  zone_wstrb,
    input  wire        zone_acknowledge,
    input  wire        zone_failed,
    input  wire [31:0] zone_rdata
);

    localparam [1:0] STATE_IDLE = 2'd0;
    localparam [1:0] STATE_CONTROL = 2'd1;
    localparam [1:0] STATE_ZONE = 2'd2;
    localparam [1:0] STATE_RESPOND = 2'd3;

    localparam [1:0] RESP_OKAY = 2'b00;
    localparam [1:0] RESP_SLVERR = 2'b10;

    localparam [13:0] WORD_CTRL = 14'h0000;
    localparam [13:0] WORD_STATUS = 14'h0001;
    localparam [13:0] WORD_INFO = 14'h0002;
    localparam [13:0] WORD_GAIN = 14'h0004;
    localparam [13:0] WORD_OFFSET = 14'h0005;
    localparam [13:0] WORD_STEP_FRAC = 14'h0006;
    localparam [13:0] WORD_STEP_INT = 14'h0007;
    localparam [13:0] WORD_RULE = 14'h0008;
    localparam [13:0] WORD_HOLDOFF_A = 14'h0009;
    localparam [13:0] WORD_HOLDOFF_B = 14'h000A;
    localparam [13:0] WORD_CNT_SAMPLES = 14'h0010;
    localparam [13:0] WORD_CNT_COLUMNS = 14'h0011;
    localparam [13:0] WORD_CNT_WAVES = 14'h0012;
    localparam [13:0] WORD_CNT_CUTS = 14'h0013;
    localparam [13:0] WORD_CNT_EVENTS = 14'h0014;
    localparam [13:0] WORD_CNT_DROPPED = 14'h0015;
    localparam [13:0] WORD_CNT_CLEAR = 14'h0018;

    localparam [7:0] VERSION = 8'd1;
    localparam [7:0] ROWS_FIELD = ROWS;

    // Hold each channel until its transaction ends
    reg         aw_full;
    reg  [15:2] aw_address;
    reg         w_full;
    reg  [31:0] w_data;
    reg  [3:0]  w_strobe;
    reg         ar_full;
    reg  [15:2] ar_address;

    // Keep every ready low while the domain is held in reset
    assign s_axi_awready = rst_n & ~aw_full;
    assign s_axi_wready = rst_n & ~w_full;
    assign s_axi_arready = rst_n & ~ar_full;

    wire aw_clk;
    wire w_clk;
    wire ar_clk;

    clock_gate u_gate_aw (
        .clk         (clk),
        .enable      (s_axi_awready),
        .test_enable (scan_en),
        .gclk        (aw_clk)
    );

    clock_gate u_gate_w (
        .clk         (clk),
        .enable      (s_axi_wready),
        .test_enable (scan_en),
        .gclk        (w_clk)
    );

    clock_gate u_gate_ar (
        .clk         (clk),
        .enable      (s_axi_arready),
        .test_enable (scan_en),
        .gclk        (ar_clk)
    );

    // Follow each channel while it is ready, so the handshake cycle is kept
    always @(posedge aw_clk or negedge rst_n) begin
        if (!rst_n) begin
            aw_address <= 14'd0;
        end else begin
            aw_address <= s_axi_awaddr[15:2];
        end
    end

    always @(posedge w_clk or negedge rst_n) begin
        if (!rst_n) begin
            w_data <= 32'd0;
            w_strobe <= 4'd0;
        end else begin
            w_data <= s_axi_wdata;
            w_strobe <= s_axi_wstrb;
        end
    end

    always @(posedge ar_clk or negedge rst_n) begin
        if (!rst_n) begin
            ar_address <= 14'd0;
        end else begin
            ar_address <= s_axi_araddr[15:2];
        end
    end

    // Synchronize the reset flags. They change on an asynchronous reset, so
    // they cross through synchronizers although the clocks are related.
    wire smp_in_reset;
    wire fifo_in_reset;

    sync_bit u_sync_smp_reset (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (~smp_rst_n),
        .q     (smp_in_reset)
    );

    sync_bit u_sync_fifo_reset (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (fifo_wr_in_reset),
        .q     (fifo_in_reset)
    );

    // Schedule one transaction, writes ahead of reads
    reg  [1:0] state;

    wire idle = (state == STATE_IDLE);
    wire start_write = idle & aw_full & w_full;
    wire start_read = idle & ar_full & ~aw_full & ~w_full;

    wire write_zone = aw_address[15];
    wire read_zone = ar_address[15];
    wire [13:0] write_word = aw_address[15:2];
    wire [13:0] read_word = ar_address[15:2];

    // Decode the write
    wire write_ctrl = (write_word == WORD_CTRL);
    wire ctrl_commit = w_data[2];
    wire ctrl_abort = w_data[1] & ~w_data[0];
    wire ctrl_action = ctrl_commit | ctrl_abort;

    wire write_zone_open = start_write & write_zone & stopped;
    wire write_zone_closed = start_write & write_zone & ~stopped;
    wire write_control = start_write & write_ctrl & ctrl_action;
    wire write_direct = start_write & ~write_zone & ~(write_ctrl & ctrl_action);

    wire read_zone_open = start_read & read_zone & stopped;
    wire read_zone_closed = start_read & read_zone & ~stopped;
    wire read_direct = start_read & ~read_zone;

    assign control_commit = ctrl_commit;
    assign control_abort = ctrl_abort;

    assign zone_offset = zone_write ? aw_address[14:2] : ar_address[14:2];
    assign zone_wdata = w_data;
    assign zone_wstrb = w_strobe;

    // End a wait on the clk_smp side
    wire control_done = (state == STATE_CONTROL) & (control_acknowledge | smp_in_reset);
    wire control_taken = ctrl_commit & control_acknowledge & ~control_refused & ~smp_in_reset;
    wire control_error = ctrl_commit & ~control_taken;
    wire zone_done = (state == STATE_ZONE) & (zone_acknowledge | smp_in_reset);
    wire zone_error = zone_failed | smp_in_reset;

    wire write_finish = (s_axi_bvalid & s_axi_bready);
    wire read_finish = (s_axi_rvalid & s_axi_rready);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state <= STATE_IDLE;
        end else if (write_zone_open | read_zone_open) begin
            state <= STATE_ZONE;
        end else if (write_control) begin
            state <= STATE_CONTROL;
        end else if (write_zone_closed | write_direct | read_zone_closed | read_direct | control_done | zone_done) begin
            state <= STATE_RESPOND;
        end else if (write_finish | read_finish) begin
            state <= STATE_IDLE;
        end
    end

    // Free the channels once the response is taken
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            aw_full <= 1'b0;
        end else if (s_axi_awvalid & s_axi_awready) begin
            aw_full <= 1'b1;
        end else if (write_finish) begin
            aw_full <= 1'b0;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            w_full <= 1'b0;
        end else if (s_axi_wvalid & s_axi_wready) begin
            w_full <= 1'b1;
        end else if (write_finish) begin
            w_full <= 1'b0;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            ar_full <= 1'b0;
        end else if (s_axi_arvalid & s_axi_arready) begin
            ar_full <= 1'b1;
        end else if (read_finish) begin
            ar_full <= 1'b0;
        end
    end

    // Request and acknowledge pairs to the clk_smp side
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            control_request <= 1'b0;
        end else if (write_control) begin
            control_request <= 1'b1;
        end else if (control_done) begin
            control_request <= 1'b0;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            zone_request <= 1'b0;
        end else if (write_zone_open | read_zone_open) begin
            zone_request <= 1'b1;
        end else if (zone_done) begin
            zone_request <= 1'b0;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            zone_write <= 1'b0;
        end else if (write_zone_open) begin
            zone_write <= 1'b1;
        end else if (read_zone_open) begin
            zone_write <= 1'b0;
        end
    end

    // Raise the counter clear for one clk_cfg cycle
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            clear_request <= 1'b0;
        end else begin
            clear_request <= write_direct & (write_word == WORD_CNT_CLEAR);
        end
    end

    // Apply ENABLE at once, or after a commit has been taken
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            enable <= 1'b0;
        end else if ((write_direct | write_control) & write_ctrl & ~ctrl_commit) begin
            enable <= w_data[0];
        end else if (control_done & control_taken) begin
            enable <= w_data[0];
        end
    end

    // Write response
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            s_axi_bvalid <= 1'b0;
            s_axi_bresp <= RESP_OKAY;
        end else if (write_zone_closed) begin
            s_axi_bvalid <= 1'b1;
            s_axi_bresp <= RESP_SLVERR;
        end else if (write_direct) begin
            s_axi_bvalid <= 1'b1;
            s_axi_bresp <= RESP_OKAY;
        end else if (control_done) begin
            s_axi_bvalid <= 1'b1;
            s_axi_bresp <= control_error ? RESP_SLVERR : RESP_OKAY;
        end else if (zone_done & zone_write) begin
            s_axi_bvalid <= 1'b1;
            s_axi_bresp <= zone_error ? RESP_SLVERR : RESP_OKAY;
        end else if (write_finish) begin
            s_axi_bvalid <= 1'b0;
        end
    end

    // Holding set
    reg  [15:0] holding_gain_q;
    reg  [15:0] holding_offset_q;
    reg  [31:0] holding_step_frac_q;
    reg         holding_step_int_q;
    reg  [3:0]  holding_rule_q;
    reg  [23:0] holding_holdoff_a_q;
    reg  [23:0] holding_holdoff_b_q;

    wire gain_clk;
    wire offset_clk;
    wire step_frac_clk;
    wire step_int_clk;
    wire rule_clk;
    wire holdoff_a_clk;
    wire holdoff_b_clk;

    clock_gate u_gate_gain (
        .clk         (clk),
        .enable      (write_direct & (write_word == WORD_GAIN)),
        .test_enable (scan_en),
        .gclk        (gain_clk)
    );

    clock_gate u_gate_offset (
        .clk         (clk),
        .enable      (write_direct & (write_word == WORD_OFFSET)),
        .test_enable (scan_en),
        .gclk        (offset_clk)
    );

    clock_gate u_gate_step_frac (
        .clk         (clk),
        .enable      (write_direct & (write_word == WORD_STEP_FRAC)),
        .test_enable (scan_en),
        .gclk        (step_frac_clk)
    );

    clock_gate u_gate_step_int (
        .clk         (clk),
        .enable      (write_direct & (write_word == WORD_STEP_INT)),
        .test_enable (scan_en),
        .gclk        (step_int_clk)
    );

    clock_gate u_gate_rule (
        .clk         (clk),
        .enable      (write_direct & (write_word == WORD_RULE)),
        .test_enable (scan_en),
        .gclk        (rule_clk)
    );

    clock_gate u_gate_holdoff_a (
        .clk         (clk),
        .enable      (write_direct & (write_word == WORD_HOLDOFF_A)),
        .test_enable (scan_en),
        .gclk        (holdoff_a_clk)
    );

    clock_gate u_gate_holdoff_b (
        .clk         (clk),
        .enable      (write_direct & (write_word == WORD_HOLDOFF_B)),
        .test_enable (scan_en),
        .gclk        (holdoff_b_clk)
    );

    always @(posedge gain_clk or negedge rst_n) begin
        if (!rst_n) begin
            holding_gain_q <= 16'h1000;
        end else begin
            holding_gain_q <= w_data[15:0];
        end
    end

    always @(posedge offset_clk or negedge rst_n) begin
        if (!rst_n) begin
            holding_offset_q <= 16'h0000;
        end else begin
            holding_offset_q <= w_data[15:0];
        end
    end

    always @(posedge step_frac_clk or negedge rst_n) begin
        if (!rst_n) begin
            holding_step_frac_q <= 32'd0;
        end else begin
            holding_step_frac_q <= w_data;
        end
    end

    always @(posedge step_int_clk or negedge rst_n) begin
        if (!rst_n) begin
            holding_step_int_q <= 1'b1;
        end else begin
            holding_step_int_q <= w_data[0];
        end
    end

    always @(posedge rule_clk or negedge rst_n) begin
        if (!rst_n) begin
            holding_rule_q <= 4'd0;
        end else begin
            holding_rule_q <= {w_data[5:4], w_data[1:0]};
        end
    end

    always @(posedge holdoff_a_clk or negedge rst_n) begin
        if (!rst_n) begin
            holding_holdoff_a_q <= 24'd0;
        end else begin
            holding_holdoff_a_q <= w_data[23:0];
        end
    end

    always @(posedge holdoff_b_clk or negedge rst_n) begin
        if (!rst_n) begin
            holding_holdoff_b_q <= 24'd0;
        end else begin
            holding_holdoff_b_q <= w_data[23:0];
        end
    end

    assign holding_gain = holding_gain_q;
    assign holding_offset = holding_offset_q;
    assign holding_step = {holding_step_int_q, holding_step_frac_q};
    assign holding_rule = {holding_rule_q[3:2], 2'b00, holding_rule_q[1:0]};
    assign holding_holdoff_a = holding_holdoff_a_q;
    assign holding_holdoff_b = holding_holdoff_b_q;

    // Committed set, copied when the clk_smp side takes a commit
    reg  [15:0] committed_gain_q;
    reg  [15:0] committed_offset_q;
    reg  [31:0] committed_step_frac_q;
    reg         committed_step_int_q;
    reg  [3:0]  committed_rule_q;
    reg  [23:0] committed_holdoff_a_q;
    reg  [23:0] committed_holdoff_b_q;

    wire committed_clk;

    clock_gate u_gate_committed (
        .clk         (clk),
        .enable      (control_done & control_taken),
        .test_enable (scan_en),
        .gclk        (committed_clk)
    );

    always @(posedge committed_clk or negedge rst_n) begin
        if (!rst_n) begin
            committed_gain_q <= 16'h1000;
            committed_offset_q <= 16'h0000;
            committed_step_frac_q <= 32'd0;
            committed_step_int_q <= 1'b1;
            committed_rule_q <= 4'd0;
            committed_holdoff_a_q <= 24'd0;
            committed_holdoff_b_q <= 24'd0;
        end else begin
            committed_gain_q <= holding_gain_q;
            committed_offset_q <= holding_offset_q;
            committed_step_frac_q <= holding_step_frac_q;
            committed_step_int_q <= holding_step_int_q;
            committed_rule_q <= holding_rule_q;
            committed_holdoff_a_q <= holding_holdoff_a_q;
            committed_holdoff_b_q <= holding_holdoff_b_q;
        end
    end

    assign committed_gain = committed_gain_q;
    assign committed_offset = committed_offset_q;
    assign committed_step = {committed_step_int_q, committed_step_frac_q};
    assign committed_rule = {committed_rule_q[3:2], 2'b00, committed_rule_q[1:0]};
    assign committed_holdoff_a = committed_holdoff_a_q;
    assign committed_holdoff_b = committed_holdoff_b_q;

    // Select the register read
    reg  [31:0] register_data;

    always @(*) begin
        case (read_word)
            WORD_CTRL:        register_data = {31'd0, enable};
            WORD_STATUS:      register_data = {27'd0, fifo_in_reset, smp_in_reset, commit_busy, active, stopped};
            WORD_INFO:        register_data = {16'd0, VERSION, ROWS_FIELD};
            WORD_GAIN:        register_data = {16'd0, holding_gain_q};
            WORD_OFFSET:      register_data = {16'd0, holding_offset_q};
            WORD_STEP_FRAC:   register_data = holding_step_frac_q;
            WORD_STEP_INT:    register_data = {31'd0, holding_step_int_q};
            WORD_RULE:        register_data = {26'd0, holding_rule_q[3:2], 2'b00, holding_rule_q[1:0]};
            WORD_HOLDOFF_A:   register_data = {8'd0, holding_holdoff_a_q};
            WORD_HOLDOFF_B:   register_data = {8'd0, holding_holdoff_b_q};
            WORD_CNT_SAMPLES: register_data = count_samples;
            WORD_CNT_COLUMNS: register_data = count_columns;
            WORD_CNT_WAVES:   register_data = count_waves;
            WORD_CNT_CUTS:    register_data = count_cuts;
            WORD_CNT_EVENTS:  register_data = count_events;
            WORD_CNT_DROPPED: register_data = count_dropped;
            default:          register_data = 32'd0;
        endcase
    end

    // Read response
    wire read_zone_done = zone_done & ~zone_write;
    wire rdata_clk;

    clock_gate u_gate_rdata (
        .clk         (clk),
        .enable      (start_read | read_zone_done),
        .test_enable (scan_en),
        .gclk        (rdata_clk)
    );

    always @(posedge rdata_clk or negedge rst_n) begin
        if (!rst_n) begin
            s_axi_rdata <= 32'd0;
        end else if (read_direct) begin
            s_axi_rdata <= register_data;
        end else if (read_zone_done & ~zone_error) begin
            s_axi_rdata <= zone_rdata;
        end else begin
            s_axi_rdata <= 32'd0;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            s_axi_rvalid <= 1'b0;
            s_axi_rresp <= RESP_OKAY;
        end else if (read_zone_closed) begin
            s_axi_rvalid <= 1'b1;
            s_axi_rresp <= RESP_SLVERR;
        end else if (read_direct) begin
            s_axi_rvalid <= 1'b1;
            s_axi_rresp <= RESP_OKAY;
        end else if (read_zone_done) begin
            s_axi_rvalid <= 1'b1;
            s_axi_rresp <= zone_error ? RESP_SLVERR : RESP_OKAY;
        end else if (read_finish) begin
            s_axi_rvalid <= 1'b0;
        end
    end

endmodule

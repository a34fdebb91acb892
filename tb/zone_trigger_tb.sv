// Zone trigger testbench
`timescale 1ns/1ps

module zone_trigger_tb;

  localparam int MAX_OPS = 32768;
  localparam int MAX_STREAM = 65536;
  localparam int MAX_CTL = 1024;
  localparam int MAX_EVENTS = 8192;
  localparam int MAX_RECORDS = 8192;
  localparam int MAX_SEGMENTS = 64;
  localparam int REPORT_LIMIT = 40;
  localparam longint STARTUP_CYCLES = 24;
  localparam longint ASAP_TIMEOUT = 800;
  localparam longint LATE_START = 8;
  localparam longint DEFAULT_LATENCY = 40;
  localparam real SCAN_HALF_NS = 20.0;
  localparam int SCAN_LIMIT = 40;
  localparam int FLAG_OFFSETS = 16;
  localparam int FLAG_LEAD = 8;
  localparam int FLAG_SETTLE = 12;
  localparam int COMMIT_OFFSETS = 24;
  localparam int COMMIT_SETTLE = 40;
  localparam int COMMIT_EVENT_WAIT = 30;

  localparam int OP_WRITE = 1;
  localparam int OP_READ = 2;
  localparam int OP_WRRD = 3;
  localparam int OP_FILL = 4;
  localparam int OP_POLL = 5;
  localparam int OP_SEG = 6;
  localparam int OP_END = 7;

  localparam int CTL_SEG = 1;
  localparam int CTL_SMP_RESET = 2;
  localparam int CTL_SMP_RELEASE = 3;
  localparam int CTL_CFG_RESET = 4;
  localparam int CTL_CFG_RELEASE = 5;
  localparam int CTL_DISP_RESET = 6;
  localparam int CTL_DISP_RELEASE = 7;
  localparam int CTL_DRAIN_ON = 8;
  localparam int CTL_DRAIN_OFF = 9;
  localparam int CTL_DRAIN_COUNT = 10;
  localparam int CTL_EXPECT_REC_VALID = 11;
  localparam int CTL_END = 15;

  localparam int STREAM_SEG = 1;
  localparam int STREAM_END = 15;

  localparam logic [31:0] ASAP = 32'hFFFF_FFFF;
  localparam logic [15:0] CTRL_ADDR = 16'h0000;
  localparam logic [15:0] STATUS_ADDR = 16'h0004;
  localparam logic [15:0] INFO_ADDR = 16'h0008;
  localparam logic [15:0] GAIN_ADDR = 16'h0010;
  localparam logic [15:0] RULE_ADDR = 16'h0020;
  localparam logic [31:0] ENABLE_COMMIT = 32'h5;
  // Row 120 in column 0 and row 30 in column 1, which gives column 0 the rows 75 to 120
  localparam logic [31:0] HIT_BLOCK = {8'd30, 8'd30, 8'd30, 8'd120};
  localparam logic [15:0] ZONE_CHECK_ADDR = 16'h8000;

  // Ports
  logic clk_smp = 1'b0;
  logic clk_cfg = 1'b0;
  logic clk_disp = 1'b0;
  logic clk_scan = 1'b0;
  logic rst_smp_n = 1'b1;
  logic rst_cfg_n = 1'b1;
  logic rst_disp_n = 1'b1;
  logic scan_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [11:0] scan_in = '0;
  wire [11:0] scan_out;

  logic [31:0] smp_data = '0;
  logic smp_valid = 1'b0;
  logic smp_start = 1'b0;

  logic [15:0] s_axi_awaddr = '0;
  logic s_axi_awvalid = 1'b0;
  wire s_axi_awready;
  logic [31:0] s_axi_wdata = '0;
  logic [3:0] s_axi_wstrb = '0;
  logic s_axi_wvalid = 1'b0;
  wire s_axi_wready;
  wire [1:0] s_axi_bresp;
  wire s_axi_bvalid;
  logic s_axi_bready = 1'b0;
  logic [15:0] s_axi_araddr = '0;
  logic s_axi_arvalid = 1'b0;
  wire s_axi_arready;
  wire [31:0] s_axi_rdata;
  wire [1:0] s_axi_rresp;
  wire s_axi_rvalid;
  logic s_axi_rready = 1'b0;

  wire [63:0] rec_data;
  wire rec_valid;
  logic rec_ready = 1'b0;
  wire zone_event;

  zone_trigger dut (
    .clk_smp(clk_smp),
    .clk_cfg(clk_cfg),
    .clk_disp(clk_disp),
    .clk_scan(clk_scan),
    .rst_smp_n(rst_smp_n),
    .rst_cfg_n(rst_cfg_n),
    .rst_disp_n(rst_disp_n),
    .scan_mode(scan_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .smp_data(smp_data),
    .smp_valid(smp_valid),
    .smp_start(smp_start),
    .s_axi_awaddr(s_axi_awaddr),
    .s_axi_awvalid(s_axi_awvalid),
    .s_axi_awready(s_axi_awready),
    .s_axi_wdata(s_axi_wdata),
    .s_axi_wstrb(s_axi_wstrb),
    .s_axi_wvalid(s_axi_wvalid),
    .s_axi_wready(s_axi_wready),
    .s_axi_bresp(s_axi_bresp),
    .s_axi_bvalid(s_axi_bvalid),
    .s_axi_bready(s_axi_bready),
    .s_axi_araddr(s_axi_araddr),
    .s_axi_arvalid(s_axi_arvalid),
    .s_axi_arready(s_axi_arready),
    .s_axi_rdata(s_axi_rdata),
    .s_axi_rresp(s_axi_rresp),
    .s_axi_rvalid(s_axi_rvalid),
    .s_axi_rready(s_axi_rready),
    .rec_data(rec_data),
    .rec_valid(rec_valid),
    .rec_ready(rec_ready),
    .zone_event(zone_event)
  );

  // Case contents
  logic [255:0] ops [MAX_OPS];
  logic [127:0] stream [MAX_STREAM];
  logic [127:0] ctls [MAX_CTL];
  logic [95:0] events [MAX_EVENTS];
  logic [63:0] records [MAX_RECORDS];
  logic [31:0] meta [8];

  string test_name;
  string folder;
  real period_ns;
  bit loaded = 1'b0;
  int record_total;
  int event_total;
  longint budget;
  logic [31:0] random_state;
  bit random_ready;
  bit scan_check;
  bit flag_check;
  bit commit_check;

  // Shared state
  longint cycle = 0;
  bit reset_seen = 1'b0;
  bit startup_done = 1'b0;
  longint startup_cycles = STARTUP_CYCLES;
  bit clocks_held = 1'b0;
  bit scan_clock_on = 1'b0;
  bit disp_phase = 1'b0;
  int errors = 0;
  int seg_count = 0;
  longint seg_base [MAX_SEGMENTS];
  longint seg_len [MAX_SEGMENTS];
  bit axi_done = 1'b0;
  bit stream_done = 1'b0;
  bit ctl_done = 1'b0;
  bit expect_b = 1'b0;
  bit expect_r = 1'b0;
  int ops_checked = 0;
  int event_index = 0;
  int record_index = 0;
  longint latency_max = -1;
  longint latency_min = -1;

  int drain_mode = CTL_DRAIN_ON;
  int drain_left = 0;
  bit poke_pending = 1'b0;
  int disp_edges = 0;
  int cfg_edges = 0;

  function automatic void fail(string message);
    errors++;
    if (errors <= REPORT_LIMIT) $display("[cycle %0d] MISMATCH %s", cycle, message);
  endfunction

  function automatic logic [31:0] next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  // Fields of the op being run
  logic [31:0] opw [8];
  int op_index = 0;

  // Load the case files
  initial begin
    int seed;
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 7.272;
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if ($value$plusargs("seed=%d", seed)) folder = $sformatf("tests/cases/%s_%0d", test_name, seed);
    else folder = {"tests/cases/", test_name};
    for (int i = 0; i < 8; i++) meta[i] = '0;
    $readmemh({folder, "/meta.hex"}, meta);
    $readmemh({folder, "/ops.hex"}, ops);
    $readmemh({folder, "/stream.hex"}, stream);
    $readmemh({folder, "/ctl.hex"}, ctls);
    $readmemh({folder, "/events.hex"}, events);
    $readmemh({folder, "/records.hex"}, records);
    record_total = int'(meta[0]);
    event_total = int'(meta[1]);
    budget = longint'(meta[2]);
    random_state = meta[3] | 32'h1;
    random_ready = meta[4][0];
    scan_check = meta[5][0];
    flag_check = meta[6][0];
    commit_check = meta[7][0];
    if (budget == 0) begin
      $display("BENCH FAIL");
      $error("case %s could not be read", folder);
      $finish;
    end
    $display("run %s: %0d events, %0d records, clk_smp %0.3f ns", folder, event_total, record_total, period_ns);
    loaded = 1'b1;
  end

  // Generate clk_smp and clk_cfg with rising edges aligned
  /* verilator lint_off ZERODLY */
  initial begin
    wait (loaded);
    forever begin
      #(period_ns / 2.0);
      cycle = cycle + 1;
      clk_smp = !clocks_held;
      clk_cfg = cycle[0] && !clocks_held;
      #(period_ns / 2.0);
      clk_smp = 1'b0;
    end
  end
  /* verilator lint_on ZERODLY */

  initial begin
    wait (loaded);
    #3.3;
    forever begin
      #5.0;
      disp_phase = ~disp_phase;
      clk_disp = disp_phase && !clocks_held;
    end
  end

  // Toggle clk_scan only while the scan check runs
  initial begin
    wait (loaded);
    forever begin
      wait (scan_clock_on);
      while (scan_clock_on) begin
        #(SCAN_HALF_NS);
        clk_scan = 1'b1;
        #(SCAN_HALF_NS);
        clk_scan = 1'b0;
      end
    end
  end

  // Assert every reset a quarter period after a falling clk_smp edge, clear of its checks, then release them in turn
  /* verilator lint_off ZERODLY */
  task automatic reset_all(input int hold_cycles);
    @(negedge clk_smp);
    #(period_ns / 4.0);
    rst_smp_n = 1'b0;
    rst_cfg_n = 1'b0;
    rst_disp_n = 1'b0;
    repeat (hold_cycles) @(negedge clk_smp);
    rst_cfg_n = 1'b1;
    @(negedge clk_smp);
    rst_smp_n = 1'b1;
    @(negedge clk_smp);
    rst_disp_n = 1'b1;
  endtask
  /* verilator lint_on ZERODLY */

  // Run one AXI write or read on clk_scan, driving after a rising edge and sampling at the falling one
  task automatic scan_transfer(input bit is_write, input logic [15:0] addr, input logic [31:0] data,
                               output logic [1:0] resp, output logic [31:0] rdata, output bit done);
    bit address_done;
    bit data_done;
    bit address_take;
    bit data_take;
    bit response_take;
    string kind;
    if (is_write) kind = "write";
    else kind = "read";
    done = 1'b0;
    resp = 2'b11;
    rdata = '0;
    address_done = 1'b0;
    data_done = !is_write;
    s_axi_awaddr = addr;
    s_axi_araddr = addr;
    s_axi_wdata = data;
    s_axi_wstrb = 4'hF;
    s_axi_awvalid = is_write;
    s_axi_wvalid = is_write;
    s_axi_arvalid = !is_write;
    s_axi_bready = is_write;
    s_axi_rready = !is_write;
    expect_b = is_write;
    expect_r = !is_write;
    for (int edges = 0; edges < SCAN_LIMIT && !done; edges++) begin
      @(negedge clk_scan);
      address_take = is_write ? s_axi_awvalid && s_axi_awready : s_axi_arvalid && s_axi_arready;
      data_take = s_axi_wvalid && s_axi_wready;
      response_take = is_write ? s_axi_bvalid : s_axi_rvalid;
      if (response_take && !(address_done && data_done)) fail("response on clk_scan before the request was taken");
      if (response_take) begin
        resp = is_write ? s_axi_bresp : s_axi_rresp;
        rdata = s_axi_rdata;
      end
      @(posedge clk_scan);
      #1.0;
      if (address_take) begin
        address_done = 1'b1;
        s_axi_awvalid = 1'b0;
        s_axi_arvalid = 1'b0;
      end
      if (data_take) begin
        data_done = 1'b1;
        s_axi_wvalid = 1'b0;
      end
      if (response_take) done = 1'b1;
    end
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    s_axi_arvalid = 1'b0;
    s_axi_bready = 1'b0;
    s_axi_rready = 1'b0;
    expect_b = 1'b0;
    expect_r = 1'b0;
    if (!done) fail($sformatf("no AXI response on clk_scan to the %s of %h after %0d edges", kind, addr, SCAN_LIMIT));
  endtask

  task automatic scan_expect(input bit is_write, input logic [15:0] addr, input logic [31:0] data,
                             input logic [31:0] expected, input logic [31:0] mask);
    logic [1:0] resp;
    logic [31:0] rdata;
    bit done;
    scan_transfer(is_write, addr, data, resp, rdata, done);
    if (done && resp !== 2'b00)
      fail($sformatf("scan mode access of %h (write %0d) ended with response %0d", addr, is_write, resp));
    else if (done && !is_write && (rdata & mask) !== (expected & mask))
      fail($sformatf("scan mode read of %h gave %h, expected %h under mask %h", addr, rdata, expected, mask));
  endtask

  // Stop the functional clocks and run the clk_cfg domain and the zone window on clk_scan in
  // capture mode. The switch is made with every clock input low, so no tree sees an extra edge.
  /* verilator lint_off ZERODLY */
  task automatic check_scan_clock();
    $display("[cycle %0d] scan mode check on clk_scan", cycle);
    @(negedge clk_smp);
    clocks_held = 1'b1;
    #(2.0 * period_ns + 10.0);
    scan_en = 1'b0;
    scan_mode = 1'b1;
    #(SCAN_HALF_NS);
    scan_clock_on = 1'b1;
    @(posedge clk_scan);
    #1.0;
    scan_expect(1'b1, GAIN_ADDR, 32'h0000_2345, 32'h0, 32'h0);
    scan_expect(1'b0, GAIN_ADDR, 32'h0, 32'h0000_2345, 32'hFFFF_FFFF);
    scan_expect(1'b0, INFO_ADDR, 32'h0, 32'h0000_0180, 32'hFFFF_FFFF);
    scan_expect(1'b0, STATUS_ADDR, 32'h0, 32'h0000_0001, 32'h0000_0009);
    scan_expect(1'b1, ZONE_CHECK_ADDR, 32'hC3A5_5A3C, 32'h0, 32'h0);
    scan_expect(1'b0, ZONE_CHECK_ADDR, 32'h0, 32'hC3A5_5A3C, 32'hFFFF_FFFF);
    @(negedge clk_scan);
    scan_clock_on = 1'b0;
    #(4.0 * SCAN_HALF_NS);
    scan_mode = 1'b0;
    #(SCAN_HALF_NS);
    clocks_held = 1'b0;
    $display("[cycle %0d] scan mode check done", cycle);
  endtask
  /* verilator lint_on ZERODLY */

  // Assert a clk_smp reset at each of a range of offsets around a STATUS read. That reset also holds
  // the FIFO's write side, so no read may show SMP_RESET without FIFO_RESET.
  task automatic check_reset_flags();
    logic [1:0] bresp;
    logic [1:0] rresp;
    logic [31:0] rdata;
    longint b_edge;
    longint r_edge;
    longint accept_edge;
    bit aborted;
    int in_reset;
    $display("[cycle %0d] reset flag check over %0d offsets", cycle, FLAG_OFFSETS);
    in_reset = 0;
    for (int offset = 0; offset < FLAG_OFFSETS; offset++) begin
      to_drive();
      fork
        begin
          repeat (FLAG_LEAD) @(negedge clk_smp);
          to_drive();
          transact(1'b0, 1'b1, 16'h0, 32'h0, 4'h0, 0, 0, STATUS_ADDR, cycle + ASAP_TIMEOUT,
                   bresp, rresp, rdata, b_edge, r_edge, aborted, accept_edge);
        end
        begin
          repeat (offset) @(negedge clk_smp);
          #(period_ns / 4.0);
          rst_smp_n = 1'b0;
        end
      join
      if (rresp !== 2'b00)
        fail($sformatf("STATUS read at reset offset %0d ended with RRESP %0d", offset, rresp));
      else if (rdata[4:3] == 2'b01)
        fail($sformatf("STATUS %h at reset offset %0d shows SMP_RESET without FIFO_RESET", rdata, offset));
      if (rresp === 2'b00 && rdata[3]) in_reset++;
      @(negedge clk_smp);
      #(period_ns / 4.0);
      rst_smp_n = 1'b1;
      repeat (FLAG_SETTLE) @(negedge clk_smp);
    end
    if (in_reset == 0) fail("no STATUS read of the reset flag check fell inside the reset");
    $display("[cycle %0d] reset flag check done, %0d of %0d reads inside the reset", cycle, in_reset, FLAG_OFFSETS);
  endtask

  // Drive one sample block between two falling clk_smp edges, which the stream driver, idle before
  // the first segment, clears at the second
  /* verilator lint_off ZERODLY */
  task automatic drive_block(input logic [31:0] data);
    @(negedge clk_smp);
    #(period_ns / 4.0);
    smp_data = data;
    smp_valid = 1'b1;
    smp_start = 1'b1;
  endtask
  /* verilator lint_on ZERODLY */

  task automatic write_register(input logic [15:0] addr, input logic [31:0] data, output logic [1:0] bresp);
    logic [1:0] rresp;
    logic [31:0] rdata;
    longint b_edge;
    longint r_edge;
    longint accept_edge;
    bit aborted;
    to_drive();
    transact(1'b1, 1'b0, addr, data, 4'hF, 0, 0, 16'h0, cycle + ASAP_TIMEOUT,
             bresp, rresp, rdata, b_edge, r_edge, aborted, accept_edge);
  endtask

  // Commit at each offset from a waveform that takes a new set, across the end of its busy window.
  // The committed set breaks zone A's rule, and the set in force leaves it off, so the next
  // waveform raises zone_event exactly when the commit ended OKAY. The records go nowhere, since
  // clk_disp stays in reset.
  task automatic check_commit_edge();
    logic [1:0] bresp;
    int taken;
    int refused;
    bit raised;
    $display("[cycle %0d] commit edge check over %0d offsets", cycle, COMMIT_OFFSETS);
    rst_disp_n = 1'b0;
    for (int column = 0; column < 4; column++) begin
      for (int group = 0; group < 4; group++) begin
        write_register(ZONE_CHECK_ADDR | 16'(column << 5) | 16'(group << 2), column == 0 ? 32'hFFFF_FFFF : 32'h0, bresp);
        if (bresp !== 2'b00) fail($sformatf("zone write of column %0d ended with BRESP %0d", column, bresp));
      end
    end
    taken = 0;
    refused = 0;
    for (int offset = 0; offset < COMMIT_OFFSETS; offset++) begin
      // Commit the set with zone A off, and let a waveform take it
      repeat (COMMIT_SETTLE) @(negedge clk_smp);
      write_register(RULE_ADDR, 32'h0, bresp);
      write_register(CTRL_ADDR, ENABLE_COMMIT, bresp);
      if (bresp !== 2'b00) fail($sformatf("commit at offset %0d, outside any busy window, ended with BRESP %0d", offset, bresp));
      write_register(RULE_ADDR, 32'h2, bresp);
      repeat (offset % 2) @(negedge clk_smp);
      drive_block(HIT_BLOCK);

      // Commit zone A's must-not rule at this offset
      repeat (offset) @(negedge clk_smp);
      write_register(CTRL_ADDR, ENABLE_COMMIT, bresp);
      if (bresp === 2'b00) taken++;
      else if (bresp === 2'b10) refused++;
      else fail($sformatf("commit at offset %0d ended with BRESP %0d", offset, bresp));

      // Start a waveform that hits zone A in column 0 and watch zone_event
      repeat (COMMIT_SETTLE) @(negedge clk_smp);
      drive_block(HIT_BLOCK);
      raised = 1'b0;
      repeat (COMMIT_EVENT_WAIT) begin
        @(negedge clk_smp);
        if (zone_event === 1'b1) raised = 1'b1;
      end
      if (raised && bresp !== 2'b00)
        fail($sformatf("commit at offset %0d ended with BRESP %0d, and the next waveform raised zone_event", offset, bresp));
      else if (!raised && bresp === 2'b00)
        fail($sformatf("commit at offset %0d ended OKAY, and the next waveform raised no zone_event", offset));
    end
    if (taken == 0 || refused == 0)
      fail($sformatf("the commit edge check did not cross the busy window: %0d taken, %0d refused", taken, refused));
    $display("[cycle %0d] commit edge check done, %0d commits taken and %0d refused", cycle, taken, refused);
  endtask

  // Let the reset synchronizers fill with ones first, so that asserting each reset gives their
  // outputs a falling edge from any start state, then release the resets in turn
  initial begin
    wait (loaded);
    while (cycle < 6) @(negedge clk_smp);
    rst_smp_n = 1'b0;
    rst_cfg_n = 1'b0;
    rst_disp_n = 1'b0;
    @(negedge clk_smp);
    reset_seen = 1'b1;
    while (cycle < 10) @(negedge clk_smp);
    rst_cfg_n = 1'b1;
    @(negedge clk_smp);
    rst_smp_n = 1'b1;
    @(negedge clk_smp);
    rst_disp_n = 1'b1;
    // Scan mode holds every internal reset inactive, so reset again once it has fallen
    if (scan_check) begin
      while (cycle < 24) @(negedge clk_smp);
      check_scan_clock();
      reset_all(4);
      startup_cycles = cycle + STARTUP_CYCLES;
    end
    if (flag_check) begin
      while (cycle < 24) @(negedge clk_smp);
      check_reset_flags();
      startup_cycles = cycle + STARTUP_CYCLES;
    end
    // The commit check leaves settings, counters and records behind, so reset again after it
    if (commit_check) begin
      while (cycle < 24) @(negedge clk_smp);
      check_commit_edge();
      reset_all(4);
      startup_cycles = cycle + STARTUP_CYCLES;
    end
    startup_done = 1'b1;
  end

  // Stop a run that overruns its budget
  /* verilator lint_off ZERODLY */
  initial begin
    wait (loaded);
    #(real'(budget) * period_ns);
    fail($sformatf("watchdog: run still busy after %0d clk_smp cycles", budget));
    $display("BENCH FAIL");
    $error("watchdog expired");
    $finish;
  end
  /* verilator lint_on ZERODLY */

  // Count edges since each reset was released
  always @(posedge clk_cfg or negedge rst_cfg_n) begin
    if (!rst_cfg_n) cfg_edges <= 0;
    else if (cfg_edges < 3) cfg_edges <= cfg_edges + 1;
  end

  always @(posedge clk_disp or negedge rst_disp_n) begin
    if (!rst_disp_n) disp_edges <= 0;
    else if (disp_edges < 3) disp_edges <= disp_edges + 1;
  end

  // Drive AXI just after a clk_cfg rising edge and sample just before the next
  task automatic to_drive();
    do @(negedge clk_smp); while (clk_cfg !== 1'b1);
  endtask

  task automatic to_sample();
    do @(negedge clk_smp); while (clk_cfg !== 1'b0);
  endtask

  // Run one AXI write, read, or both presented together
  task automatic transact(
    input bit do_write, input bit do_read,
    input logic [15:0] write_addr, input logic [31:0] write_data, input logic [3:0] write_strb,
    input int aw_delay, input int w_delay, input logic [15:0] read_addr, input longint deadline,
    output logic [1:0] bresp, output logic [1:0] rresp, output logic [31:0] rdata,
    output longint b_edge, output longint r_edge, output bit aborted, output longint accept_edge);
    bit aw_done;
    bit w_done;
    bit b_done;
    bit ar_done;
    bit r_done;
    bit aw_before;
    bit w_before;
    bit ar_before;
    int waited;
    longint edge_now;
    aw_done = !do_write;
    w_done = !do_write;
    b_done = !do_write;
    ar_done = !do_read;
    r_done = !do_read;
    bresp = 2'b11;
    rresp = 2'b11;
    rdata = '0;
    b_edge = -1;
    r_edge = -1;
    aborted = 1'b0;
    accept_edge = -1;
    waited = 0;
    s_axi_awaddr = write_addr;
    s_axi_wdata = write_data;
    s_axi_wstrb = write_strb;
    s_axi_araddr = read_addr;
    expect_b = do_write;
    expect_r = do_read;
    forever begin
      s_axi_awvalid = !aw_done && waited >= aw_delay;
      s_axi_wvalid = !w_done && waited >= w_delay;
      s_axi_arvalid = !ar_done;
      s_axi_bready = random_ready ? next_random() % 4 != 0 : 1'b1;
      s_axi_rready = random_ready ? next_random() % 4 != 0 : 1'b1;
      to_sample();
      if (!rst_cfg_n) begin
        aborted = 1'b1;
        to_drive();
        break;
      end
      edge_now = cycle + 1;
      aw_before = aw_done;
      w_before = w_done;
      ar_before = ar_done;
      if (s_axi_awvalid && s_axi_awready) aw_done = 1'b1;
      if (s_axi_wvalid && s_axi_wready) w_done = 1'b1;
      if (s_axi_arvalid && s_axi_arready) ar_done = 1'b1;
      if (accept_edge < 0 && (aw_done && !aw_before || ar_done && !ar_before)) accept_edge = edge_now;
      if (do_write && !b_done && s_axi_bvalid && s_axi_bready) begin
        if (!(aw_before && w_before)) fail("BVALID before the write address and data were taken");
        bresp = s_axi_bresp;
        b_done = 1'b1;
        b_edge = edge_now;
      end
      if (do_read && !r_done && s_axi_rvalid && s_axi_rready) begin
        if (!ar_before) fail("RVALID before the read address was taken");
        rresp = s_axi_rresp;
        rdata = s_axi_rdata;
        r_done = 1'b1;
        r_edge = edge_now;
      end
      to_drive();
      waited++;
      if (!rst_cfg_n) begin
        aborted = 1'b1;
        break;
      end
      if (b_done && r_done) break;
      if (edge_now > deadline) begin
        fail($sformatf("AXI transaction at %h/%h still open at edge %0d, limit %0d", write_addr, read_addr, edge_now, deadline));
        break;
      end
    end
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    s_axi_arvalid = 1'b0;
    s_axi_bready = 1'b0;
    s_axi_rready = 1'b0;
    expect_b = 1'b0;
    expect_r = 1'b0;
  endtask

  // Check for stray responses, and for ready and valid low in clk_cfg reset
  always @(negedge clk_smp) begin
    if (loaded && clk_cfg == 1'b0) begin
      if (startup_done && cycle > startup_cycles && cfg_edges >= 2 && rst_cfg_n) begin
        if (s_axi_bvalid && !expect_b) fail("BVALID with no write outstanding");
        if (s_axi_rvalid && !expect_r) fail("RVALID with no read outstanding");
      end
      if (reset_seen && (cfg_edges < 2 || !rst_cfg_n)) begin
        if (s_axi_awready || s_axi_wready || s_axi_arready || s_axi_bvalid || s_axi_rvalid)
          fail("AXI ready or valid high during clk_cfg reset");
      end
    end
  end

  // Sleep until shortly before a clk_smp cycle, clear of every edge
  /* verilator lint_off ZERODLY */
  task automatic sleep_until(input longint target);
    if (target - cycle > 4) #(real'(target - cycle - 3) * period_ns - period_ns / 2.0);
  endtask
  /* verilator lint_on ZERODLY */

  function automatic string op_text();
    if (opw[1] == ASAP)
      return $sformatf("op %0d (kind %0d, address %h, before segment %0d)", op_index, opw[0][7:0], opw[2][15:0], seg_count);
    return $sformatf("op %0d (kind %0d, address %h, segment %0d cycle %0d)", op_index, opw[0][7:0], opw[2][15:0],
                     seg_count - 1, opw[1]);
  endfunction

  task automatic check_read(input logic [1:0] rresp, input logic [31:0] rdata);
    if (rresp !== opw[4][7:6])
      fail($sformatf("%s: RRESP %0d, expected %0d", op_text(), rresp, opw[4][7:6]));
    else if (rresp == 2'b00 && (rdata & opw[6]) !== (opw[5] & opw[6]))
      fail($sformatf("%s: RDATA %h, expected %h under mask %h", op_text(), rdata, opw[5], opw[6]));
  endtask

  task automatic report_figure(input logic [31:0] value);
    real ratio;
    ratio = real'(value) / real'(opw[7]);
    if (opw[0][23:16] == 8'd1) $display("FIGURE samples_per_cycle %0.3f", ratio);
    if (opw[0][23:16] == 8'd2) $display("FIGURE columns_per_cycle %0.3f", ratio);
  endtask

  // Run the op list and start each segment
  initial begin
    int index;
    int kind;
    bit seg_open;
    int seg_index;
    logic [255:0] op;
    longint target;
    longint deadline;
    logic [1:0] bresp;
    logic [1:0] rresp;
    logic [31:0] rdata;
    longint b_edge;
    longint r_edge;
    bit aborted;
    longint accept_edge;
    longint first_edge;
    int latency;
    int tries;
    wait (loaded);
    to_drive();
    while (!startup_done || cycle < startup_cycles) to_drive();
    index = 0;
    seg_open = 1'b0;
    seg_index = -1;
    forever begin
      op = ops[index];
      op_index = index;
      for (int j = 0; j < 8; j++) opw[j] = op[32 * j +: 32];
      kind = int'(opw[0][7:0]);
      if (seg_open && (kind == OP_SEG || kind == OP_END || opw[1] == ASAP)) begin
        sleep_until(seg_base[seg_index] + seg_len[seg_index]);
        while (cycle < seg_base[seg_index] + seg_len[seg_index]) to_drive();
        seg_open = 1'b0;
      end
      if (kind == OP_END) break;
      if (kind == OP_SEG) begin
        seg_index = int'(opw[3]);
        if (seg_index != seg_count || seg_index >= MAX_SEGMENTS) begin
          fail($sformatf("case file out of order at op %0d", index));
          break;
        end
        seg_base[seg_index] = cycle + 4;
        seg_len[seg_index] = longint'(opw[7]);
        seg_count = seg_count + 1;
        seg_open = 1'b1;
        $display("[cycle %0d] segment %0d starts at cycle %0d for %0d cycles", cycle, seg_index, cycle + 4, opw[7]);
        index++;
        continue;
      end
      if (kind < OP_WRITE || kind > OP_POLL) begin
        fail($sformatf("unknown op kind %0d at op %0d", kind, index));
        break;
      end
      latency = int'(opw[4][31:16]);
      if (opw[1] != ASAP) begin
        target = seg_base[seg_index] + longint'(opw[1]);
        sleep_until(target - 2);
        while (cycle + 2 < target) to_drive();
        first_edge = cycle + 2;
        if (cycle + 2 > target + LATE_START)
          fail($sformatf("%s started %0d cycles late", op_text(), cycle + 2 - target));
        deadline = target + (latency != 0 ? longint'(latency) : DEFAULT_LATENCY);
      end else begin
        deadline = cycle + ASAP_TIMEOUT;
      end
      case (kind)
        OP_WRITE: begin
          transact(1'b1, 1'b0, opw[2][15:0], opw[3], opw[4][3:0], int'(opw[0][27:24]), int'(opw[0][31:28]), 16'h0,
                   deadline, bresp, rresp, rdata, b_edge, r_edge, aborted, accept_edge);
          if (aborted != opw[0][8])
            fail($sformatf("%s: cut by clk_cfg reset %0d, expected %0d", op_text(), aborted, opw[0][8]));
          else if (!aborted && bresp !== opw[4][5:4])
            fail($sformatf("%s: BRESP %0d, expected %0d", op_text(), bresp, opw[4][5:4]));
        end
        OP_READ: begin
          transact(1'b0, 1'b1, 16'h0, 32'h0, 4'h0, 0, 0, opw[2][15:0], deadline,
                   bresp, rresp, rdata, b_edge, r_edge, aborted, accept_edge);
          if (aborted != opw[0][8])
            fail($sformatf("%s: cut by clk_cfg reset %0d, expected %0d", op_text(), aborted, opw[0][8]));
          else if (!aborted) begin
            if (opw[0][9] && accept_edge != first_edge)
              fail($sformatf("%s: address taken at edge %0d, expected at the first edge %0d", op_text(), accept_edge,
                             first_edge));
            check_read(rresp, rdata);
            if (opw[0][23:16] != 8'd0) report_figure(rdata);
          end
        end
        OP_WRRD: begin
          transact(1'b1, 1'b1, opw[2][15:0], opw[3], opw[4][3:0], 0, 0, opw[2][31:16],
                   deadline, bresp, rresp, rdata, b_edge, r_edge, aborted, accept_edge);
          if (bresp !== opw[4][5:4])
            fail($sformatf("%s: BRESP %0d, expected %0d", op_text(), bresp, opw[4][5:4]));
          if (r_edge < b_edge)
            fail($sformatf("%s: read answered at edge %0d before the write at %0d", op_text(), r_edge, b_edge));
          check_read(rresp, rdata);
        end
        OP_FILL: begin
          for (int k = 0; k < int'(opw[7][15:0]); k++) begin
            transact(1'b1, 1'b0, opw[2][15:0] + 16'(k * int'(opw[7][31:16])), opw[3], 4'hF, 0, 0,
                     16'h0, cycle + ASAP_TIMEOUT, bresp, rresp, rdata, b_edge, r_edge, aborted, accept_edge);
            if (bresp !== 2'b00) fail($sformatf("%s: fill write %0d got BRESP %0d", op_text(), k, bresp));
          end
        end
        OP_POLL: begin
          tries = 0;
          forever begin
            transact(1'b0, 1'b1, 16'h0, 32'h0, 4'h0, 0, 0, opw[2][15:0], cycle + ASAP_TIMEOUT,
                     bresp, rresp, rdata, b_edge, r_edge, aborted, accept_edge);
            if (rresp == 2'b00 && (rdata & opw[6]) == opw[5]) break;
            tries++;
            if (tries >= int'(opw[7])) begin
              fail($sformatf("%s: poll gave up, last value %h", op_text(), rdata));
              break;
            end
            repeat (4) to_drive();
          end
        end
        default: ;
      endcase
      ops_checked++;
      index++;
    end
    axi_done = 1'b1;
  end

  // Drive the sample stream, one block a cycle
  int stream_index = 0;
  bit stream_have = 1'b0;
  bit stream_wait = 1'b0;
  longint stream_base = 0;
  longint stream_start = 0;
  longint stream_count = 0;
  logic [127:0] stream_entry = '0;
  logic [127:0] stream_next = '0;

  always @(negedge clk_smp) begin
    if (loaded) begin
      stream_wait = 1'b0;
      while (!stream_have && !stream_done && !stream_wait) begin
        stream_next = stream[stream_index];
        if (int'(stream_next[7:0]) == STREAM_END) begin
          stream_done = 1'b1;
        end else if (int'(stream_next[7:0]) == STREAM_SEG) begin
          if (seg_count > int'(stream_next[95:64])) begin
            stream_base = seg_base[int'(stream_next[95:64])];
            stream_index++;
          end else begin
            stream_wait = 1'b1;
          end
        end else begin
          stream_entry = stream_next;
          stream_start = stream_base + longint'(stream_entry[63:32]);
          stream_count = longint'(stream_entry[95:64]);
          if (stream_start <= cycle) fail($sformatf("stream entry %0d due at cycle %0d is late", stream_index, stream_start));
          stream_have = 1'b1;
          stream_index++;
        end
      end
      if (stream_have && cycle + 1 >= stream_start) begin
        smp_valid = stream_entry[8];
        smp_start = stream_entry[9] && cycle + 1 == stream_start;
        smp_data = stream_entry[127:96];
        if (cycle + 1 == stream_start + stream_count - 1) stream_have = 1'b0;
      end else begin
        smp_valid = 1'b0;
        smp_start = 1'b0;
        smp_data = '0;
      end
    end
  end

  // Collect the control entries due this cycle
  int ctl_index = 0;
  bit ctl_wait = 1'b0;
  longint ctl_base = 0;
  logic [127:0] ctl_entry = '0;
  int ctl_pending = 0;
  logic [127:0] ctl_due [8];
  event ctl_kick;

  always @(negedge clk_smp) begin
    if (loaded) begin
      ctl_wait = 1'b0;
      while (!ctl_wait && !ctl_done) begin
        ctl_entry = ctls[ctl_index];
        if (int'(ctl_entry[7:0]) == CTL_END) begin
          ctl_done = 1'b1;
        end else if (int'(ctl_entry[7:0]) == CTL_SEG) begin
          if (seg_count > int'(ctl_entry[95:64])) begin
            ctl_base = seg_base[int'(ctl_entry[95:64])];
            ctl_index++;
          end else begin
            ctl_wait = 1'b1;
          end
        end else if (ctl_base + longint'(ctl_entry[63:32]) > cycle) begin
          ctl_wait = 1'b1;
        end else begin
          if (ctl_base + longint'(ctl_entry[63:32]) < cycle)
            fail($sformatf("control entry %0d due at cycle %0d is late", ctl_index, ctl_base + longint'(ctl_entry[63:32])));
          if (ctl_pending < 8) ctl_due[ctl_pending] = ctl_entry;
          ctl_pending++;
          ctl_index++;
        end
      end
      if (ctl_pending != 0) -> ctl_kick;
    end
  end

  // Apply them a quarter period after the falling edge, clear of every clock edge
  /* verilator lint_off ZERODLY */
  initial begin
    int kind;
    forever begin
      @(ctl_kick);
      #(period_ns / 4.0);
      if (ctl_pending > 8) fail("too many control entries in one cycle");
      for (int i = 0; i < ctl_pending && i < 8; i++) begin
        kind = int'(ctl_due[i][7:0]);
        case (kind)
          CTL_SMP_RESET: rst_smp_n = 1'b0;
          CTL_SMP_RELEASE: rst_smp_n = 1'b1;
          CTL_CFG_RESET: rst_cfg_n = 1'b0;
          CTL_CFG_RELEASE: rst_cfg_n = 1'b1;
          CTL_DISP_RESET: rst_disp_n = 1'b0;
          CTL_DISP_RELEASE: begin
            rst_disp_n = 1'b1;
            poke_pending = 1'b1;
          end
          CTL_DRAIN_ON: drain_mode = CTL_DRAIN_ON;
          CTL_DRAIN_OFF: drain_mode = CTL_DRAIN_OFF;
          CTL_DRAIN_COUNT: begin
            drain_left = int'(ctl_due[i][95:64]);
            drain_mode = CTL_DRAIN_COUNT;
          end
          CTL_EXPECT_REC_VALID:
            if (rec_valid !== ctl_due[i][64]) fail($sformatf("rec_valid %b, expected %b", rec_valid, ctl_due[i][64]));
          default: fail($sformatf("unknown control kind %0d", kind));
        endcase
        $display("[cycle %0d] control %0d", cycle, kind);
      end
      ctl_pending = 0;
    end
  end
  /* verilator lint_on ZERODLY */

  // Read and compare records on clk_disp
  bit record_valid_now;
  logic [63:0] record_data_now;
  bit record_ready;

  always @(negedge clk_disp) begin
    if (loaded) begin
      record_valid_now = rec_valid;
      record_data_now = rec_data;
      if (reset_seen && (disp_edges < 2 || !rst_disp_n) && record_valid_now)
        fail("rec_valid high during clk_disp reset");
      if (poke_pending && disp_edges == 2) begin
        record_ready = 1'b1;
        poke_pending = 1'b0;
        if (record_valid_now) fail("record offered at the first clk_disp edge after reset");
      end else begin
        case (drain_mode)
          CTL_DRAIN_ON: record_ready = random_ready ? next_random() % 4 != 0 : 1'b1;
          CTL_DRAIN_COUNT: record_ready = drain_left > 0;
          default: record_ready = 1'b0;
        endcase
      end
      // Take nothing before the first reset has acted, since the FIFO may start in any state
      if (!reset_seen || !rst_disp_n) record_ready = 1'b0;
      rec_ready = record_ready;
      if (record_ready && record_valid_now) begin
        if (record_index >= record_total)
          fail($sformatf("unexpected record %h", record_data_now));
        else if (record_data_now !== records[record_index])
          fail($sformatf("record %0d is %h, expected %h", record_index, record_data_now, records[record_index]));
        record_index++;
        if (drain_mode == CTL_DRAIN_COUNT && drain_left > 0) drain_left--;
      end
    end
  end

  // Compare zone_event with the expected cycles
  logic [95:0] event_expected;
  int event_seg;
  longint event_when;
  longint event_block;
  bit event_due;

  always @(negedge clk_smp) begin
    if (loaded && startup_done && cycle > startup_cycles) begin
      event_due = 1'b0;
      while (event_index < event_total) begin
        event_expected = events[event_index];
        event_seg = int'(event_expected[31:0]);
        if (event_seg >= seg_count) break;
        event_when = seg_base[event_seg] + longint'(event_expected[63:32]);
        event_block = seg_base[event_seg] + longint'(event_expected[95:64]);
        if (event_when < cycle) begin
          fail($sformatf("zone_event expected at cycle %0d (segment %0d cycle %0d) did not come", event_when, event_seg,
                         event_expected[63:32]));
          event_index++;
        end else begin
          event_due = event_when == cycle;
          break;
        end
      end
      if (zone_event === 1'b1) begin
        if (event_due) begin
          if (latency_max < 0 || cycle - event_block > latency_max) latency_max = cycle - event_block;
          if (latency_min < 0 || cycle - event_block < latency_min) latency_min = cycle - event_block;
          event_index++;
        end else begin
          fail($sformatf("zone_event at cycle %0d not expected", cycle));
        end
      end else if (event_due) begin
        fail($sformatf("zone_event expected at cycle %0d (segment %0d cycle %0d, block at %0d) did not come",
                       cycle, event_seg, event_expected[63:32], event_expected[95:64]));
        event_index++;
      end
    end
  end

  // Drain, check the totals and give the verdict
  /* verilator lint_off ZERODLY */
  initial begin
    longint limit;
    wait (loaded);
    wait (axi_done && stream_done && ctl_done);
    drain_mode = CTL_DRAIN_ON;
    limit = cycle + 20000;
    while (record_index < record_total && cycle < limit) #(100.0 * period_ns);
    #(400.0 * period_ns);
    if (record_index != record_total)
      fail($sformatf("%0d records read, expected %0d", record_index, record_total));
    if (event_index != event_total)
      fail($sformatf("%0d zone_event cycles seen, expected %0d", event_index, event_total));
    $display("run %s: %0d ops, %0d events, %0d records checked in %0d cycles", folder, ops_checked, event_index,
             record_index, cycle);
    if (latency_max >= 0) begin
      $display("FIGURE latency_cycles %0d", latency_max);
      if (latency_min != latency_max) fail($sformatf("latency ranged from %0d to %0d", latency_min, latency_max));
    end
    if (errors != 0) begin
      $display("%0d mismatches", errors);
      $display("BENCH FAIL");
      $error("%0d mismatches", errors);
    end else begin
      $display("BENCH PASS");
    end
    $finish;
  end
  /* verilator lint_on ZERODLY */

endmodule

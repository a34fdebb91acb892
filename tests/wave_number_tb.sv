// Waveform numbers across the counter's high bits
`timescale 1ns/1ps

module wave_number_tb;

  localparam real SMP_PERIOD = 7.272;
  localparam real DISP_PERIOD = 10.0;
  localparam int RESET_CYCLES = 10;
  localparam int AXI_LIMIT = 64;
  localparam int WAVES = 4;
  localparam int DRAIN_CYCLES = 400;
  localparam longint WATCHDOG_CYCLES = 20000;

  // Cross into bit 26 of the number, then across the wrap
  localparam int GROUPS = 2;
  localparam logic [31:0] PRELOAD [GROUPS] = '{32'h03FF_FFFE, 32'hFFFF_FFFE};

  localparam logic [15:0] CTRL_ADDR = 16'h0000;
  localparam logic [15:0] RULE_ADDR = 16'h0020;
  localparam logic [31:0] ENABLE_COMMIT = 32'h5;
  localparam logic [31:0] MUST_NOT_A = 32'h2;

  // One block per waveform: row 120 in column 0 and row 30 in column 1. The segment between them
  // gives column 0 the rows 75 to 120, all of them in zone A.
  localparam logic [31:0] BLOCK = {8'd30, 8'd30, 8'd30, 8'd120};
  localparam logic [31:0] RECORD_LOW = {6'd0, 1'b0, 1'b0, 7'd120, 7'd75, 10'd0};

  logic clk_smp = 1'b0;
  logic clk_cfg = 1'b0;
  logic clk_disp = 1'b0;
  logic rst_smp_n = 1'b1;
  logic rst_cfg_n = 1'b1;
  logic rst_disp_n = 1'b1;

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
  wire s_axi_arready;
  wire [31:0] s_axi_rdata;
  wire [1:0] s_axi_rresp;
  wire s_axi_rvalid;

  wire [63:0] rec_data;
  wire rec_valid;
  logic rec_ready = 1'b0;
  wire zone_event;
  wire [11:0] scan_out;

  zone_trigger dut (
    .clk_smp(clk_smp), .clk_cfg(clk_cfg), .clk_disp(clk_disp), .clk_scan(1'b0),
    .rst_smp_n(rst_smp_n), .rst_cfg_n(rst_cfg_n), .rst_disp_n(rst_disp_n),
    .scan_mode(1'b0), .scan_en(1'b0), .scan_in(12'd0), .scan_out(scan_out),
    .smp_data(smp_data), .smp_valid(smp_valid), .smp_start(smp_start),
    .s_axi_awaddr(s_axi_awaddr), .s_axi_awvalid(s_axi_awvalid), .s_axi_awready(s_axi_awready),
    .s_axi_wdata(s_axi_wdata), .s_axi_wstrb(s_axi_wstrb), .s_axi_wvalid(s_axi_wvalid), .s_axi_wready(s_axi_wready),
    .s_axi_bresp(s_axi_bresp), .s_axi_bvalid(s_axi_bvalid), .s_axi_bready(s_axi_bready),
    .s_axi_araddr(16'd0), .s_axi_arvalid(1'b0), .s_axi_arready(s_axi_arready), .s_axi_rdata(s_axi_rdata),
    .s_axi_rresp(s_axi_rresp), .s_axi_rvalid(s_axi_rvalid), .s_axi_rready(1'b0),
    .rec_data(rec_data), .rec_valid(rec_valid), .rec_ready(rec_ready), .zone_event(zone_event)
  );

  longint cycle = 0;
  int errors = 0;
  logic [63:0] expected [GROUPS * WAVES];
  int expected_count = 0;
  int record_count = 0;

  function automatic void fail(string message);
    errors++;
    $display("[cycle %0d] MISMATCH %s", cycle, message);
  endfunction

  // Drive clk_cfg at half the rate of clk_smp, rising edges aligned, and clk_disp apart
  always begin
    #(SMP_PERIOD / 2.0);
    cycle = cycle + 1;
    clk_smp = 1'b1;
    clk_cfg = cycle[0];
    #(SMP_PERIOD / 2.0);
    clk_smp = 1'b0;
  end

  initial begin
    #3.3;
    forever #(DISP_PERIOD / 2.0) clk_disp = ~clk_disp;
  end

  // Drive AXI just after a clk_cfg rising edge and sample just before the next
  task automatic to_drive();
    do @(negedge clk_smp); while (clk_cfg !== 1'b1);
  endtask

  task automatic to_sample();
    do @(negedge clk_smp); while (clk_cfg !== 1'b0);
  endtask

  task automatic axi_write(input logic [15:0] addr, input logic [31:0] data);
    bit address_taken;
    bit data_taken;
    bit done;
    to_drive();
    s_axi_awaddr = addr;
    s_axi_wdata = data;
    s_axi_wstrb = 4'hF;
    s_axi_awvalid = 1'b1;
    s_axi_wvalid = 1'b1;
    s_axi_bready = 1'b1;
    done = 1'b0;
    for (int edges = 0; edges < AXI_LIMIT && !done; edges++) begin
      to_sample();
      address_taken = s_axi_awvalid && s_axi_awready;
      data_taken = s_axi_wvalid && s_axi_wready;
      if (s_axi_bvalid) begin
        done = 1'b1;
        if (s_axi_bresp !== 2'b00) fail($sformatf("write of %h to %h ended with BRESP %0d", data, addr, s_axi_bresp));
      end
      to_drive();
      if (address_taken) s_axi_awvalid = 1'b0;
      if (data_taken) s_axi_wvalid = 1'b0;
    end
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    s_axi_bready = 1'b0;
    if (!done) fail($sformatf("no response to the write of %h to %h", data, addr));
  endtask

  function automatic logic [15:0] zone_address(input int column, input int zone, input int group);
    return 16'h8000 | 16'(column << 5) | 16'(zone << 4) | 16'(group << 2);
  endfunction

  // Take every record offered, and compare it with the next one expected
  always @(negedge clk_disp) begin
    if (rec_ready && rec_valid) begin
      if (record_count >= expected_count)
        fail($sformatf("unexpected record %h", rec_data));
      else if (rec_data !== expected[record_count])
        fail($sformatf("record %0d is %h, expected %h", record_count, rec_data, expected[record_count]));
      record_count++;
    end
  end

  // Stop a run that hangs
  initial begin
    wait (cycle >= WATCHDOG_CYCLES);
    fail($sformatf("watchdog: still busy after %0d clk_smp cycles", WATCHDOG_CYCLES));
    $display("BENCH FAIL");
    $error("watchdog expired");
    $finish;
  end

  initial begin
    // Assert the resets after a few edges, so that every register sees their falling edge, then
    // release them in turn
    repeat (RESET_CYCLES) @(negedge clk_smp);
    rst_smp_n = 1'b0;
    rst_cfg_n = 1'b0;
    rst_disp_n = 1'b0;
    repeat (RESET_CYCLES) @(negedge clk_smp);
    rst_cfg_n = 1'b1;
    @(negedge clk_smp);
    rst_smp_n = 1'b1;
    @(negedge clk_smp);
    rst_disp_n = 1'b1;
    repeat (RESET_CYCLES) @(negedge clk_smp);
    rec_ready = 1'b1;

    // Fill column 0 of zone A, clear columns 1 to 3 of both zones, and break zone A's rule
    for (int column = 0; column < 4; column++) begin
      for (int zone = 0; zone < 2; zone++) begin
        for (int group = 0; group < 4; group++)
          axi_write(zone_address(column, zone, group), column == 0 && zone == 0 ? 32'hFFFF_FFFF : 32'h0);
      end
    end
    axi_write(RULE_ADDR, MUST_NOT_A);
    axi_write(CTRL_ADDR, ENABLE_COMMIT);
    $display("[cycle %0d] zones and rule written", cycle);

    for (int group = 0; group < GROUPS; group++) begin
      // Preload the next waveform number while no waveform is in the pipeline. The counter is
      // clock-gated on the rule stage's start markers, so it holds the value until the next start.
      repeat (64) @(negedge clk_smp);
      dut.u_trigger_back.u_zone_rule.wave_count = PRELOAD[group];
      $display("[cycle %0d] waveform counter preloaded with %h", cycle, PRELOAD[group]);
      for (int wave = 0; wave < WAVES; wave++) begin
        expected[expected_count] = {PRELOAD[group] + 32'(wave), RECORD_LOW};
        expected_count++;
      end

      // Start a waveform in each block, each cut by the next, and hit zone A in column 0 of each
      for (int wave = 0; wave < WAVES; wave++) begin
        smp_data = BLOCK;
        smp_valid = 1'b1;
        smp_start = 1'b1;
        @(negedge clk_smp);
      end
      smp_data = '0;
      smp_valid = 1'b0;
      smp_start = 1'b0;
    end

    repeat (DRAIN_CYCLES) @(negedge clk_smp);
    if (record_count != expected_count) fail($sformatf("%0d records read, expected %0d", record_count, expected_count));
    $display("wave_number: %0d records checked in %0d cycles", record_count, cycle);
    if (errors != 0) begin
      $display("%0d mismatches", errors);
      $display("BENCH FAIL");
      $error("%0d mismatches", errors);
    end else begin
      $display("BENCH PASS");
    end
    $finish;
  end

endmodule

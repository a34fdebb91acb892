// Zone window access: data and response time of zone writes and reads
`timescale 1ns/1ps

// The interface gives the clk_cfg cycles from the edge that takes a zone access to the edge that
// raises its response, with clk_cfg at twice the clk_smp period and its rising edges on clk_smp's.
// This bench checks those figures and the data of every access, at the clk_smp period of
// +period_ns (7.272 ns unless given).
module zone_access_tb;

  localparam real DISP_PERIOD = 10.0;
  localparam int RESET_CYCLES = 10;
  localparam int AXI_LIMIT = 64;
  localparam longint WATCHDOG_CYCLES = 20000;

  // clk_cfg cycles from the edge that takes the address and data to the edge that raises BVALID
  // or RVALID (doc/interface.rst, zone window)
  localparam int WRITE_CYCLES = 5;
  localparam int READ_CYCLES = 5;

  localparam int COLUMNS = 8;

  logic clk_smp = 1'b0;
  logic clk_cfg = 1'b0;
  logic clk_disp = 1'b0;
  logic rst_smp_n = 1'b1;
  logic rst_cfg_n = 1'b1;
  logic rst_disp_n = 1'b1;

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
  wire zone_event;
  wire [11:0] scan_out;

  zone_trigger dut (
    .clk_smp(clk_smp), .clk_cfg(clk_cfg), .clk_disp(clk_disp), .clk_scan(1'b0),
    .rst_smp_n(rst_smp_n), .rst_cfg_n(rst_cfg_n), .rst_disp_n(rst_disp_n),
    .scan_mode(1'b0), .scan_en(1'b0), .scan_in(12'd0), .scan_out(scan_out),
    .smp_data(32'd0), .smp_valid(1'b0), .smp_start(1'b0),
    .s_axi_awaddr(s_axi_awaddr), .s_axi_awvalid(s_axi_awvalid), .s_axi_awready(s_axi_awready),
    .s_axi_wdata(s_axi_wdata), .s_axi_wstrb(s_axi_wstrb), .s_axi_wvalid(s_axi_wvalid), .s_axi_wready(s_axi_wready),
    .s_axi_bresp(s_axi_bresp), .s_axi_bvalid(s_axi_bvalid), .s_axi_bready(s_axi_bready),
    .s_axi_araddr(s_axi_araddr), .s_axi_arvalid(s_axi_arvalid), .s_axi_arready(s_axi_arready), .s_axi_rdata(s_axi_rdata),
    .s_axi_rresp(s_axi_rresp), .s_axi_rvalid(s_axi_rvalid), .s_axi_rready(s_axi_rready),
    .rec_data(rec_data), .rec_valid(rec_valid), .rec_ready(1'b1), .zone_event(zone_event)
  );

  real period_ns;
  int cfg_phase;
  longint cycle = 0;
  int errors = 0;
  int writes = 0;
  int reads = 0;
  int resets = 0;

  function automatic void fail(string message);
    errors++;
    $display("[cycle %0d] MISMATCH %s", cycle, message);
  endfunction

  // Drive clk_cfg at half the rate of clk_smp, rising edges aligned, and clk_disp apart
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 7.272;
    if (!$value$plusargs("cfg_phase=%d", cfg_phase)) cfg_phase = 0;
    forever begin
      #(period_ns / 2.0);
      cycle = cycle + 1;
      clk_smp = 1'b1;
      clk_cfg = cycle[0] ^ cfg_phase[0];
      #(period_ns / 2.0);
      clk_smp = 1'b0;
    end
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

  // Write one word with both channels at once; give the clk_cfg cycles from the edge that took
  // the last of them to the edge that raised BVALID
  task automatic axi_write(input logic [15:0] addr, input logic [31:0] data, input logic [3:0] strobe,
                           output int cycles);
    bit address_taken;
    bit data_taken;
    bit done;
    int taken_at;
    to_drive();
    s_axi_awaddr = addr;
    s_axi_wdata = data;
    s_axi_wstrb = strobe;
    s_axi_awvalid = 1'b1;
    s_axi_wvalid = 1'b1;
    s_axi_bready = 1'b1;
    done = 1'b0;
    taken_at = -1;
    cycles = -1;
    for (int edges = 0; edges < AXI_LIMIT && !done; edges++) begin
      to_sample();
      if (s_axi_bvalid) begin
        done = 1'b1;
        cycles = edges - taken_at - 1;
        if (s_axi_bresp !== 2'b00) fail($sformatf("write of %h to %h ended with BRESP %0d", data, addr, s_axi_bresp));
      end
      address_taken = s_axi_awvalid && s_axi_awready;
      data_taken = s_axi_wvalid && s_axi_wready;
      to_drive();
      if (address_taken) s_axi_awvalid = 1'b0;
      if (data_taken) s_axi_wvalid = 1'b0;
      if ((address_taken || data_taken) && !s_axi_awvalid && !s_axi_wvalid) taken_at = edges;
    end
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    s_axi_bready = 1'b0;
    writes++;
    if (!done) fail($sformatf("no response to the write of %h to %h", data, addr));
  endtask

  // Read one word; give the clk_cfg cycles from the edge that took the address to the edge that
  // raised RVALID
  task automatic axi_read(input logic [15:0] addr, output logic [31:0] data, output int cycles);
    bit address_taken;
    bit done;
    int taken_at;
    to_drive();
    s_axi_araddr = addr;
    s_axi_arvalid = 1'b1;
    s_axi_rready = 1'b1;
    done = 1'b0;
    taken_at = -1;
    cycles = -1;
    data = 'x;
    for (int edges = 0; edges < AXI_LIMIT && !done; edges++) begin
      to_sample();
      if (s_axi_rvalid) begin
        done = 1'b1;
        cycles = edges - taken_at - 1;
        data = s_axi_rdata;
        if (s_axi_rresp !== 2'b00) fail($sformatf("read of %h ended with RRESP %0d", addr, s_axi_rresp));
      end
      address_taken = s_axi_arvalid && s_axi_arready;
      to_drive();
      if (address_taken) begin
        s_axi_arvalid = 1'b0;
        taken_at = edges;
      end
    end
    s_axi_arvalid = 1'b0;
    s_axi_rready = 1'b0;
    reads++;
    if (!done) fail($sformatf("no response to the read of %h", addr));
  endtask

  // Take a zone write, pulse rst_cfg_n while it is under way on the clk_smp side, and read another
  // word with an address sampled at edge R1+2 after the release. The write gets no response, and
  // the read must be accepted normally (doc/interface.rst, resets): with its own data and OKAY.
  // The pulse starts offset half clk_smp periods after the edge that took the write, a quarter
  // period clear of the edges, and lasts hold_quarters quarter periods.
  task automatic reset_during_write(input logic [15:0] write_addr, input logic [15:0] read_addr,
                                    input logic [31:0] read_expected, input int offset,
                                    input int hold_quarters);
    bit address_taken;
    bit data_taken;
    bit done;
    int taken_at;
    int cycles;
    to_drive();
    s_axi_awaddr = write_addr;
    s_axi_wdata = 32'hDEAD_0000 | 32'(offset);
    s_axi_wstrb = 4'hF;
    s_axi_awvalid = 1'b1;
    s_axi_wvalid = 1'b1;
    s_axi_bready = 1'b1;
    for (int edges = 0; edges < AXI_LIMIT && (s_axi_awvalid || s_axi_wvalid); edges++) begin
      to_sample();
      address_taken = s_axi_awvalid && s_axi_awready;
      data_taken = s_axi_wvalid && s_axi_wready;
      to_drive();
      if (address_taken) s_axi_awvalid = 1'b0;
      if (data_taken) s_axi_wvalid = 1'b0;
    end
    if (s_axi_awvalid || s_axi_wvalid) fail($sformatf("zone write to %h not taken", write_addr));
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;

    // Half a clk_smp period after the edge that took the write; pulse the reset
    repeat (offset) #(period_ns / 2.0);
    #(period_ns / 4.0);
    rst_cfg_n = 1'b0;
    s_axi_bready = 1'b0;
    #(hold_quarters * period_ns / 4.0);
    rst_cfg_n = 1'b1;

    // R1 is the first clk_cfg rising edge after the release; drive the read after R1+1
    @(posedge clk_cfg);
    @(posedge clk_cfg);
    @(negedge clk_smp);
    s_axi_araddr = read_addr;
    s_axi_arvalid = 1'b1;
    s_axi_rready = 1'b1;
    done = 1'b0;
    taken_at = -1;
    for (int edges = 0; edges < AXI_LIMIT && !done; edges++) begin
      to_sample();
      if (edges == 0 && !s_axi_arready)
        fail($sformatf("read of %h not accepted at edge R1+2 after a clk_cfg reset at offset %0d", read_addr, offset));
      if (s_axi_rvalid) begin
        done = 1'b1;
        if (s_axi_rresp !== 2'b00)
          fail($sformatf("read of %h after a clk_cfg reset at offset %0d ended with RRESP %0d", read_addr, offset, s_axi_rresp));
        if (s_axi_rdata !== read_expected)
          fail($sformatf("read of %h after a clk_cfg reset at offset %0d gave %h, expected %h",
                         read_addr, offset, s_axi_rdata, read_expected));
      end
      address_taken = s_axi_arvalid && s_axi_arready;
      to_drive();
      if (address_taken) s_axi_arvalid = 1'b0;
    end
    s_axi_arvalid = 1'b0;
    s_axi_rready = 1'b0;
    reads++;
    if (!done) fail($sformatf("no response to the read of %h after a clk_cfg reset at offset %0d", read_addr, offset));
    repeat (8) to_drive();
  endtask

  function automatic logic [15:0] zone_address(input int column, input int zone, input int group);
    return 16'h8000 | 16'(column << 5) | 16'(zone << 4) | 16'(group << 2);
  endfunction

  // A different word for every column, zone and group
  function automatic logic [31:0] pattern(input int column, input int zone, input int group, input int pass);
    return {8'(column), 4'(zone), 4'(group), 16'hA5C3 ^ 16'(pass * 16'h1111)};
  endfunction

  // The word that the two writing passes leave: the first in full, and one byte from the second
  function automatic logic [31:0] expected_word(input int column, input int zone, input int group);
    logic [31:0] word = pattern(column, zone, group, 0);
    logic [31:0] second = pattern(column, zone, group, 1);
    word[8 * (column % 4) +: 8] = second[8 * (column % 4) +: 8];
    return word;
  endfunction

  // Stop a run that hangs
  initial begin
    wait (cycle >= WATCHDOG_CYCLES);
    fail($sformatf("watchdog: still busy after %0d clk_smp cycles", WATCHDOG_CYCLES));
    $display("BENCH FAIL");
    $error("watchdog expired");
    $finish;
  end

  initial begin
    int cycles;
    logic [31:0] data;
    logic [31:0] expected;

    // Assert the resets a quarter period after a falling edge, then release them in turn
    repeat (RESET_CYCLES) @(negedge clk_smp);
    #(period_ns / 4.0);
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

    // Write every word of the first columns in full, then half of them again by byte, timing each
    for (int pass = 0; pass < 2; pass++) begin
      for (int column = 0; column < COLUMNS; column++) begin
        for (int zone = 0; zone < 2; zone++) begin
          for (int group = 0; group < 4; group++) begin
            axi_write(zone_address(column, zone, group), pattern(column, zone, group, pass),
                      pass == 0 ? 4'hF : 4'(1 << (column % 4)), cycles);
            if (cycles != WRITE_CYCLES)
              fail($sformatf("zone write to %h answered after %0d clk_cfg cycles, expected %0d",
                             zone_address(column, zone, group), cycles, WRITE_CYCLES));
          end
        end
      end
    end

    // Read every word back, timing each
    for (int column = 0; column < COLUMNS; column++) begin
      for (int zone = 0; zone < 2; zone++) begin
        for (int group = 0; group < 4; group++) begin
          expected = expected_word(column, zone, group);
          axi_read(zone_address(column, zone, group), data, cycles);
          if (data !== expected)
            fail($sformatf("zone read of %h gave %h, expected %h", zone_address(column, zone, group), data, expected));
          if (cycles != READ_CYCLES)
            fail($sformatf("zone read of %h answered after %0d clk_cfg cycles, expected %0d",
                           zone_address(column, zone, group), cycles, READ_CYCLES));
        end
      end
    end

    // A clk_cfg reset at each point of a zone write's passage through the clk_smp side, with the
    // shortest pulse and with pulses of up to two clk_smp periods, each followed by a read at R1+2
    for (int hold = 1; hold <= 8; hold++) begin
      for (int offset = 0; offset < 16; offset++) begin
        reset_during_write(zone_address(COLUMNS, 0, 0), zone_address(1, 1, 2),
                           expected_word(1, 1, 2), offset, hold);
        resets++;
      end
    end

    $display("zone_access: %0d writes, %0d reads and %0d clk_cfg resets checked in %0d clk_smp cycles at %0.3f ns",
             writes, reads, resets, cycle, period_ns);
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

// Scan shift testbench
`timescale 1ns/1ps

module scan_shift_tb;

  parameter TOP = 1;
  parameter CHAINS = TOP ? 12 : 2;
  parameter CYCLES = 2000;
  localparam real PERIOD = 40.0;

  reg clk_scan = 1'b0;
  reg [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;
  reg [CHAINS-1:0] pattern [0:CYCLES-1];
  string pattern_file;

  // Hold every other input at 0, scan_en and the resets inactive
  if (TOP) begin : g_top
    zone_trigger dut (
      .clk_smp(1'b0), .clk_cfg(1'b0), .clk_disp(1'b0), .clk_scan(clk_scan),
      .rst_smp_n(1'b1), .rst_cfg_n(1'b1), .rst_disp_n(1'b1),
      .scan_mode(1'b1), .scan_en(1'b1), .scan_in(scan_in), .scan_out(scan_out),
      .smp_data(32'd0), .smp_valid(1'b0), .smp_start(1'b0),
      .s_axi_awaddr(16'd0), .s_axi_awvalid(1'b0), .s_axi_awready(), .s_axi_wdata(32'd0), .s_axi_wstrb(4'd0),
      .s_axi_wvalid(1'b0), .s_axi_wready(), .s_axi_bresp(), .s_axi_bvalid(), .s_axi_bready(1'b0),
      .s_axi_araddr(16'd0), .s_axi_arvalid(1'b0), .s_axi_arready(), .s_axi_rdata(), .s_axi_rresp(),
      .s_axi_rvalid(), .s_axi_rready(1'b0),
      .rec_data(), .rec_valid(), .rec_ready(1'b0), .zone_event()
    );
  end else begin : g_lane
    zone_lane dut (
      .clk_smp(clk_scan), .rst_smp_n(1'b1), .scan_en(1'b1), .scan_in(scan_in), .scan_out(scan_out),
      .req_valid(1'b0), .req_addr(8'd0), .req_row_min(7'd0), .req_row_max(7'd0),
      .res_valid(), .res_a_hit(), .res_a_first(), .res_a_last(), .res_b_hit(), .res_b_first(), .res_b_last(),
      .zone_valid(1'b0), .zone_write(1'b0), .zone_addr(11'd0), .zone_wdata(32'd0), .zone_wstrb(4'd0),
      .zone_rvalid(), .zone_rdata()
    );
  end

  always #(PERIOD / 2) clk_scan = ~clk_scan;

  // Print each chain output before the next rising edge, then drive the next pattern bit
  initial begin
    if (!$value$plusargs("pattern=%s", pattern_file)) begin
      $display("scan_shift: no +pattern= file given");
      $finish;
    end
    $readmemb(pattern_file, pattern);
    $display("scan_shift: %0d chains, %0d cycles", CHAINS, CYCLES);
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(negedge clk_scan);
      $display("out %0d %b", cycle, scan_out);
      scan_in = pattern[cycle];
    end
    $display("scan_shift: done");
    $finish;
  end

endmodule

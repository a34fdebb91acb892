// Control outputs after reset
`timescale 1ns/1ps

module reset_outputs_tb;

  localparam real SMP_PERIOD = 7.272;
  localparam real DISP_PERIOD = 10.0;
  localparam int RESET_CYCLES = 8;
  localparam int SETTLE_CYCLES = 16;
  localparam int IDLE_CYCLES = 300;

  reg clk_smp = 1'b0;
  reg clk_cfg = 1'b0;
  reg clk_disp = 1'b0;
  reg rst_smp_n = 1'b0;
  reg rst_cfg_n = 1'b0;
  reg rst_disp_n = 1'b0;

  wire s_axi_awready;
  wire s_axi_wready;
  wire [1:0] s_axi_bresp;
  wire s_axi_bvalid;
  wire s_axi_arready;
  wire [1:0] s_axi_rresp;
  wire s_axi_rvalid;
  wire rec_valid;
  wire zone_event;
  wire [11:0] scan_out;

  // Mission mode with every valid input low
  zone_trigger dut (
    .clk_smp(clk_smp), .clk_cfg(clk_cfg), .clk_disp(clk_disp), .clk_scan(1'b0),
    .rst_smp_n(rst_smp_n), .rst_cfg_n(rst_cfg_n), .rst_disp_n(rst_disp_n),
    .scan_mode(1'b0), .scan_en(1'b0), .scan_in(12'd0), .scan_out(scan_out),
    .smp_data(32'd0), .smp_valid(1'b0), .smp_start(1'b0),
    .s_axi_awaddr(16'd0), .s_axi_awvalid(1'b0), .s_axi_awready(s_axi_awready), .s_axi_wdata(32'd0),
    .s_axi_wstrb(4'd0), .s_axi_wvalid(1'b0), .s_axi_wready(s_axi_wready), .s_axi_bresp(s_axi_bresp),
    .s_axi_bvalid(s_axi_bvalid), .s_axi_bready(1'b0), .s_axi_araddr(16'd0), .s_axi_arvalid(1'b0),
    .s_axi_arready(s_axi_arready), .s_axi_rdata(), .s_axi_rresp(s_axi_rresp), .s_axi_rvalid(s_axi_rvalid),
    .s_axi_rready(1'b0), .rec_data(), .rec_valid(rec_valid), .rec_ready(1'b0), .zone_event(zone_event)
  );

  // Drive clk_cfg at half the rate of clk_smp, rising edges aligned, and clk_disp apart
  always #(SMP_PERIOD / 2) clk_smp = ~clk_smp;
  initial begin
    #(SMP_PERIOD / 2);
    forever begin
      clk_cfg = 1'b1;
      #SMP_PERIOD;
      clk_cfg = 1'b0;
      #SMP_PERIOD;
    end
  end
  always #(DISP_PERIOD / 2) clk_disp = ~clk_disp;

  wire [22:0] controls = {s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_bresp, s_axi_arready, s_axi_rvalid,
                          s_axi_rresp, rec_valid, zone_event, scan_out};
  string names [23] = '{"s_axi_awready", "s_axi_wready", "s_axi_bvalid", "s_axi_bresp[1]", "s_axi_bresp[0]",
                        "s_axi_arready", "s_axi_rvalid", "s_axi_rresp[1]", "s_axi_rresp[0]", "rec_valid",
                        "zone_event", "scan_out[11]", "scan_out[10]", "scan_out[9]", "scan_out[8]", "scan_out[7]",
                        "scan_out[6]", "scan_out[5]", "scan_out[4]", "scan_out[3]", "scan_out[2]", "scan_out[1]",
                        "scan_out[0]"};
  int unknown [23];

  // Apply all three resets, release them, and sample the outputs in every idle cycle
  initial begin
    int outputs;
    repeat (RESET_CYCLES) @(posedge clk_cfg);
    rst_smp_n = 1'b1;
    rst_cfg_n = 1'b1;
    rst_disp_n = 1'b1;
    $display("reset_outputs: resets released at %0t ps", $time);
    repeat (SETTLE_CYCLES) @(posedge clk_cfg);
    repeat (IDLE_CYCLES) begin
      @(negedge clk_smp);
      for (int bit_index = 0; bit_index < 23; bit_index++) begin
        if ($isunknown(controls[22 - bit_index])) unknown[bit_index]++;
      end
    end
    outputs = 0;
    for (int bit_index = 0; bit_index < 23; bit_index++) begin
      if (unknown[bit_index] > 0) begin
        outputs++;
        $display("reset_outputs: %s unknown in %0d of %0d cycles", names[bit_index], unknown[bit_index], IDLE_CYCLES);
      end
    end
    $display("reset_outputs: %0d of 23 control output bits unknown in %0d idle cycles after reset", outputs,
             IDLE_CYCLES);
    if (outputs == 0) $display("reset_outputs: PASS");
    else $error("reset_outputs: FAIL");
    $finish;
  end

endmodule

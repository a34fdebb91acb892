// Crossing into a clock gate enable
// expect: FAIL
// message: u_a.flag -> u_b.word
module crossing_enable(clk, rst_a_n, rst_b_n, scan_mode, scan_en, data_in, data_out);
  input clk;
  input rst_a_n;
  input rst_b_n;
  input scan_mode;
  input scan_en;
  input data_in;
  output data_out;
  wire a_q;
  wire a_n;
  wire gated_clk;
  sg13g2_dfrbpq_1 \u_a.flag$_DFF_PN0_  (
    .Q(a_q),
    .CLK(clk),
    .D(data_in),
    .RESET_B(rst_a_n)
  );
  sg13g2_inv_1 _1_ (
    .Y(a_n),
    .A(a_q)
  );
  sg13g2_slgcp_1 \u_b.u_gate.u_cell  (
    .GCLK(gated_clk),
    .CLK(clk),
    .GATE(a_n),
    .SCE(scan_en)
  );
  sg13g2_dfrbpq_1 \u_b.word$_DFF_PN0_  (
    .Q(data_out),
    .CLK(gated_clk),
    .D(data_in),
    .RESET_B(rst_b_n)
  );
endmodule

// Flop without a reset reading a cleared flop
// expect: PASS
// message: 1 read cleared flops of their own domain only
module unreset_reader(clk, rst_n, scan_mode, scan_en, data_in, data_out);
  input clk;
  input rst_n;
  input scan_mode;
  input scan_en;
  input data_in;
  output data_out;
  wire one;
  wire a_q;
  sg13g2_dfrbpq_1 \u_a.flag$_DFF_PN0_  (
    .Q(a_q),
    .CLK(clk),
    .D(data_in),
    .RESET_B(rst_n)
  );
  sg13g2_tiehi _0_ (
    .L_HI(one)
  );
  sg13g2_dfrbpq_1 \u_a.copy$_DFF_P_  (
    .Q(data_out),
    .CLK(clk),
    .D(a_q),
    .RESET_B(one)
  );
endmodule

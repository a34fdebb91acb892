// Source reset only by a flop on the reader's clock, read while that reset acts
// expect: FAIL
// message: the next state depends on the source while its reset is active
module clocked_reset(clk, rst_n, scan_mode, scan_en, data_in, hold_in, data_out);
  input clk;
  input rst_n;
  input scan_mode;
  input scan_en;
  input data_in;
  input hold_in;
  output data_out;
  wire one;
  wire sample_q;
  wire hold_q;
  wire side_q;
  wire mixed;
  sg13g2_tiehi _0_ (
    .L_HI(one)
  );
  sg13g2_dfrbpq_1 \u_ctl.sample$_DFF_PN0_  (
    .Q(sample_q),
    .CLK(clk),
    .D(hold_in),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_ctl.hold$_DFF_P_  (
    .Q(hold_q),
    .CLK(clk),
    .D(sample_q),
    .RESET_B(one)
  );
  sg13g2_dfrbpq_1 \u_side.flag$_DFF_PN0_  (
    .Q(side_q),
    .CLK(clk),
    .D(data_in),
    .RESET_B(hold_q)
  );
  sg13g2_nand2_1 _1_ (
    .Y(mixed),
    .A(side_q),
    .B(data_in)
  );
  sg13g2_dfrbpq_1 \u_main.flag$_DFF_PN0_  (
    .Q(data_out),
    .CLK(clk),
    .D(mixed),
    .RESET_B(rst_n)
  );
endmodule

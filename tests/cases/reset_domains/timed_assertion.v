// Reset asserted on a clock edge by a flop without a reset
// expect: PASS
// message: resets asserted on a clock edge by 1 flop without a reset
module timed_assertion(clk, rst_n, scan_mode, scan_en, data_in, hold_in, data_out);
  input clk;
  input rst_n;
  input scan_mode;
  input scan_en;
  input data_in;
  input hold_in;
  output data_out;
  wire one;
  wire hold_q;
  wire hold_d;
  wire side_rst_n;
  wire side_q;
  wire mixed;
  sg13g2_tiehi _0_ (
    .L_HI(one)
  );
  sg13g2_dfrbpq_1 \u_ctl.hold$_DFF_P_  (
    .Q(hold_q),
    .CLK(clk),
    .D(hold_d),
    .RESET_B(one)
  );
  sg13g2_and2_1 _1_ (
    .X(hold_d),
    .A(hold_in),
    .B(data_in)
  );
  sg13g2_and2_1 _2_ (
    .X(side_rst_n),
    .A(rst_n),
    .B(hold_q)
  );
  sg13g2_dfrbpq_1 \u_side.flag$_DFF_PN0_  (
    .Q(side_q),
    .CLK(clk),
    .D(data_in),
    .RESET_B(side_rst_n)
  );
  sg13g2_nand2_1 _3_ (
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

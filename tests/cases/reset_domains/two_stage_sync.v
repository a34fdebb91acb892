// Two-stage synchronizer between reset domains
// expect: PASS
// message: 1 read accepted as synchronizer first stages
module two_stage_sync(clk_a, clk_b, rst_a_n, rst_b_n, scan_mode, scan_en, data_in, data_out);
  input clk_a;
  input clk_b;
  input rst_a_n;
  input rst_b_n;
  input scan_mode;
  input scan_en;
  input data_in;
  output data_out;
  wire one;
  wire a_stage1;
  wire a_stage2;
  wire a_reset_n;
  wire b_stage1;
  wire b_stage2;
  wire b_reset_n;
  wire a_q;
  wire a_q_buffered;
  wire sync_stage1;
  sg13g2_tiehi _1_ (
    .L_HI(one)
  );
  sg13g2_dfrbpq_1 \u_rst_a.stage1_q$_DFF_PN0_  (
    .Q(a_stage1),
    .CLK(clk_a),
    .D(one),
    .RESET_B(rst_a_n)
  );
  sg13g2_dfrbpq_1 \u_rst_a.stage2_q$_DFF_PN0_  (
    .Q(a_stage2),
    .CLK(clk_a),
    .D(a_stage1),
    .RESET_B(rst_a_n)
  );
  sg13g2_or2_1 _2_ (
    .X(a_reset_n),
    .A(a_stage2),
    .B(scan_mode)
  );
  sg13g2_dfrbpq_1 \u_rst_b.stage1_q$_DFF_PN0_  (
    .Q(b_stage1),
    .CLK(clk_b),
    .D(one),
    .RESET_B(rst_b_n)
  );
  sg13g2_dfrbpq_1 \u_rst_b.stage2_q$_DFF_PN0_  (
    .Q(b_stage2),
    .CLK(clk_b),
    .D(b_stage1),
    .RESET_B(rst_b_n)
  );
  sg13g2_or2_1 _3_ (
    .X(b_reset_n),
    .A(b_stage2),
    .B(scan_mode)
  );
  sg13g2_dfrbpq_1 \u_a.flag$_DFF_PN0_  (
    .Q(a_q),
    .CLK(clk_a),
    .D(data_in),
    .RESET_B(a_reset_n)
  );
  sg13g2_buf_1 _4_ (
    .X(a_q_buffered),
    .A(a_q)
  );
  sg13g2_dfrbpq_1 \u_b.u_sync.stage1_q$_DFF_PN0_  (
    .Q(sync_stage1),
    .CLK(clk_b),
    .D(a_q_buffered),
    .RESET_B(b_reset_n)
  );
  sg13g2_dfrbpq_1 \u_b.u_sync.stage2_q$_DFF_PN0_  (
    .Q(data_out),
    .CLK(clk_b),
    .D(sync_stage1),
    .RESET_B(b_reset_n)
  );
endmodule

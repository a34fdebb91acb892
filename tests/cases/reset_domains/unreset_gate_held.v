// Gated bank without a reset that reloads from the other domain only while its stop is high, as setting bank 0 in ECO 3
// expect: PASS
// config: qualifier.toml
// message: reader reset   none (clock clk_b, domain of rst_b_n)
module unreset_gate_held(clk_a, clk_b, rst_a_n, rst_b_n, scan_mode, scan_en, data_in, data_out);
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
  wire a_delay0;
  wire a_delay1;
  wire a_clear;
  wire a_clear_n;
  wire a_held;
  wire a_next_run;
  wire a_delay0_d;
  wire a_delay1_d;
  wire a_clear_d;
  wire a_run;
  wire a_reset_n;
  wire a_q;
  wire b_loaded;
  wire b_loaded_n;
  wire reload;
  wire bank_clk;
  sg13g2_tiehi _0_ (
    .L_HI(one)
  );
  sg13g2_dfrbpq_1 \u_rst_a.stage1_q$_DFF_P_  (
    .Q(a_stage1),
    .CLK(clk_a),
    .D(rst_a_n),
    .RESET_B(one)
  );
  sg13g2_inv_1 _a1_ (
    .Y(a_clear_n),
    .A(a_clear)
  );
  sg13g2_or2_1 _a2_ (
    .X(a_held),
    .A(a_stage2),
    .B(a_clear_n)
  );
  sg13g2_and2_1 _a3_ (
    .X(a_next_run),
    .A(a_stage1),
    .B(a_held)
  );
  sg13g2_dfrbpq_1 \u_rst_a.stage2_q$_DFF_P_  (
    .Q(a_stage2),
    .CLK(clk_a),
    .D(a_next_run),
    .RESET_B(one)
  );
  sg13g2_or2_1 _a4_ (
    .X(a_delay0_d),
    .A(a_next_run),
    .B(a_stage2)
  );
  sg13g2_dfrbpq_1 \u_rst_a.delay_q[0]$_DFF_P_  (
    .Q(a_delay0),
    .CLK(clk_a),
    .D(a_delay0_d),
    .RESET_B(one)
  );
  sg13g2_or2_1 _a5_ (
    .X(a_delay1_d),
    .A(a_next_run),
    .B(a_delay0)
  );
  sg13g2_dfrbpq_1 \u_rst_a.delay_q[1]$_DFF_P_  (
    .Q(a_delay1),
    .CLK(clk_a),
    .D(a_delay1_d),
    .RESET_B(one)
  );
  sg13g2_or2_1 _a6_ (
    .X(a_clear_d),
    .A(a_next_run),
    .B(a_delay1)
  );
  sg13g2_dfrbpq_1 \u_rst_a.clear_q$_DFF_P_  (
    .Q(a_clear),
    .CLK(clk_a),
    .D(a_clear_d),
    .RESET_B(one)
  );
  sg13g2_or2_1 _a7_ (
    .X(a_run),
    .A(a_stage2),
    .B(scan_mode)
  );
  sg13g2_or2_1 _a8_ (
    .X(a_reset_n),
    .A(a_clear),
    .B(scan_mode)
  );
  sg13g2_dfrbpq_1 \u_a.flag$_DFF_PN0_  (
    .Q(a_q),
    .CLK(clk_a),
    .D(data_in),
    .RESET_B(a_reset_n)
  );
  sg13g2_dfrbpq_1 \u_b.loaded$_DFF_PN0_  (
    .Q(b_loaded),
    .CLK(clk_b),
    .D(a_run),
    .RESET_B(rst_b_n)
  );
  sg13g2_inv_1 _1_ (
    .Y(b_loaded_n),
    .A(b_loaded)
  );
  sg13g2_and2_1 _2_ (
    .X(reload),
    .A(b_loaded_n),
    .B(a_run)
  );
  sg13g2_slgcp_1 \u_b.u_gate.u_cell  (
    .GCLK(bank_clk),
    .CLK(clk_b),
    .GATE(reload),
    .SCE(scan_en)
  );
  sg13g2_dfrbpq_1 \u_b.bank$_DFF_P_  (
    .Q(data_out),
    .CLK(bank_clk),
    .D(a_q),
    .RESET_B(one)
  );
endmodule

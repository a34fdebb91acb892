// Sequencer from its pin to its stop and clear
// expect: PASS
// config: idle_macro.toml
// liberty: tests/cases/reset_domains/case_sram.lib
// message: clear u_rst.clear_q falls at least 3 edges after the stop falls
module sequencer_edges(clk, rst_n, scan_mode, scan_en, data_in, request_in, data_out, spare_out);
  input clk;
  input rst_n;
  input scan_mode;
  input scan_en;
  input data_in;
  input request_in;
  output data_out;
  output spare_out;
  wire one;
  wire s_stage1;
  wire s_stage2;
  wire s_delay0;
  wire s_delay1;
  wire s_clear;
  wire s_clear_n;
  wire s_held;
  wire s_next_run;
  wire s_delay0_d;
  wire s_delay1_d;
  wire s_clear_d;
  wire s_run;
  wire s_reset_n;
  wire addr_q;
  wire request_d;
  wire request_q;
  wire read_high;
  wire read_low;
  sg13g2_tiehi _0_ (
    .L_HI(one)
  );
  sg13g2_dfrbpq_1 \u_rst.stage1_q$_DFF_P_  (
    .Q(s_stage1),
    .CLK(clk),
    .D(rst_n),
    .RESET_B(one)
  );
  sg13g2_inv_1 _s1_ (
    .Y(s_clear_n),
    .A(s_clear)
  );
  sg13g2_or2_1 _s2_ (
    .X(s_held),
    .A(s_stage2),
    .B(s_clear_n)
  );
  sg13g2_and2_1 _s3_ (
    .X(s_next_run),
    .A(s_stage1),
    .B(s_held)
  );
  sg13g2_dfrbpq_1 \u_rst.stage2_q$_DFF_P_  (
    .Q(s_stage2),
    .CLK(clk),
    .D(s_next_run),
    .RESET_B(one)
  );
  sg13g2_or2_1 _s4_ (
    .X(s_delay0_d),
    .A(s_next_run),
    .B(s_stage2)
  );
  sg13g2_dfrbpq_1 \u_rst.delay_q[0]$_DFF_P_  (
    .Q(s_delay0),
    .CLK(clk),
    .D(s_delay0_d),
    .RESET_B(one)
  );
  sg13g2_or2_1 _s5_ (
    .X(s_delay1_d),
    .A(s_next_run),
    .B(s_delay0)
  );
  sg13g2_dfrbpq_1 \u_rst.delay_q[1]$_DFF_P_  (
    .Q(s_delay1),
    .CLK(clk),
    .D(s_delay1_d),
    .RESET_B(one)
  );
  sg13g2_or2_1 _s6_ (
    .X(s_clear_d),
    .A(s_next_run),
    .B(s_delay1)
  );
  sg13g2_dfrbpq_1 \u_rst.clear_q$_DFF_P_  (
    .Q(s_clear),
    .CLK(clk),
    .D(s_clear_d),
    .RESET_B(one)
  );
  sg13g2_or2_1 _s7_ (
    .X(s_run),
    .A(s_stage2),
    .B(scan_mode)
  );
  sg13g2_or2_1 _s8_ (
    .X(s_reset_n),
    .A(s_clear),
    .B(scan_mode)
  );
  sg13g2_dfrbpq_1 \u_w.addr$_DFF_PN0_  (
    .Q(addr_q),
    .CLK(clk),
    .D(data_in),
    .RESET_B(s_reset_n)
  );
  sg13g2_and2_1 _1_ (
    .X(request_d),
    .A(request_in),
    .B(s_run)
  );
  sg13g2_dfrbpq_1 \u_w.request$_DFF_PN0_  (
    .Q(request_q),
    .CLK(clk),
    .D(request_d),
    .RESET_B(s_reset_n)
  );
  case_sram_4x2 u_mem (
    .A_CLK(clk),
    .A_MEN(request_q),
    .A_WEN(request_q),
    .A_ADDR({ data_in, addr_q }),
    .A_DIN({ data_in, data_in }),
    .A_DOUT({ data_out, spare_out }),
    .B_CLK(clk),
    .B_MEN(scan_en),
    .B_ADDR({ scan_en, scan_en }),
    .B_DOUT({ read_high, read_low })
  );
endmodule

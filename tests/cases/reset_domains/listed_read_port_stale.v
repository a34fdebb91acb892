// Read-port listing that names another reset
// expect: FAIL
// config: listed_read_port_stale.toml
// liberty: tests/cases/reset_domains/case_sram.lib
// message: listed entry 1 (u_r.* -> u_mem.B_*) matches no crossing
module listed_read_port_stale(clk, rst_rd_n, scan_mode, scan_en, data_in, data_out, spare_out);
  input clk;
  input rst_rd_n;
  input scan_mode;
  input scan_en;
  input data_in;
  output data_out;
  output spare_out;
  wire one;
  wire rd_stage1;
  wire rd_stage2;
  wire rd_reset_n;
  wire pointer_q;
  wire spare_high;
  wire spare_low;
  sg13g2_tiehi _0_ (
    .L_HI(one)
  );
  sg13g2_dfrbpq_1 \u_rst_rd.stage1_q$_DFF_PN0_  (
    .Q(rd_stage1),
    .CLK(clk),
    .D(one),
    .RESET_B(rst_rd_n)
  );
  sg13g2_dfrbpq_1 \u_rst_rd.stage2_q$_DFF_PN0_  (
    .Q(rd_stage2),
    .CLK(clk),
    .D(rd_stage1),
    .RESET_B(rst_rd_n)
  );
  sg13g2_or2_1 _1_ (
    .X(rd_reset_n),
    .A(rd_stage2),
    .B(scan_mode)
  );
  sg13g2_dfrbpq_1 \u_r.pointer$_DFF_PN0_  (
    .Q(pointer_q),
    .CLK(clk),
    .D(data_in),
    .RESET_B(rd_reset_n)
  );
  case_sram_4x2 u_mem (
    .A_CLK(clk),
    .A_MEN(scan_en),
    .A_WEN(scan_en),
    .A_ADDR({ scan_en, scan_en }),
    .A_DIN({ scan_en, scan_en }),
    .A_DOUT({ spare_high, spare_low }),
    .B_CLK(clk),
    .B_MEN(data_in),
    .B_ADDR({ data_in, pointer_q }),
    .B_DOUT({ data_out, spare_out })
  );
endmodule

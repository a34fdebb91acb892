// Storage macro reading a cleared flop
// expect: FAIL
// liberty: tests/cases/reset_domains/case_sram.lib
// message: u_w.addr -> u_mem.A_ADDR[0]
module macro_crossing(clk, rst_n, scan_mode, scan_en, data_in, request_in, data_out, spare_out);
  input clk;
  input rst_n;
  input scan_mode;
  input scan_en;
  input data_in;
  input request_in;
  output data_out;
  output spare_out;
  wire one;
  wire addr_q;
  wire request_q;
  wire read_high;
  wire read_low;
  sg13g2_tiehi _0_ (
    .L_HI(one)
  );
  sg13g2_dfrbpq_1 \u_w.addr$_DFF_PN0_  (
    .Q(addr_q),
    .CLK(clk),
    .D(data_in),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_w.request$_DFF_PN0_  (
    .Q(request_q),
    .CLK(clk),
    .D(request_in),
    .RESET_B(rst_n)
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

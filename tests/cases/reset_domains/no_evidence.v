// List entry without evidence
// expect: FAIL
// config: no_evidence.toml
// message: listed entry 1 has no evidence
module no_evidence(clk, rst_a_n, rst_b_n, scan_mode, scan_en, data_in, data_out);
  input clk;
  input rst_a_n;
  input rst_b_n;
  input scan_mode;
  input scan_en;
  input data_in;
  output data_out;
  wire a_q;
  wire mixed;
  sg13g2_dfrbpq_1 \u_a.flag$_DFF_PN0_  (
    .Q(a_q),
    .CLK(clk),
    .D(data_in),
    .RESET_B(rst_a_n)
  );
  sg13g2_nand2_1 _1_ (
    .Y(mixed),
    .A(a_q),
    .B(data_in)
  );
  sg13g2_dfrbpq_1 \u_b.flag$_DFF_PN0_  (
    .Q(data_out),
    .CLK(clk),
    .D(mixed),
    .RESET_B(rst_b_n)
  );
endmodule

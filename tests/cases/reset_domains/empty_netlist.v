// Netlist without cells
// expect: FAIL
// message: has no cells
module empty_netlist(clk, scan_mode, scan_en);
  input clk;
  input scan_mode;
  input scan_en;
endmodule

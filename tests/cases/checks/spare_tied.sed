# Add a spare cluster with its own ties: three scan flops with D, SCD, SCE and the clock pin low and
# RESET_B high, and three gates with their inputs low, every output open
/^endmodule/i\
 wire spare_case_low;\
 wire spare_case_high;\
 sg13g2_tielo spare_case_tielo (.L_LO(spare_case_low));\
 sg13g2_tiehi spare_case_tiehi (.L_HI(spare_case_high));\
 sg13g2_sdfrbp_1 spare_case_flop_0 (.Q(), .Q_N(), .CLK(spare_case_low), .D(spare_case_low), .RESET_B(spare_case_high), .SCD(spare_case_low), .SCE(spare_case_low));\
 sg13g2_sdfrbp_1 spare_case_flop_1 (.Q(), .Q_N(), .CLK(spare_case_low), .D(spare_case_low), .RESET_B(spare_case_high), .SCD(spare_case_low), .SCE(spare_case_low));\
 sg13g2_sdfrbp_1 spare_case_flop_2 (.Q(), .Q_N(), .CLK(spare_case_low), .D(spare_case_low), .RESET_B(spare_case_high), .SCD(spare_case_low), .SCE(spare_case_low));\
 sg13g2_nand2_1 spare_case_nand (.Y(), .A(spare_case_low), .B(spare_case_low));\
 sg13g2_nor2_1 spare_case_nor (.Y(), .A(spare_case_low), .B(spare_case_low));\
 sg13g2_inv_1 spare_case_inv (.Y(), .A(spare_case_low));

# Drop the reset value of the AXI write-address register
0,/aw_full <= 1'b0;/{//d}

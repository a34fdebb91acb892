// Behavioural kit cells for bench runs
`timescale 1ns/1ps

module sg13g2_slgcp_1 (
  output GCLK,
  input GATE,
  input CLK,
  input SCE
);
  reg enable;

  // Latch the enable while the clock is low
  always_latch begin
    if (!CLK) enable = GATE | SCE;
  end

  assign GCLK = CLK & enable;
endmodule

module sg13g2_mux2_2 (
  output X,
  input A0,
  input A1,
  input S
);
  assign X = S ? A1 : A0;
endmodule

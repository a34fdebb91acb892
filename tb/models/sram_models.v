// Behavioural SRAM macros for bench runs
`timescale 1ns/1ps

module RM_IHPSG13_1P_256x64_c2_bm_bist (
  input A_CLK,
  input A_MEN,
  input A_WEN,
  input A_REN,
  input [7:0] A_ADDR,
  input [63:0] A_DIN,
  input A_DLY,
  output [63:0] A_DOUT,
  input [63:0] A_BM,
  input A_BIST_CLK,
  input A_BIST_EN,
  input A_BIST_MEN,
  input A_BIST_WEN,
  input A_BIST_REN,
  input [7:0] A_BIST_ADDR,
  input [63:0] A_BIST_DIN,
  input [63:0] A_BIST_BM
);
  reg [63:0] memory [0:255];
  reg [63:0] dout;

  wire clk = A_BIST_EN ? A_BIST_CLK : A_CLK;
  wire men = A_BIST_EN ? A_BIST_MEN : A_MEN;
  wire wen = A_BIST_EN ? A_BIST_WEN : A_WEN;
  wire ren = A_BIST_EN ? A_BIST_REN : A_REN;
  wire [7:0] addr = A_BIST_EN ? A_BIST_ADDR : A_ADDR;
  wire [63:0] din = A_BIST_EN ? A_BIST_DIN : A_DIN;
  wire [63:0] bm = A_BIST_EN ? A_BIST_BM : A_BM;
  wire [63:0] merged = (din & bm) | (memory[addr] & ~bm);

  // Write through to DOUT when both enables are set, as the macro does
  always @(posedge clk) begin
    if (men && wen) begin
      memory[addr] <= merged;
      if (ren) dout <= merged;
    end else if (men && ren) begin
      dout <= memory[addr];
    end
  end

  assign A_DOUT = dout;
endmodule

module RM_IHPSG13_2P_256x32_c2_bm_bist (
  input A_CLK,
  input A_MEN,
  input A_WEN,
  input A_REN,
  input [7:0] A_ADDR,
  input [31:0] A_DIN,
  input A_DLY,
  output [31:0] A_DOUT,
  input [31:0] A_BM,
  input A_BIST_CLK,
  input A_BIST_EN,
  input A_BIST_MEN,
  input A_BIST_WEN,
  input A_BIST_REN,
  input [7:0] A_BIST_ADDR,
  input [31:0] A_BIST_DIN,
  input [31:0] A_BIST_BM,
  input B_CLK,
  input B_MEN,
  input B_WEN,
  input B_REN,
  input [7:0] B_ADDR,
  input [31:0] B_DIN,
  input B_DLY,
  output [31:0] B_DOUT,
  input [31:0] B_BM,
  input B_BIST_CLK,
  input B_BIST_EN,
  input B_BIST_MEN,
  input B_BIST_WEN,
  input B_BIST_REN,
  input [7:0] B_BIST_ADDR,
  input [31:0] B_BIST_DIN,
  input [31:0] B_BIST_BM
);
  reg [31:0] memory [0:255];
  reg [31:0] a_dout;
  reg [31:0] b_dout;

  wire a_clk = A_BIST_EN ? A_BIST_CLK : A_CLK;
  wire a_men = A_BIST_EN ? A_BIST_MEN : A_MEN;
  wire a_wen = A_BIST_EN ? A_BIST_WEN : A_WEN;
  wire a_ren = A_BIST_EN ? A_BIST_REN : A_REN;
  wire [7:0] a_addr = A_BIST_EN ? A_BIST_ADDR : A_ADDR;
  wire [31:0] a_din = A_BIST_EN ? A_BIST_DIN : A_DIN;
  wire [31:0] a_bm = A_BIST_EN ? A_BIST_BM : A_BM;

  wire b_clk = B_BIST_EN ? B_BIST_CLK : B_CLK;
  wire b_men = B_BIST_EN ? B_BIST_MEN : B_MEN;
  wire b_wen = B_BIST_EN ? B_BIST_WEN : B_WEN;
  wire b_ren = B_BIST_EN ? B_BIST_REN : B_REN;
  wire [7:0] b_addr = B_BIST_EN ? B_BIST_ADDR : B_ADDR;
  wire [31:0] b_din = B_BIST_EN ? B_BIST_DIN : B_DIN;
  wire [31:0] b_bm = B_BIST_EN ? B_BIST_BM : B_BM;

  always @(posedge a_clk) begin
    if (a_men && a_wen) begin
      memory[a_addr] <= (a_din & a_bm) | (memory[a_addr] & ~a_bm);
      if (a_ren) a_dout <= (a_din & a_bm) | (memory[a_addr] & ~a_bm);
    end else if (a_men && a_ren) begin
      a_dout <= memory[a_addr];
    end
  end

  always @(posedge b_clk) begin
    if (b_men && b_wen) begin
      memory[b_addr] <= (b_din & b_bm) | (memory[b_addr] & ~b_bm);
      if (b_ren) b_dout <= (b_din & b_bm) | (memory[b_addr] & ~b_bm);
    end else if (b_men && b_ren) begin
      b_dout <= memory[b_addr];
    end
  end

  assign A_DOUT = a_dout;
  assign B_DOUT = b_dout;
endmodule

// Formal models of the kit's clock gate and the 256x64 SRAM read output

module sg13g2_slgcp_1 (
    output GCLK,
    input  GATE,
    input  CLK,
    input  SCE
);

  reg open;

  always @* begin
    if (!CLK) open = GATE | SCE;
  end

  assign GCLK = CLK & open;

endmodule

// A read loads read_value, which the proof script joins across the two copies of a miter and
// leaves free in every step. The contents therefore need no model, because the proofs assert that
// both copies write alike and read the same address whenever they read together.
module RM_IHPSG13_1P_256x64_c2_bm_bist (
    input         A_CLK,
    input         A_MEN,
    input         A_WEN,
    input         A_REN,
    input  [ 7:0] A_ADDR,
    input  [63:0] A_DIN,
    input         A_DLY,
    output [63:0] A_DOUT,
    input  [63:0] A_BM,
    input         A_BIST_CLK,
    input         A_BIST_EN,
    input         A_BIST_MEN,
    input         A_BIST_WEN,
    input         A_BIST_REN,
    input  [ 7:0] A_BIST_ADDR,
    input  [63:0] A_BIST_DIN,
    input  [63:0] A_BIST_BM
);

  (* keep *) wire [63:0] read_value;
  reg [63:0] dout;

  always @(posedge A_CLK) begin
    if (A_MEN && A_REN && !A_WEN) dout <= read_value;
  end

  assign A_DOUT = dout;

endmodule

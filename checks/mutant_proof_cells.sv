// models for the equivalence proof of one mutant (checks/mutant_proof.sh), not for synthesis or simulation:
// the clock gate as its Liberty function (a latch open while CLK is low, and an AND), which the proof turns
// into a clock enable, and the SRAM as a black box whose pins become inputs and outputs of the design
module sg13g2_slgcp_1 (input CLK, input GATE, input SCE, output GCLK);
  logic enable_latched;
  always_latch if (!CLK) enable_latched = GATE | SCE;
  assign GCLK = CLK & enable_latched;
endmodule

(* blackbox *)
module RM_IHPSG13_1P_512x64_c2_bm_bist (
  input         A_CLK,
  input         A_MEN,
  input         A_WEN,
  input         A_REN,
  input  [8:0]  A_ADDR,
  input  [63:0] A_DIN,
  input         A_DLY,
  output [63:0] A_DOUT,
  input  [63:0] A_BM,
  input         A_BIST_CLK,
  input         A_BIST_EN,
  input         A_BIST_MEN,
  input         A_BIST_WEN,
  input         A_BIST_REN,
  input  [8:0]  A_BIST_ADDR,
  input  [63:0] A_BIST_DIN,
  input  [63:0] A_BIST_BM
);
endmodule

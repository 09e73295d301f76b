// Formal stand-in for the 256x64 SRAM macro, for the project's proofs (make
// survivor-proofs): the read data is free in every step, so a proof with it
// holds for any memory contents and any read timing of the data. The ports
// are those that pce_sram connects.
module RM_IHPSG13_1P_256x64_c2_bm_bist (
  input  logic        A_CLK,
  input  logic        A_MEN,
  input  logic        A_WEN,
  input  logic        A_REN,
  input  logic [7:0]  A_ADDR,
  input  logic [63:0] A_DIN,
  input  logic        A_DLY,
  output logic [63:0] A_DOUT,
  input  logic [63:0] A_BM,
  input  logic        A_BIST_CLK,
  input  logic        A_BIST_EN,
  input  logic        A_BIST_MEN,
  input  logic        A_BIST_WEN,
  input  logic        A_BIST_REN,
  input  logic [7:0]  A_BIST_ADDR,
  input  logic [63:0] A_BIST_DIN,
  input  logic [63:0] A_BIST_BM
);
  (* anyseq *) logic [63:0] read_data;
  assign A_DOUT = read_data;
endmodule

// Formal model of the kit's clock gate with test enable, for the project's
// proofs (make survivor-proofs): the Liberty view of sg13g2_slgcp_1 gives
// latch_posedge_precontrol, a latch open while CLK is low that holds
// GATE | SCE, and GCLK = CLK & latch. Written from that function; no kit
// file is copied.
module sg13g2_slgcp_1 (
  output logic GCLK,
  input  logic GATE,
  input  logic CLK,
  input  logic SCE
);
  logic enable_latched;
  always_latch if (!CLK) enable_latched = GATE | SCE;
  assign GCLK = CLK & enable_latched;
endmodule

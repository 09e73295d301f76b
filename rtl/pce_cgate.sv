// Clock gate wrapper

module pce_cgate (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  output logic gated_clk
);

  // Instantiate the kit's gate so that simulation and layout share its latch
  sg13g2_slgcp_1 u_cell (
    .GCLK(gated_clk),
    .GATE(enable),
    .CLK(clk),
    .SCE(test_enable)
  );

endmodule

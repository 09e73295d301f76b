// Harness of the project's proofs at the top (make survivor-proofs): every
// input of pce_top is free in every step except the functional-mode pins
// (scan_en and test_mode low, as in the bench); clk toggles at every step
// of the proof's own clock, aclk is free, and both resets are on in the
// first clk cycle. The SRAM macros' read data is free (models/sram_free.sv).
// A survivor's checker is bound into the unit that it changes.
module proof_top (
  input  logic          rst_n,
  input  logic          aclk,
  input  logic          aresetn,
  input  logic          est_valid,
  input  logic          est_first,
  input  logic          est_last,
  input  logic [63:0]   est_data,
  input  logic          s_axi_awvalid,
  input  logic [11:0]   s_axi_awaddr,
  input  logic          s_axi_wvalid,
  input  logic [31:0]   s_axi_wdata,
  input  logic [3:0]    s_axi_wstrb,
  input  logic          s_axi_bready,
  input  logic          s_axi_arvalid,
  input  logic [11:0]   s_axi_araddr,
  input  logic          s_axi_rready,
  input  logic          coef_ready,
  input  logic          coef_sym_strobe,
  input  logic [267:0]  sym_in
);
  (* gclk *) logic step;
  logic clk = 1'b0;
  always_ff @(posedge step) clk <= !clk;

  logic started = 1'b0;
  always_ff @(posedge clk) started <= 1'b1;
  always_comb if (!started) assume (!rst_n && !aresetn);

  pce_top u_top (
    .clk(clk), .rst_n(rst_n), .aclk(aclk), .aresetn(aresetn),
    .est_valid(est_valid), .est_ready(), .est_first(est_first), .est_last(est_last), .est_data(est_data),
    .s_axi_awvalid(s_axi_awvalid), .s_axi_awready(), .s_axi_awaddr(s_axi_awaddr),
    .s_axi_wvalid(s_axi_wvalid), .s_axi_wready(), .s_axi_wdata(s_axi_wdata), .s_axi_wstrb(s_axi_wstrb),
    .s_axi_bvalid(), .s_axi_bready(s_axi_bready), .s_axi_bresp(),
    .s_axi_arvalid(s_axi_arvalid), .s_axi_arready(), .s_axi_araddr(s_axi_araddr),
    .s_axi_rvalid(), .s_axi_rready(s_axi_rready), .s_axi_rdata(), .s_axi_rresp(), .irq(),
    .coef_valid(), .coef_ready(coef_ready), .coef_first(), .coef_last(), .coef_data(),
    .coef_sym_strobe(coef_sym_strobe), .sym_in(sym_in), .sym_out(),
    .scan_en(1'b0), .test_mode(1'b0), .scan_in(20'd0), .scan_out()
  );
endmodule

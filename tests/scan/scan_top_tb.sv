// Top scan flush testbench

`timescale 1ns/1ps

module scan_top_tb;

  logic        clk;
  logic        rst_n;
  logic        scan_en;
  logic        test_mode;
  logic [19:0] scan_in;
  logic [19:0] scan_out;

  scan_flush_driver #(.CHAINS(20)) u_driver (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Both clocks run from the one shift clock, and both resets from the one
  // reset, because shift mode has them at the same rate and no chain crosses.
  pce_top u_top (
    .clk(clk),
    .rst_n(rst_n),
    .aclk(clk),
    .aresetn(rst_n),
    .est_valid(1'b0),
    .est_ready(),
    .est_first(1'b0),
    .est_last(1'b0),
    .est_data(64'd0),
    .s_axi_awvalid(1'b0),
    .s_axi_awready(),
    .s_axi_awaddr(12'd0),
    .s_axi_wvalid(1'b0),
    .s_axi_wready(),
    .s_axi_wdata(32'd0),
    .s_axi_wstrb(4'd0),
    .s_axi_bvalid(),
    .s_axi_bready(1'b0),
    .s_axi_bresp(),
    .s_axi_arvalid(1'b0),
    .s_axi_arready(),
    .s_axi_araddr(12'd0),
    .s_axi_rvalid(),
    .s_axi_rready(1'b0),
    .s_axi_rdata(),
    .s_axi_rresp(),
    .irq(),
    .coef_valid(),
    .coef_ready(1'b0),
    .coef_first(),
    .coef_last(),
    .coef_data(),
    .coef_sym_strobe(1'b0),
    .sym_in(268'd0),
    .sym_out(),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

endmodule

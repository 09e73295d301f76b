// Tile scan flush testbench

`timescale 1ns/1ps

module scan_tile_tb;

  logic       clk;
  logic       rst_n;
  logic       scan_en;
  logic       test_mode;
  logic [3:0] scan_in;
  logic [3:0] scan_out;

  scan_flush_driver #(.CHAINS(4)) u_driver (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // hold the functional inputs low
  pce_tile u_tile (
    .clk(clk),
    .rst_n(rst_n),
    .cfg_mode(1'b0),
    .cfg_tile(2'd0),
    .sts_busy(),
    .fwd_in_valid(1'b0),
    .fwd_in_data(32'd0),
    .fwd_in_tag(10'd0),
    .ret_out_valid(),
    .ret_out_data(),
    .ret_out_tag(),
    .fwd_out_valid(),
    .fwd_out_data(),
    .fwd_out_tag(),
    .ret_in_valid(1'b0),
    .ret_in_data(32'd0),
    .ret_in_tag(10'd0),
    .res_valid(),
    .res_data(),
    .res_tag(),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

endmodule

// Harness of the planted variants of the project's proofs at one tile (make
// survivor-proofs): every input of pce_tile is free in every step but the
// tile number (PROOF_TILE) and the functional-mode pins; clk toggles at
// every step of the proof's own clock, and the reset is on in the first
// cycle. A planted claim fails here within a few tens of cycles, which shows
// that its checker is bound and reached; proof_top.sv's planted liveness
// claim shows that the top harness drives the tiles.
module proof_tile (
  input  logic        rst_n,
  input  logic        cfg_mode,
  input  logic        fwd_in_valid,
  input  logic [31:0] fwd_in_data,
  input  logic [9:0]  fwd_in_tag,
  input  logic        ret_in_valid,
  input  logic [31:0] ret_in_data,
  input  logic [9:0]  ret_in_tag
);
  (* gclk *) logic step;
  logic clk = 1'b0;
  always_ff @(posedge step) clk <= !clk;

  logic started = 1'b0;
  always_ff @(posedge clk) started <= 1'b1;
  always_comb if (!started) assume (!rst_n);

  pce_tile u_tile (
    .clk(clk), .rst_n(rst_n), .cfg_mode(cfg_mode), .cfg_tile(2'(`PROOF_TILE)), .sts_busy(),
    .fwd_in_valid(fwd_in_valid), .fwd_in_data(fwd_in_data), .fwd_in_tag(fwd_in_tag),
    .ret_out_valid(), .ret_out_data(), .ret_out_tag(),
    .fwd_out_valid(), .fwd_out_data(), .fwd_out_tag(),
    .ret_in_valid(ret_in_valid), .ret_in_data(ret_in_data), .ret_in_tag(ret_in_tag),
    .res_valid(), .res_data(), .res_tag(),
    .scan_en(1'b0), .test_mode(1'b0), .scan_in(4'd0), .scan_out()
  );
endmodule

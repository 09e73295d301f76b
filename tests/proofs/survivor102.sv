// Survivor 102 of the top's mutant check: in tile 1 the register file's
// compare 'bnd_write_address == 0' is stuck at 1, so every boundary write
// also writes entry 0. Property (make survivor-proofs): in tile 1, after a
// boundary write to another entry, which the survivor also puts into entry
// 0, no unit takes entry 0's read data until one port alone has written
// entry 0 again. Read data is taken only where a unit captures it: a
// rotation unit at its in_valid, the boundary unit at its in_valid (a
// superset: an absorb ignores it) and the drain at its issue. So the
// survivor's outputs equal the design's. With CHECK_PLANTED the later
// write does not end the claim, and the proof must fail.
module survivor102_check (
  input logic       clk,
  input logic [1:0] cfg_tile,
  input logic       rot0_write_valid,
  input logic [4:0] rot0_write_address,
  input logic       rot1_write_valid,
  input logic [4:0] rot1_write_address,
  input logic       bnd_write_valid,
  input logic [4:0] bnd_write_address,
  input logic       rot0_in_valid,
  input logic [4:0] rot0_read_address,
  input logic       rot1_in_valid,
  input logic [4:0] rot1_read_address,
  input logic       bnd_in_valid,
  input logic [4:0] bnd_read_address,
  input logic       drain_issue,
  input logic [4:0] result_read_address
);
  logic stray;
  logic single;
  logic differs = 1'b0;
  // the survivor's extra write of entry 0
  assign stray = bnd_write_valid && bnd_write_address != 5'd0;
  // a write of entry 0 by one port, which leaves it equal in both
  assign single = !stray && ((rot0_write_valid && rot0_write_address == 5'd0)
                          || (rot1_write_valid && rot1_write_address == 5'd0)
                          || (bnd_write_valid && bnd_write_address == 5'd0));
  always_ff @(posedge clk) begin
    if (stray) begin
      differs <= 1'b1;
    end
`ifndef CHECK_PLANTED
    else if (single) begin
      differs <= 1'b0;
    end
`endif
  end
  always_comb begin
    if (cfg_tile == 2'd1 && differs) begin
      assert (!(rot0_in_valid && rot0_read_address == 5'd0));
      assert (!(rot1_in_valid && rot1_read_address == 5'd0));
      assert (!(bnd_in_valid && bnd_read_address == 5'd0));
      assert (!(drain_issue && result_read_address == 5'd0));
    end
  end
endmodule

bind pce_tctl survivor102_check u_survivor102_check (
  .clk(clk), .cfg_tile(cfg_tile),
  .rot0_write_valid(rot0_write_valid), .rot0_write_address(rot0_write_address),
  .rot1_write_valid(rot1_write_valid), .rot1_write_address(rot1_write_address),
  .bnd_write_valid(bnd_write_valid), .bnd_write_address(bnd_write_address),
  .rot0_in_valid(rot0_in_valid), .rot0_read_address(rot0_read_address),
  .rot1_in_valid(rot1_in_valid), .rot1_read_address(rot1_read_address),
  .bnd_in_valid(bnd_in_valid), .bnd_read_address(bnd_read_address),
  .drain_issue(drain_issue_q), .result_read_address(result_read_address)
);

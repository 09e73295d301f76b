// Survivor 104 of the top's mutant check: in tile 0 the register file's
// compare 'rot1_write_address == 3' is stuck at 0, so rotation unit 1 cannot
// write entry 3. Property (make survivor-proofs): in tile 0, rotation unit 1
// never writes entry 3, so the survivor's file equals the design's in every
// reachable state. With CHECK_PLANTED the same claim is made for entry 2,
// which that unit does write, and the proof must fail.
module survivor104_check (
  input logic [1:0] cfg_tile,
  input logic       rot1_write_valid,
  input logic [4:0] rot1_write_address
);
`ifdef CHECK_PLANTED
  localparam logic [4:0] ENTRY = 5'd2;
`else
  localparam logic [4:0] ENTRY = 5'd3;
`endif
  always_comb begin
    if (cfg_tile == 2'd0 && rot1_write_valid)
      assert (rot1_write_address != ENTRY);
  end
endmodule

bind pce_tctl survivor104_check u_survivor104_check (
  .cfg_tile(cfg_tile),
  .rot1_write_valid(rot1_write_valid),
  .rot1_write_address(rot1_write_address)
);

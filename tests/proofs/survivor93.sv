// Survivor 93 of the top's mutant check: in tile 2, '!mode_q' is stuck at 1
// in the vector term of drain_allowed, so a drain waits for the row's
// back-substitution in modulo mode too. Property (make survivor-proofs): in
// tile 2 both forms of the term give the same drain_allowed in every cycle,
// and the term is used nowhere else. With CHECK_PLANTED the claim is that
// the term never holds a drain back, and the proof must fail.
module survivor93_check (
  input logic       cfg_tile_is_2,
  input logic       mode_q,
  input logic [2:0] index_low,
  input logic       drain_pending [2],
  input logic       back_pending [2],
  input logic [4:0] back_tone [2],
  input logic [4:0] drain_tone [2],
  input logic [2:0] vector_hold [2]
);
  always_comb begin
    for (int r = 0; r < 2; r++) begin
      logic sends_design;
      logic sends_survivor;
      logic allowed_design;
      logic allowed_survivor;
      sends_design = !mode_q && (r == 1 || index_low != '0);
`ifdef CHECK_PLANTED
      sends_survivor = 1'b0;
`else
      sends_survivor = r == 1 || index_low != '0;
`endif
      allowed_design = drain_pending[r]
                       && (!sends_design || ((!back_pending[r] || back_tone[r] == drain_tone[r])
                                             && vector_hold[r] == '0));
      allowed_survivor = drain_pending[r]
                         && (!sends_survivor || ((!back_pending[r] || back_tone[r] == drain_tone[r])
                                                 && vector_hold[r] == '0));
      if (cfg_tile_is_2)
        assert (allowed_design == allowed_survivor);
    end
  end
endmodule

bind pce_tctl survivor93_check u_survivor93_check (
  .cfg_tile_is_2(cfg_tile == 2'd2), .mode_q(mode_q), .index_low(index_low),
  .drain_pending(drain_pending), .back_pending(back_pending), .back_tone(back_tone),
  .drain_tone(drain_tone), .vector_hold(vector_hold)
);

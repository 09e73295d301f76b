// Survivor 95 of the top's mutant check: in tile 2, low_absorb is inverted
// where high_final_owed is set, so the absorb hold is armed by the low row's
// other visits instead of its absorb. Property (make survivor-proofs): a
// shadow of high_final_owed that follows the survivor's rule on the design's
// own signals gives the design's boundary choice in every cycle. The hold
// decides nothing else, so the survivor's tile runs the design's trace. With
// CHECK_PLANTED the shadow is armed by every low-row choice and never
// cleared, and the proof must fail.
module survivor95_check (
  input logic       clk,
  input logic       rst_n,
  input logic       cfg_tile_is_2,
  input logic       bnd_choose,
  input logic       bnd_choose_high,
  input logic       final_visit,
  input logic       low_absorb,
  input logic       shared_q,
  input logic       bnd_busy,
  input logic       bnd_issue_q,
  input logic [2:0] coef_credit,
  input logic [2:0] fwd_pivot_count,
  input logic       fwd_pivot_push,
  input logic [2:0] ret_pivot_count,
  input logic       ret_pivot_push
);
  logic owed_shadow;
  logic high_ready;
  logic low_ready_shadow;
  logic choose_shadow;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      owed_shadow <= 1'b0;
    end
`ifdef CHECK_PLANTED
    else if (bnd_choose && !bnd_choose_high) begin
      owed_shadow <= 1'b1;
    end
`else
    else if (bnd_choose) begin
      if (bnd_choose_high && final_visit) begin
        owed_shadow <= 1'b0;
      end
      else if (!bnd_choose_high && !low_absorb) begin
        owed_shadow <= 1'b1;
      end
    end
`endif
  end

  // the design's choice, with the shadow in place of high_final_owed
  assign high_ready = ret_pivot_count != '0 || ret_pivot_push;
  assign low_ready_shadow = (fwd_pivot_count != '0 || fwd_pivot_push) && !(shared_q && low_absorb && owed_shadow);
  assign choose_shadow = !bnd_busy && !bnd_issue_q && coef_credit != '0 && (high_ready || low_ready_shadow);

  always_comb begin
    if (cfg_tile_is_2)
      assert (choose_shadow == bnd_choose);
  end
endmodule

bind pce_tctl survivor95_check u_survivor95_check (
  .clk(clk), .rst_n(rst_n), .cfg_tile_is_2(cfg_tile == 2'd2), .bnd_choose(bnd_choose),
  .bnd_choose_high(bnd_choose_high), .final_visit(bnd_ctx_next.final_visit), .low_absorb(low_absorb),
  .shared_q(shared_q), .bnd_busy(bnd_busy), .bnd_issue_q(bnd_issue_q), .coef_credit(coef_credit),
  .fwd_pivot_count(fwd_pivot_count), .fwd_pivot_push(fwd_pivot_push), .ret_pivot_count(ret_pivot_count),
  .ret_pivot_push(ret_pivot_push)
);

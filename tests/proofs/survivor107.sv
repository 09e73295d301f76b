// Survivor 107 of the top's mutant check: in tile 0, 'job_state ==
// JOB_RELEASE' is stuck at 1 where the vector hold is armed. Property (make
// survivor-proofs): shadows of the holds that follow the survivor's rule on
// the design's own signals equal the design's holds in every cycle, so the
// survivor's tile runs the design's trace. With CHECK_BOTH the compare is
// stuck where the back-substitution hold is armed too, in case synthesis
// shares one compare between the two. With CHECK_PLANTED the vector hold's
// shadow is armed by the other jobs, and the proof must fail.
module survivor107_check #(
  parameter int BACK_LOAD = 0,
  parameter int VECTOR_LOAD = 0,
  parameter logic [2:0] RELEASE = '0
) (
  input logic       clk,
  input logic       rst_n,
  input logic       cfg_tile_is_0,
  input logic [2:0] job_state,
  input logic       job_high,
  input logic       job_final,
  input logic       job_back,
  input logic [2:0] back_hold [2],
  input logic [2:0] vector_hold [2]
);
  logic [2:0] back_shadow [2];
  logic [2:0] vector_shadow [2];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int r = 0; r < 2; r++) begin
        back_shadow[r] <= '0;
        vector_shadow[r] <= '0;
      end
    end
    else begin
      for (int r = 0; r < 2; r++) begin
`ifdef CHECK_BOTH
        if (job_high == 1'(r) && job_final && !job_back) begin
`else
        if (job_state == RELEASE && job_high == 1'(r) && job_final && !job_back) begin
`endif
          back_shadow[r] <= 3'(BACK_LOAD);
        end
        else if (back_shadow[r] != '0) begin
          back_shadow[r] <= back_shadow[r] - 3'd1;
        end
`ifdef CHECK_PLANTED
        if (job_high == 1'(r) && !job_back) begin
`else
        if (job_high == 1'(r) && job_back) begin
`endif
          vector_shadow[r] <= 3'(VECTOR_LOAD);
        end
        else if (vector_shadow[r] != '0) begin
          vector_shadow[r] <= vector_shadow[r] - 3'd1;
        end
      end
    end
  end

  always_comb begin
    if (cfg_tile_is_0) begin
      for (int r = 0; r < 2; r++) begin
        assert (back_shadow[r] == back_hold[r]);
        assert (vector_shadow[r] == vector_hold[r]);
      end
    end
  end
endmodule

bind pce_tctl survivor107_check #(
  .BACK_LOAD(USC_LATENCY + 1), .VECTOR_LOAD(MAC_LATENCY + 1), .RELEASE(JOB_RELEASE)
) u_survivor107_check (
  .clk(clk), .rst_n(rst_n), .cfg_tile_is_0(cfg_tile == 2'd0), .job_state(job_state), .job_high(job_high),
  .job_final(job_final), .job_back(job_back), .back_hold(back_hold), .vector_hold(vector_hold)
);

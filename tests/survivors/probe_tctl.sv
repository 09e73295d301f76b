// Bench probe of the tile control, bound into every pce_tctl by
// tests/survivors/bind_tctl.sv for the survivor analysis (make survivors).
// It changes nothing in the design. Every line it prints starts with "- ",
// which tests/run_bench.sh passes over when it judges a run.
//
// SCHED lines give the control schedule: each boundary choice, drain choice
// and rotation-unit issue, with the clk cycle since time zero.
// HOLD lines count, in the tiles whose rows share one Q set, the cycles in
// which the low row's absorb is held for the high row's final visit, and the
// cycles in which that hold, or the hold that survivor 95's term
// (low_absorb inverted where high_final_owed is set) would keep instead,
// decides the boundary choice.

module pce_probe_tctl (
  input logic        clk,
  input logic        rst_n,
  input logic [1:0]  tile_q,
  input logic        mode_q,
  input logic        shared_q,
  input logic        bnd_choose,
  input logic        bnd_choose_high,
  input logic [2:0]  bnd_j,
  input logic [4:0]  bnd_tone,
  input logic        bnd_final,
  input logic        low_absorb,
  input logic        low_pending,
  input logic        high_ready,
  input logic        high_final_owed,
  input logic        bnd_free,
  input logic        drain_choose,
  input logic        drain_choose_high,
  input logic [4:0]  drain_tone_low,
  input logic [4:0]  drain_tone_high,
  input logic        issue,
  input logic        issue_unit,
  input logic [1:0]  issue_op,
  input logic [15:0] issue_ctx
);

  longint cycle = 0;
  logic owed_survivor;
  int hold_cycles = 0;
  int hold_free_cycles = 0;
  int choice_changed = 0;

  // high_final_owed as survivor 95 would keep it
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      owed_survivor <= 1'b0;
    end
    else if (bnd_choose) begin
      if (bnd_choose_high && bnd_final) begin
        owed_survivor <= 1'b0;
      end
      else if (!bnd_choose_high && !low_absorb) begin
        owed_survivor <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    logic hold;
    logic hold_survivor;
    cycle <= cycle + 1;
    if (!rst_n) begin
      $display("- SCHED %0d %0d R", cycle, tile_q);
    end
    else begin
      if (bnd_choose) begin
        $display("- SCHED %0d %0d B %0d %0d %0d %0d", cycle, tile_q, mode_q, bnd_tone, bnd_j, bnd_choose_high);
      end
      if (drain_choose) begin
        $display("- SCHED %0d %0d D %0d %0d %0d", cycle, tile_q, mode_q,
                 drain_choose_high ? drain_tone_high : drain_tone_low, drain_choose_high);
      end
      if (issue) begin
        $display("- SCHED %0d %0d I %0d %0d %0d %h", cycle, tile_q, mode_q, issue_unit, issue_op, issue_ctx);
      end
      hold = shared_q && low_pending && low_absorb && high_final_owed;
      hold_survivor = shared_q && low_pending && low_absorb && owed_survivor;
      if (hold) begin
        hold_cycles++;
      end
      if (hold && bnd_free && !high_ready) begin
        hold_free_cycles++;
      end
      if (hold != hold_survivor && bnd_free && !high_ready) begin
        choice_changed++;
      end
    end
  end

  final begin
    if (shared_q) begin
      $display("- HOLD tile %0d: hold %0d cycles, with the boundary free %0d; choice changed by survivor 95's term %0d",
               tile_q, hold_cycles, hold_free_cycles, choice_changed);
    end
  end

endmodule

// Four-tile chain testbench

module tb_pce_chain;
  import pce_pkg::*;
  import pce_model_pkg::*;

  localparam int TILES = 4;
  localparam int IDS = 32;

  // tone kinds
  localparam int CASE_RANDOM = 0;
  localparam int CASE_IDENTITY = 1;
  localparam int CASE_SWAPPED = 2;
  localparam int CASE_ZERO = 3;
  localparam int CASE_LARGE = 4;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic mode = 1'b0;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;

  // links: east[k] leaves tile k on fwd_out, west[k] leaves tile k on ret_out
  logic        feed_valid = 1'b0;
  logic [31:0] feed_data = '0;
  logic [9:0]  feed_tag = '0;
  logic        east_valid [TILES];
  logic [31:0] east_data [TILES];
  logic [9:0]  east_tag [TILES];
  logic        west_valid [TILES];
  logic [31:0] west_data [TILES];
  logic [9:0]  west_tag [TILES];
  logic        res_valid [TILES];
  logic [31:0] res_data [TILES];
  logic [9:0]  res_tag [TILES];
  logic        busy [TILES];
  logic [3:0]  scan_out [TILES];

  // expected results and what arrived, by tone id
  logic [31:0] expected [IDS][TILES][26];
  logic [31:0] received [IDS][TILES][26];
  bit          seen [IDS][TILES][26];
  int          received_count [IDS][TILES];
  int          flags_count [IDS];
  bit          id_busy [IDS];
  longint      start_cycle [IDS];
  longint      done_cycle [IDS];

  // feeder schedule, by cycle
  logic [42:0] feed_plan [longint];

  longint cycle = 0;
  int errors = 0;
  int checked_tones = 0;
  int launched = 0;
  int wrong_id = -1;
  int seed = 1;
  int tones_per_phase = 36;
  int watchdog_cycles = 400000;
  int feed_gap = 0;
  longint latency_max = 0;
  longint latency_min = 0;
  longint interval_min = 0;
  longint interval_max = 0;
  longint last_done = -1;
  int last_done_slot = -1;
  int slot_of [IDS];

  // queue maxima per tile
  int max_fwd_pivot [TILES];
  int max_fwd_row [TILES];
  int max_fwd_vector [TILES];
  int max_ret_pivot [TILES];
  int max_ret_row [TILES];
  int max_ret_vector [TILES];
  int max_coef [TILES];

  always #3.333ns clk = ~clk;

  // build the chain
  for (genvar k = 0; k < TILES; k++) begin : g_tile
    logic        fwd_in_valid;
    logic [31:0] fwd_in_data;
    logic [9:0]  fwd_in_tag;
    logic        ret_in_valid;
    logic [31:0] ret_in_data;
    logic [9:0]  ret_in_tag;

    if (k == 0) begin : g_feed
      assign fwd_in_valid = feed_valid;
      assign fwd_in_data = feed_data;
      assign fwd_in_tag = feed_tag;
    end
    else begin : g_link
      assign fwd_in_valid = east_valid[k-1];
      assign fwd_in_data = east_data[k-1];
      assign fwd_in_tag = east_tag[k-1];
    end

    if (k == TILES - 1) begin : g_loop
      assign ret_in_valid = east_valid[k];
      assign ret_in_data = east_data[k];
      assign ret_in_tag = east_tag[k];
    end
    else begin : g_return
      assign ret_in_valid = west_valid[k+1];
      assign ret_in_data = west_data[k+1];
      assign ret_in_tag = west_tag[k+1];
    end

    pce_tile u_tile (
      .clk(clk),
      .rst_n(rst_n),
      .cfg_mode(mode),
      .cfg_tile(2'(k)),
      .sts_busy(busy[k]),
      .fwd_in_valid(fwd_in_valid),
      .fwd_in_data(fwd_in_data),
      .fwd_in_tag(fwd_in_tag),
      .ret_out_valid(west_valid[k]),
      .ret_out_data(west_data[k]),
      .ret_out_tag(west_tag[k]),
      .fwd_out_valid(east_valid[k]),
      .fwd_out_data(east_data[k]),
      .fwd_out_tag(east_tag[k]),
      .ret_in_valid(ret_in_valid),
      .ret_in_data(ret_in_data),
      .ret_in_tag(ret_in_tag),
      .res_valid(res_valid[k]),
      .res_data(res_data[k]),
      .res_tag(res_tag[k]),
      .scan_en(scan_en),
      .test_mode(test_mode),
      .scan_in(4'b0000),
      .scan_out(scan_out[k])
    );

    // record the queue maxima
    always @(posedge clk) begin
      if (rst_n) begin
        if (int'(u_tile.fwd_pivot_count) > max_fwd_pivot[k]) max_fwd_pivot[k] = int'(u_tile.fwd_pivot_count);
        if (int'(u_tile.fwd_row_count) > max_fwd_row[k]) max_fwd_row[k] = int'(u_tile.fwd_row_count);
        if (int'(u_tile.fwd_vector_count) > max_fwd_vector[k]) max_fwd_vector[k] = int'(u_tile.fwd_vector_count);
        if (int'(u_tile.ret_pivot_count) > max_ret_pivot[k]) max_ret_pivot[k] = int'(u_tile.ret_pivot_count);
        if (int'(u_tile.ret_row_count) > max_ret_row[k]) max_ret_row[k] = int'(u_tile.ret_row_count);
        if (int'(u_tile.ret_vector_count) > max_ret_vector[k]) max_ret_vector[k] = int'(u_tile.ret_vector_count);
        if (int'(u_tile.u_tctl.coef_count) > max_coef[k]) max_coef[k] = int'(u_tile.u_tctl.coef_count);
      end
    end
  end

  // count cycles and drive the feeder
  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (feed_plan.exists(cycle)) begin
      feed_valid <= 1'b1;
      feed_data <= feed_plan[cycle][31:0];
      feed_tag <= feed_plan[cycle][41:32];
      feed_plan.delete(cycle);
    end
    else begin
      feed_valid <= 1'b0;
    end
  end

  // collect and check the results
  always @(posedge clk) begin
    for (int k = 0; k < TILES; k++) begin
      if (rst_n && west_valid[k] && k == 0) begin
        errors++;
        $error("tile 0 drove ret_out");
      end
      if (rst_n && res_valid[k]) begin
        result_tag_t tag;
        int id;
        tag = result_tag_t'(res_tag[k]);
        id = {tag.bank, tag.tone};
        if (!id_busy[id]) begin
          errors++;
          $error("tile %0d: result for tone id %0d, which is not in the chain", k, id);
        end
        else if (tag.half > 5'd25 || seen[id][k][tag.half]) begin
          errors++;
          $error("tile %0d: tone id %0d half %0d repeated or out of range", k, id, tag.half);
        end
        else begin
          seen[id][k][tag.half] = 1'b1;
          received[id][k][tag.half] = res_data[k];
          if (tag.half == FLAGS_HALF) begin
            check_tile(id, k);
          end
          else begin
            received_count[id][k]++;
          end
        end
      end
    end
  end

  // compare one tile's results of a tone
  task automatic check_tile(int id, int k);
    if (received_count[id][k] != 25) begin
      errors++;
      $error("tile %0d: flags of tone id %0d after %0d results", k, id, received_count[id][k]);
    end
    for (int h = 0; h < 26; h++) begin
      if (!seen[id][k][h]) begin
        errors++;
        $error("tile %0d: tone id %0d half %0d missing", k, id, h);
      end
      else if (received[id][k][h] !== expected[id][k][h]) begin
        errors++;
        if (errors <= 20) begin
          $error("tile %0d: tone id %0d half %0d is %08h, expected %08h", k, id, h, received[id][k][h], expected[id][k][h]);
        end
      end
    end
    flags_count[id]++;
    if (flags_count[id] == TILES) begin
      longint latency;
      done_cycle[id] = cycle;
      latency = cycle - start_cycle[id];
      if (latency_max == 0 || latency > latency_max) latency_max = latency;
      if (latency_min == 0 || latency < latency_min) latency_min = latency;
      if (last_done >= 0 && slot_of[id] == last_done_slot + 1) begin
        if (interval_min == 0 || cycle - last_done < interval_min) interval_min = cycle - last_done;
        if (cycle - last_done > interval_max) interval_max = cycle - last_done;
      end
      last_done = cycle;
      last_done_slot = slot_of[id];
      checked_tones++;
      id_busy[id] = 1'b0;
    end
  endtask

  // random element of at most span LSB in each part
  function automatic cplx_t random_element(int span);
    cplx_t element;
    element.re = 16'($urandom_range(2 * span) - span);
    element.im = 16'($urandom_range(2 * span) - span);
    return element;
  endfunction

  // make one tone's estimate and order
  task automatic make_tone(int kind, output matrix_t h, output order_t order);
    for (int c = 0; c < 8; c++) begin
      order[c] = 3'(c);
    end
    for (int r = 0; r < 8; r++) begin
      for (int c = 0; c < 8; c++) begin
        case (kind)
          CASE_IDENTITY, CASE_SWAPPED: h[r][c] = (r == c) ? 32'h0000_1000 : 32'h0;
          CASE_ZERO: h[r][c] = '0;
          CASE_LARGE: h[r][c] = (c == 0) ? 32'h4000_4000 : ((r == c) ? 32'h0000_1000 : 32'h0);
          default: begin
            h[r][c] = random_element(700);
            if (r == c) begin
              cplx_t diagonal;
              diagonal.re = 16'(3000 + $urandom_range(2000));
              diagonal.im = 16'($urandom_range(2000) - 1000);
              h[r][c] = diagonal;
            end
          end
        endcase
      end
    end
    if (kind == CASE_SWAPPED) begin
      order[0] = 3'd1;
      order[1] = 3'd0;
    end
    if (kind == CASE_RANDOM && $urandom_range(1) == 1) begin
      for (int c = 7; c > 0; c--) begin
        int other;
        logic [2:0] held;
        other = $urandom_range(c);
        held = order[c];
        order[c] = order[other];
        order[other] = held;
      end
    end
  endtask

  // plan a tone's rows into tile 0 from its slot start
  task automatic launch(int kind, longint slot_start, int slot);
    matrix_t h;
    order_t order;
    tone_result_t result;
    int id;
    id = launched % IDS;
    if (id_busy[id]) begin
      errors++;
      $error("tone id %0d reused while in the chain", id);
    end
    make_tone(kind, h, order);
    result = tone(h, order, mode, 0);
    for (int k = 0; k < TILES; k++) begin
      for (int half = 0; half < 26; half++) begin
        expected[id][k][half] = result.halves[k][half];
        seen[id][k][half] = 1'b0;
      end
      received_count[id][k] = 0;
    end
    if (id == wrong_id) begin
      expected[id][2][18] = expected[id][2][18] ^ 32'h0000_0001;
    end
    flags_count[id] = 0;
    id_busy[id] = 1'b1;
    start_cycle[id] = slot_start;
    slot_of[id] = slot;
    // Plan the pivots first. Each other element of a row follows feed_gap
    // cycles after its pivot and takes the next cycle that is still free.
    for (int pass = 0; pass < 2; pass++) begin
      for (int j = 0; j < 8; j++) begin
        longint at;
        at = slot_start + longint'(ROW_CYCLES * j);
        for (int e = (pass == 0) ? 0 : 1; e < ((pass == 0) ? 1 : 9 + j); e++) begin
          link_tag_t tag;
          logic [31:0] data;
          longint cycle_at;
          tag.kind = (e == 0) ? KIND_PIVOT : KIND_ROW;
          tag.bank = 1'(id / 16);
          tag.tone = 4'(id % 16);
          tag.index = 3'(j);
          if (e < 8) begin
            data = h[j][order[e]];
          end
          else begin
            data = (e - 8 == j) ? 32'h0000_1000 : 32'h0;
          end
          cycle_at = (e == 0) ? at : at + longint'(feed_gap + e);
          if (e == 0 && feed_plan.exists(cycle_at)) begin
            errors++;
            $error("feeder: two pivots planned for cycle %0d", cycle_at);
          end
          while (feed_plan.exists(cycle_at)) begin
            cycle_at++;
          end
          feed_plan[cycle_at] = {1'b1, tag, data};
        end
      end
    end
    launched++;
  endtask

  // run one phase of tones on consecutive or gapped slots
  task automatic run_phase(string name, bit phase_mode, int count, bit gaps);
    longint slot_start;
    int slot;
    $display("phase %s: %0d tones, %s mode%s", name, count, phase_mode ? "modulo" : "linear", gaps ? ", with empty slots" : "");
    mode = phase_mode;
    repeat (4) @(posedge clk);
    slot_start = cycle + 8;
    slot = 0;
    for (int t = 0; t < count; t++) begin
      int kind;
      case (t)
        0: kind = CASE_IDENTITY;
        1: kind = CASE_SWAPPED;
        2: kind = CASE_ZERO;
        3: kind = CASE_LARGE;
        default: kind = CASE_RANDOM;
      endcase
      if (gaps) begin
        int empty;
        empty = $urandom_range(2);
        slot_start += longint'(empty * SLOT_CYCLES);
        slot += empty;
      end
      wait (cycle >= slot_start - 2);
      launch(kind, slot_start, slot);
      slot_start += longint'(SLOT_CYCLES);
      slot++;
    end
    wait (feed_plan.size() == 0);
    wait (checked_tones == launched);
    repeat (20) @(posedge clk);
    for (int k = 0; k < TILES; k++) begin
      if (busy[k]) begin
        errors++;
        $error("tile %0d still busy after phase %s", k, name);
      end
    end
    $display("phase %s: done at cycle %0d, %0d tones checked, %0d errors", name, cycle, checked_tones, errors);
  endtask

  // stop a hung run
  initial begin
    void'($value$plusargs("watchdog=%d", watchdog_cycles));
    repeat (watchdog_cycles) @(posedge clk);
    $error("watchdog: %0d tones launched, %0d checked", launched, checked_tones);
    $display("BENCH FAIL");
    $finish;
  end

  initial begin
    int phase_tones;
    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end
    void'($value$plusargs("tones=%d", tones_per_phase));
    void'($value$plusargs("gap=%d", feed_gap));
    if ($test$plusargs("wrong")) begin
      wrong_id = 5;
    end
    for (int k = 0; k < TILES; k++) begin
      max_fwd_pivot[k] = 0;
      max_fwd_row[k] = 0;
      max_fwd_vector[k] = 0;
      max_ret_pivot[k] = 0;
      max_ret_row[k] = 0;
      max_ret_vector[k] = 0;
      max_coef[k] = 0;
    end
    for (int id = 0; id < IDS; id++) begin
      id_busy[id] = 1'b0;
    end
    $display("chain: M %0d, SLOT_CYCLES %0d, ROW_CYCLES %0d, feeder gap %0d, seed %0d", M, SLOT_CYCLES, ROW_CYCLES, feed_gap, seed);

    repeat (5) @(posedge clk);
    rst_n <= 1'b1;
    repeat (5) @(posedge clk);

    phase_tones = tones_per_phase;
    run_phase("linear", 1'b0, phase_tones, 1'b0);
    run_phase("modulo", 1'b1, phase_tones, 1'b0);
    run_phase("linear gaps", 1'b0, phase_tones / 3, 1'b1);
    run_phase("modulo gaps", 1'b1, phase_tones / 3, 1'b1);

    $display("tone latency, first element in to last flags word out: %0d to %0d cycles", latency_min, latency_max);
    $display("tone interval on consecutive slots: %0d to %0d cycles", interval_min, interval_max);
    for (int k = 0; k < TILES; k++) begin
      $display("tile %0d queue maxima: fwd pivot %0d row %0d vector %0d, ret pivot %0d row %0d vector %0d, coefficients %0d",
               k, max_fwd_pivot[k], max_fwd_row[k], max_fwd_vector[k],
               max_ret_pivot[k], max_ret_row[k], max_ret_vector[k], max_coef[k]);
    end
    $display("%0d tones checked, %0d errors", checked_tones, errors);
    if (errors == 0) begin
      $display("BENCH PASS");
    end
    else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule

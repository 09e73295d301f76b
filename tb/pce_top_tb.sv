// Lehigh-PCE top-level testbench

`timescale 1ns / 1ps

module pce_top_tb;

  import pce_model_pkg::*;
  import pce_tb_pkg::*;

  // run settings
  localparam realtime INPUT_SKEW = 0.4;
  real period_ns = 6.666;
  real aclk_period_ns;
  real aclk_phase_ns;
  string test_name = "workload";
  int unsigned seed = 1;

  // clocks and resets
  logic clk = 1'b0;
  logic aclk = 1'b0;
  logic rst_n;
  logic aresetn;

  // Raise both resets for the first picosecond, so that their fall clears every
  // flop before the first clock edge even when the run starts from a random state.
  initial begin
    rst_n = 1'b1;
    aresetn = 1'b1;
    #0.001;
    rst_n = 1'b0;
    aresetn = 1'b0;
  end

  // estimate stream
  logic est_valid = 1'b0;
  logic est_ready;
  logic est_first = 1'b0;
  logic est_last = 1'b0;
  logic [63:0] est_data = '0;

  // AXI4-Lite
  logic s_axi_awvalid = 1'b0;
  logic s_axi_awready;
  logic [11:0] s_axi_awaddr = '0;
  logic s_axi_wvalid = 1'b0;
  logic s_axi_wready;
  logic [31:0] s_axi_wdata = '0;
  logic [3:0] s_axi_wstrb = '0;
  logic s_axi_bvalid;
  logic s_axi_bready = 1'b0;
  logic [1:0] s_axi_bresp;
  logic s_axi_arvalid = 1'b0;
  logic s_axi_arready;
  logic [11:0] s_axi_araddr = '0;
  logic s_axi_rvalid;
  logic s_axi_rready = 1'b0;
  logic [31:0] s_axi_rdata;
  logic [1:0] s_axi_rresp;
  logic irq;

  // coefficient stream
  logic coef_valid;
  logic coef_ready = 1'b1;
  logic coef_first;
  logic coef_last;
  logic [127:0] coef_data;
  logic coef_sym_strobe = 1'b0;

  // symbol bus and test
  logic [267:0] sym_in = '0;
  logic [267:0] sym_out;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [19:0] scan_in = '0;
  logic [19:0] scan_out;

  pce_top dut (
    .clk(clk),
    .rst_n(rst_n),
    .aclk(aclk),
    .aresetn(aresetn),
    .est_valid(est_valid),
    .est_ready(est_ready),
    .est_first(est_first),
    .est_last(est_last),
    .est_data(est_data),
    .s_axi_awvalid(s_axi_awvalid),
    .s_axi_awready(s_axi_awready),
    .s_axi_awaddr(s_axi_awaddr),
    .s_axi_wvalid(s_axi_wvalid),
    .s_axi_wready(s_axi_wready),
    .s_axi_wdata(s_axi_wdata),
    .s_axi_wstrb(s_axi_wstrb),
    .s_axi_bvalid(s_axi_bvalid),
    .s_axi_bready(s_axi_bready),
    .s_axi_bresp(s_axi_bresp),
    .s_axi_arvalid(s_axi_arvalid),
    .s_axi_arready(s_axi_arready),
    .s_axi_araddr(s_axi_araddr),
    .s_axi_rvalid(s_axi_rvalid),
    .s_axi_rready(s_axi_rready),
    .s_axi_rdata(s_axi_rdata),
    .s_axi_rresp(s_axi_rresp),
    .irq(irq),
    .coef_valid(coef_valid),
    .coef_ready(coef_ready),
    .coef_first(coef_first),
    .coef_last(coef_last),
    .coef_data(coef_data),
    .coef_sym_strobe(coef_sym_strobe),
    .sym_in(sym_in),
    .sym_out(sym_out),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // error accounting

  int errors[NUM_CLASSES] = '{default: 0};
  int printed[NUM_CLASSES] = '{default: 0};
  bit finishing = 1'b0;

  function automatic void fail(int cls, string message);

    errors[cls]++;
    if (printed[cls] < 20) begin
      printed[cls]++;
      $display("[%0.3f ns] BENCH ERROR %s: %s", $realtime, class_name(cls), message);
    end
  endfunction

  function automatic void note(string message);

    $display("[%0.3f ns] %s: %s", $realtime, test_name, message);
  endfunction

  task automatic finish_test();

    int total;
    finishing = 1'b1;
    report_row_checks();
    total = 0;
    $display("error counts by class:");
    for (int cls = 0; cls < NUM_CLASSES; cls++) begin
      $display("  %-10s %0d", class_name(cls), errors[cls]);
      total += errors[cls];
    end
    $display("%s: %0d clk cycles, %0.1f us simulated", test_name, clk_cycle, $realtime / 1000.0);
    if (latency_margin_min < (1 << 30)) $display("%s: smallest margin to the drain latency bound %0d cycles", test_name, latency_margin_min);
    if (total == 0) $display("BENCH PASS");
    else $display("BENCH FAIL (%0d errors)", total);
    $finish;
  endtask

  // row read pointers that the bound checkers saw
  function automatic void report_row_checks();

    string tile;
    int tiles[string];
    longint fewest;
    longint most;
    if (row_check_buffers.size() == 0) begin
      $display("%s: row read pointer not checked, no checker is bound in this build", test_name);
      return;
    end
    fewest = row_check_cycles[0];
    most = row_check_cycles[0];
    foreach (row_check_buffers[i]) begin
      tile = row_check_buffers[i];
      for (int c = tile.len() - 1; c > 0; c--)
        if (tile[c] == ".") begin
          tile = tile.substr(0, c - 1);
          break;
        end
      tiles[tile] = 1;
      if (row_check_cycles[i] < fewest) fewest = row_check_cycles[i];
      if (row_check_cycles[i] > most) most = row_check_cycles[i];
    end
    errors[QUEUE] += row_check_errors;
    $display("%s: row read pointer checked below %0d in %0d link buffers of %0d tiles, %0d to %0d cycles each, highest %0d, %0d errors",
             test_name, ROW_QUEUE_DEPTH, row_check_buffers.size(), tiles.num(), fewest, most, row_check_highest,
             row_check_errors);
  endfunction

  // stop a run that waits too long, so that one lost beat ends it
  bit stop_now = 1'b0;

  task automatic timeout(string what);
    fail(TIMEOUT, what);
    stop_now = 1'b1;
    forever @(posedge clk);
  endtask

  initial begin
    wait (stop_now);
    finish_test();
  end

  // clocks

  longint clk_cycle = 0;
  longint aclk_cycle = 0;
  realtime aclk_rise_time = 0.0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    rng_seed(seed);

    // run aclk at twice the core period with a phase that is not a multiple of either
    aclk_period_ns = 2.0 * period_ns;
    aclk_phase_ns = 1.1 + (rng32() % 1000) * period_ns / 1000.0;
    fork
      forever begin
        #(period_ns / 2.0) clk = ~clk;
      end
      begin
        #(aclk_phase_ns);
        forever begin
          #(aclk_period_ns / 2.0) aclk = ~aclk;
        end
      end
    join_none
  end

  always @(posedge clk) clk_cycle <= clk_cycle + 1;

  always @(posedge aclk) begin
    aclk_cycle <= aclk_cycle + 1;
    aclk_rise_time = $realtime;
  end

  task automatic clk_cycles(int count);

    repeat (count) @(posedge clk);
  endtask

  task automatic aclk_cycles(int count);

    repeat (count) @(posedge aclk);
  endtask

  // resets

  realtime core_reset_fall = -1.0;
  realtime core_reset_rise = -1.0;
  realtime axi_reset_fall = -1.0;
  realtime axi_reset_rise = -1.0;
  int core_reset_aclk_edges = 0;

  task automatic core_reset(real length_ns);

    rst_n = 1'b0;
    core_reset_fall = $realtime;
    #(length_ns);
    rst_n = 1'b1;
    core_reset_rise = $realtime;
  endtask

  task automatic axi_reset(real length_ns);

    aresetn = 1'b0;
    axi_reset_fall = $realtime;
    #(length_ns);
    aresetn = 1'b1;
    axi_reset_rise = $realtime;
  endtask

  task automatic both_resets(real length_ns);

    rst_n = 1'b0;
    aresetn = 1'b0;
    core_reset_fall = $realtime;
    axi_reset_fall = $realtime;
    #(length_ns);
    rst_n = 1'b1;
    aresetn = 1'b1;
    core_reset_rise = $realtime;
    axi_reset_rise = $realtime;
  endtask

  // Drive the clk inputs from one process INPUT_SKEW after each edge, because a
  // delayed assignment costs a process of its own in every cycle.
  logic est_valid_next = 1'b0;
  logic [63:0] est_data_next = '0;
  logic est_first_next = 1'b0;
  logic est_last_next = 1'b0;
  logic coef_ready_next = 1'b1;
  logic coef_sym_strobe_next = 1'b0;
  logic [267:0] sym_in_next = '0;

  always @(posedge clk) begin
    #(INPUT_SKEW);
    est_valid = est_valid_next;
    est_data = est_data_next;
    est_first = est_first_next;
    est_last = est_last_next;
    coef_ready = coef_ready_next;
    coef_sym_strobe = coef_sym_strobe_next;
    sym_in = sym_in_next;
  end

  // estimate stream driver

  est_beat_t est_queue[$];
  bit est_presenting = 1'b0;
  int est_gap_percent = 0;
  int est_pause_percent = 0;
  int est_pause_left = 0;
  int est_accepted = 0;
  bit est_flush = 1'b0;
  bit start_issued[int];

  always @(posedge clk) begin
    est_beat_t beat;

    // take an accepted beat off the queue
    if (est_valid && est_ready && est_queue.size() == 0) begin
      fail(HANDSHAKE, "estimate beat accepted with none presented");
    end else if (est_valid && est_ready) begin
      beat = est_queue.pop_front();
      est_accepted++;
      if (!start_issued.exists(beat.update))
        fail(HANDSHAKE, $sformatf("estimate beat of update %0d accepted before its START", beat.update));
      if (beat.last && beat.drains) batch_arrived(beat.update, beat.batch);
      est_presenting = 1'b0;
    end
    if (est_flush) begin
      est_flush = 1'b0;
      est_queue.delete();
      est_presenting = 1'b0;
    end

    // present the next beat and hold it until it is accepted
    if (!est_presenting && est_queue.size() > 0) begin
      if (est_pause_left > 0) begin
        est_pause_left--;
      end else if (est_pause_percent > 0 && rng_chance(est_pause_percent)) begin
        est_pause_left = rng_range(100, 700);
      end else if (!rng_chance(est_gap_percent)) begin
        est_presenting = 1'b1;
      end
    end
    if (est_presenting) begin
      est_valid_next = 1'b1;
      est_data_next = est_queue[0].data;
      est_first_next = est_queue[0].first;
      est_last_next = est_queue[0].last;
    end else begin
      est_valid_next = 1'b0;
      est_data_next = {rng32(), rng32()};
      est_first_next = rng_chance(50);
      est_last_next = rng_chance(50);
    end
  end

  task automatic commit_estimates();

    foreach (est_stage[i]) est_queue.push_back(est_stage[i]);
    est_stage.delete();
  endtask

  task automatic wait_estimates_sent(int limit_cycles, int update = 1 << 30);

    int waited;
    waited = 0;
    while (est_queue.size() > 0 && est_queue[0].update <= update) begin
      @(posedge clk);
      if (++waited > limit_cycles) timeout($sformatf("%0d estimate beats never accepted", est_queue.size()));
    end
  endtask

  // coefficient stream monitor

  coef_beat_t coef_expected[$];
  int coef_ready_percent = 100;
  int coef_accepted = 0;
  bit in_drain = 1'b0;
  int drain_beats = 0;
  longint drain_start_cycle[$];
  longint last_strobe_cycle = -1000;
  logic [127:0] received[longint];
  bit coef_previous_valid = 1'b0;
  bit coef_previous_ready = 1'b0;
  logic [129:0] coef_previous_beat;
  int drain_latency_limit = 12;

  function automatic longint beat_key(int update, int batch, int tone, int beat);
    return ((longint'(update) * 256 + batch) * 16 + tone) * 32 + beat;
  endfunction

  always @(posedge clk) begin
    coef_beat_t expected;

    if (!rst_n) begin
      if (clk_cycle > 2 && coef_valid !== 1'b0) fail(RESET, "coef_valid is not low during the core reset");
      if (clk_cycle > 2 && est_ready !== 1'b0) fail(RESET, "est_ready is not low during the core reset");
      coef_previous_valid = 1'b0;
      in_drain = 1'b0;
      drain_beats = 0;
    end else begin

      // a presented beat stays valid and stable until accepted
      if (coef_previous_valid && !coef_previous_ready) begin
        if (coef_valid !== 1'b1)
          fail(HANDSHAKE, "coef_valid fell before its beat was accepted");
        else if ({coef_first, coef_last, coef_data} !== coef_previous_beat)
          fail(HANDSHAKE, "coefficient beat changed while waiting for coef_ready");
      end
      if (in_drain && coef_valid !== 1'b1)
        fail(HANDSHAKE, $sformatf("coef_valid low inside a drain after %0d beats", drain_beats));
      if (coef_valid === 1'bx) fail(HANDSHAKE, "coef_valid is unknown");

      // note the start of a drain, which a strobe must have asked for
      if (coef_valid === 1'b1 && !in_drain) begin
        in_drain = 1'b1;
        drain_beats = 0;
        drain_start_cycle.push_back(clk_cycle);
        if (clk_cycle - last_strobe_cycle > drain_latency_limit)
          fail(ORDER, $sformatf("drain started %0d cycles after the last strobe", clk_cycle - last_strobe_cycle));
      end

      // check an accepted beat against the model
      if (coef_valid === 1'b1 && coef_ready) begin
        coef_accepted++;
        drain_beats++;
        if (coef_expected.size() == 0) begin
          fail(ORDER, "coefficient beat accepted with none expected");
        end else begin
          expected = coef_expected.pop_front();
          received[beat_key(expected.update, expected.batch, expected.tone, expected.beat)] = coef_data;
          if (coef_data !== expected.data)
            fail(DATA, $sformatf("update %0d batch %0d tone %0d beat %0d: expected %h, seen %h",
                                 expected.update, expected.batch, expected.tone, expected.beat,
                                 expected.data, coef_data));
          if (coef_first !== expected.first)
            fail(ORDER, $sformatf("update %0d batch %0d tone %0d beat %0d: coef_first %b, expected %b",
                                  expected.update, expected.batch, expected.tone, expected.beat,
                                  coef_first, expected.first));
          if (coef_last !== expected.last)
            fail(ORDER, $sformatf("update %0d batch %0d tone %0d beat %0d: coef_last %b, expected %b",
                                  expected.update, expected.batch, expected.tone, expected.beat,
                                  coef_last, expected.last));
        end
        if (drain_beats == DRAIN_BEATS) begin
          in_drain = 1'b0;
          batch_drained();
        end
      end
      coef_previous_valid = (coef_valid === 1'b1);
      coef_previous_ready = coef_ready;
      coef_previous_beat = {coef_first, coef_last, coef_data};
    end
    coef_ready_next = rng_chance(coef_ready_percent);
  end

  // drain latency bound of every batch

  typedef struct {
    int update;
    int batch;
    longint last_beat;
  } waiting_batch_t;

  waiting_batch_t waiting_batches[$];
  longint bank_drained_cycle[2] = '{-100000, -100000};
  longint previous_start_bound = -100000;
  longint axi_low_cycle = 0;
  longint drain_end_cycle = -100000;
  longint latency_deadline = -1;
  longint latency_margin_min = 1 << 30;
  bit latency_valid_previous = 1'b0;

  function automatic void batch_arrived(int update, int batch);
    waiting_batch_t entry;
    entry.update = update;
    entry.batch = batch;
    entry.last_beat = clk_cycle;
    waiting_batches.push_back(entry);
  endfunction

  function automatic longint start_bound();
    longint bound;
    waiting_batch_t head;
    head = waiting_batches[0];
    bound = head.last_beat + SLOT;
    if (bank_drained_cycle[head.batch % 2] + SLOT > bound) bound = bank_drained_cycle[head.batch % 2] + SLOT;
    if (axi_low_cycle + AXI_RELEASE_CYCLES + SLOT > bound) bound = axi_low_cycle + AXI_RELEASE_CYCLES + SLOT;
    if (previous_start_bound + BATCH_SLOTS_CYCLES > bound) bound = previous_start_bound + BATCH_SLOTS_CYCLES;
    return bound;
  endfunction

  always @(negedge rst_n) begin
    waiting_batches.delete();
    bank_drained_cycle = '{-100000, -100000};
    previous_start_bound = -100000;
    latency_deadline = -1;
  end

  always @(posedge clk) begin
    longint complete_bound;
    if (!aresetn) axi_low_cycle = clk_cycle;
    if (rst_n && waiting_batches.size() > 0) begin
      complete_bound = start_bound() + COMPLETE_AFTER_START;

      // a drain that starts: note how far ahead of the bound the batch was
      if (coef_valid === 1'b1 && !latency_valid_previous && complete_bound - clk_cycle < latency_margin_min)
        latency_margin_min = complete_bound - clk_cycle;

      // a strobe after the bound, with no drain running, must start the drain
      if (coef_sym_strobe && !in_drain && clk_cycle - drain_end_cycle > 1 && clk_cycle > complete_bound
          && latency_deadline < 0)
        latency_deadline = clk_cycle + drain_latency_limit;
      if (latency_deadline >= 0 && in_drain) begin
        latency_deadline = -1;
      end else if (latency_deadline >= 0 && clk_cycle > latency_deadline) begin
        fail(THROUGHPUT, $sformatf("update %0d batch %0d not drained at a strobe %0d cycles after its bound (last beat at cycle %0d)",
                                   waiting_batches[0].update, waiting_batches[0].batch, clk_cycle - complete_bound,
                                   waiting_batches[0].last_beat));
        latency_deadline = -1;
      end
    end
    latency_valid_previous = (coef_valid === 1'b1);
  end

  // the drained batch leaves the list and frees its bank
  function automatic void batch_drained();
    drain_end_cycle = clk_cycle;
    if (waiting_batches.size() > 0) begin
      previous_start_bound = start_bound();
      bank_drained_cycle[waiting_batches[0].batch % 2] = clk_cycle;
      void'(waiting_batches.pop_front());
    end
  endfunction

  // coefficient outputs outside a beat, and est_ready from a core reset until START
  logic [127:0] coef_data_previous;
  bit core_idle = 1'b1;
  bit core_reset_since_sample = 1'b0;
  int irq_after_core_reset = -1;

  always @(negedge rst_n) begin
    core_idle = 1'b1;
    core_reset_since_sample = 1'b1;
  end

  always @(posedge clk) begin
    if (clk_cycle > 2) begin
      if (coef_valid !== 1'b1 && (coef_first !== 1'b0 || coef_last !== 1'b0))
        fail(HANDSHAKE, $sformatf("coef_first %b, coef_last %b while coef_valid is low", coef_first, coef_last));
      if (coef_valid !== 1'b1 && !core_reset_since_sample && coef_data !== coef_data_previous)
        fail(HANDSHAKE, "coef_data changed while coef_valid is low");
      if (core_idle && est_ready !== 1'b0) fail(RESET, "est_ready high after a core reset with no START since");
    end
    coef_data_previous = coef_data;
    core_reset_since_sample = 1'b0;
  end

  task automatic commit_coefficients();

    foreach (coef_stage[i]) coef_expected.push_back(coef_stage[i]);
    coef_stage.delete();
  endtask

  task automatic wait_drained(int limit_cycles);

    int waited;
    waited = 0;
    while (coef_expected.size() > 0 || in_drain) begin
      @(posedge clk);
      if (++waited > limit_cycles)
        timeout($sformatf("%0d coefficient beats never drained", coef_expected.size()));
    end
  endtask

  // forget the results that a core reset destroys
  task automatic drop_expected_results();
    coef_expected.delete();
    coef_stage.delete();
  endtask

  // symbol strobe

  typedef enum int {STROBE_NONE, STROBE_EVERY, STROBE_RANDOM} strobe_mode_t;
  int strobe_mode = STROBE_NONE;
  int strobe_percent = 2;
  int strobe_requests = 0;
  int strobes_given = 0;

  always @(posedge clk) begin
    bit pulse;
    pulse = 1'b0;
    if (strobe_requests > 0) begin
      strobe_requests--;
      pulse = 1'b1;
    end else if (strobe_mode == STROBE_EVERY) begin
      pulse = 1'b1;
    end else if (strobe_mode == STROBE_RANDOM) begin
      pulse = rng_chance(strobe_percent);
    end
    coef_sym_strobe_next = pulse;
    if (coef_sym_strobe) begin
      last_strobe_cycle = clk_cycle;
      strobes_given++;
    end
  end

  // give one strobe and wait until it has been sampled
  task automatic strobe_once();
    strobe_requests++;
    while (strobe_requests > 0) @(posedge clk);
    @(posedge clk);
  endtask

  // symbol bus, two stages without reset

  logic [267:0] sym_history[2];
  int sym_checked = 0;

  always @(posedge clk) begin
    if (clk_cycle > 4 && sym_out !== sym_history[1])
      fail(DATA, $sformatf("sym_out %h, expected %h", sym_out, sym_history[1]));
    else sym_checked++;
    sym_history[1] = sym_history[0];
    sym_history[0] = sym_in;
    sym_in_next = {rng32(), rng32(), rng32(), rng32(), rng32(), rng32(), rng32(), rng32(), rng32()};
  end

  // AXI4-Lite master

  localparam int AXI_LIMIT = 3000;
  bit axi_lazy = 1'b1;
  realtime write_accept_time;
  realtime write_response_time;
  realtime read_accept_time;
  realtime read_response_time;

  task automatic serve_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobes,
                             output logic [1:0] response, output bit completed);
    bit address_done;
    bit data_done;
    bit address_taken;
    bit data_taken;
    int waited;
    completed = 1'b0;
    response = 2'bxx;
    write_accept_time = -1.0;
    write_response_time = -1.0;
    @(posedge aclk);
    #(INPUT_SKEW);
    if (!aresetn) return;
    s_axi_awvalid = 1'b1;
    s_axi_awaddr = address;
    s_axi_wvalid = 1'b1;
    s_axi_wdata = data;
    s_axi_wstrb = strobes;
    address_done = 1'b0;
    data_done = 1'b0;
    waited = 0;

    // hold both channels until each is accepted
    while (!(address_done && data_done)) begin
      @(posedge aclk or negedge aresetn);
      address_taken = (s_axi_awready === 1'b1);
      data_taken = (s_axi_wready === 1'b1);
      if (aresetn) #(INPUT_SKEW);
      if (!aresetn) begin
        s_axi_awvalid = 1'b0;
        s_axi_wvalid = 1'b0;
        return;
      end
      if (!address_done && address_taken) begin
        address_done = 1'b1;
        s_axi_awvalid = 1'b0;
      end
      if (!data_done && data_taken) begin
        data_done = 1'b1;
        s_axi_wvalid = 1'b0;
      end
      if (++waited > AXI_LIMIT) timeout($sformatf("write to 0x%03h never accepted", address));
    end
    write_accept_time = $realtime;

    // take the response, sometimes a little late
    if (axi_lazy && rng_chance(30)) begin
      aclk_cycles(rng_range(1, 3));
      #(INPUT_SKEW);
    end
    if (!aresetn) return;
    s_axi_bready = 1'b1;
    waited = 0;
    forever begin
      @(posedge aclk or negedge aresetn);
      if (aresetn && s_axi_bvalid === 1'b1) break;
      if (!aresetn) begin
        s_axi_bready = 1'b0;
        return;
      end
      if (++waited > AXI_LIMIT) timeout($sformatf("write to 0x%03h got no response", address));
    end
    response = s_axi_bresp;
    write_response_time = $realtime;
    #(INPUT_SKEW);
    s_axi_bready = 1'b0;
    completed = 1'b1;
  endtask

  task automatic serve_read(input logic [11:0] address, output logic [31:0] data, output logic [1:0] response,
                            output bit completed);
    bit address_taken;
    int waited;
    completed = 1'b0;
    response = 2'bxx;
    data = 'x;
    read_accept_time = -1.0;
    read_response_time = -1.0;
    @(posedge aclk);
    #(INPUT_SKEW);
    if (!aresetn) return;
    s_axi_arvalid = 1'b1;
    s_axi_araddr = address;
    waited = 0;
    forever begin
      @(posedge aclk or negedge aresetn);
      address_taken = (s_axi_arready === 1'b1);
      if (aresetn) #(INPUT_SKEW);
      if (!aresetn) begin
        s_axi_arvalid = 1'b0;
        return;
      end
      if (address_taken) break;
      if (++waited > AXI_LIMIT) timeout($sformatf("read of 0x%03h never accepted", address));
    end
    s_axi_arvalid = 1'b0;
    read_accept_time = $realtime;
    if (axi_lazy && rng_chance(30)) begin
      aclk_cycles(rng_range(1, 3));
      #(INPUT_SKEW);
    end
    if (!aresetn) return;
    s_axi_rready = 1'b1;
    waited = 0;
    forever begin
      @(posedge aclk or negedge aresetn);
      if (aresetn && s_axi_rvalid === 1'b1) break;
      if (!aresetn) begin
        s_axi_rready = 1'b0;
        return;
      end
      if (++waited > AXI_LIMIT) timeout($sformatf("read of 0x%03h got no data", address));
    end
    data = s_axi_rdata;
    response = s_axi_rresp;
    read_response_time = $realtime;
    #(INPUT_SKEW);
    s_axi_rready = 1'b0;
    completed = 1'b1;
  endtask

  // one process a channel runs every transfer, so that its code exists once
  typedef struct {
    logic [11:0] address;
    logic [31:0] data;
    logic [3:0] strobes;
  } axi_request_t;

  axi_request_t write_requests[$];
  axi_request_t read_requests[$];
  int writes_served = 0;
  int reads_served = 0;

  // Callers wait on these events rather than on their own condition, because
  // every inlined wait adds a trigger that each evaluation step computes.
  event write_done;
  event read_done;
  logic [1:0] write_result;
  bit write_result_completed;
  logic [1:0] read_result;
  logic [31:0] read_result_data;
  bit read_result_completed;

  initial begin
    axi_request_t request;
    forever begin
      wait (write_requests.size() > 0);
      request = write_requests[0];
      serve_write(request.address, request.data, request.strobes, write_result, write_result_completed);
      void'(write_requests.pop_front());
      writes_served++;
      ->write_done;
    end
  end

  initial begin
    axi_request_t request;
    forever begin
      wait (read_requests.size() > 0);
      request = read_requests[0];
      serve_read(request.address, read_result_data, read_result, read_result_completed);
      void'(read_requests.pop_front());
      reads_served++;
      ->read_done;
    end
  end

  task automatic axi_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobes,
                           output logic [1:0] response, output bit completed);
    axi_request_t request;
    int ticket;
    request.address = address;
    request.data = data;
    request.strobes = strobes;
    if (address == ADDR_CTRL && data[0] && strobes[0]) begin
      core_idle = 1'b0;
      irq_after_core_reset = -1;
    end
    ticket = writes_served + write_requests.size() + 1;
    write_requests.push_back(request);
    while (writes_served < ticket) @(write_done);
    response = write_result;
    completed = write_result_completed;
  endtask

  task automatic axi_read(input logic [11:0] address, output logic [31:0] data, output logic [1:0] response,
                          output bit completed);
    axi_request_t request;
    int ticket;
    request.address = address;
    request.data = 'x;
    request.strobes = 'x;
    ticket = reads_served + read_requests.size() + 1;
    read_requests.push_back(request);
    while (reads_served < ticket) @(read_done);
    data = read_result_data;
    response = read_result;
    completed = read_result_completed;
  endtask

  // register access that must end with OKAY
  task automatic reg_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobes = 4'hF);
    logic [1:0] response;
    bit completed;
    axi_write(address, data, strobes, response, completed);
    if (!completed) fail(HANDSHAKE, $sformatf("write to 0x%03h did not complete", address));
    else if (response !== RESP_OKAY)
      fail(REGISTER, $sformatf("write to 0x%03h ended with response %b", address, response));
    register_written(address, data, strobes);
  endtask

  task automatic reg_read(input logic [11:0] address, output logic [31:0] data);

    logic [1:0] response;
    bit completed;
    axi_read(address, data, response, completed);
    if (!completed) fail(HANDSHAKE, $sformatf("read of 0x%03h did not complete", address));
    else if (response !== RESP_OKAY)
      fail(REGISTER, $sformatf("read of 0x%03h ended with response %b", address, response));
  endtask

  task automatic reg_expect(input logic [11:0] address, input logic [31:0] expected, input string what,
                            input int cls = REGISTER);

    logic [31:0] data;
    reg_read(address, data);
    if (data !== expected)
      fail(cls, $sformatf("%s: register 0x%03h reads %h, expected %h", what, address, data, expected));
  endtask

  // AXI4-Lite slave rules
  bit b_previous_valid = 1'b0;
  bit b_previous_ready = 1'b0;
  logic [1:0] b_previous_response;
  bit r_previous_valid = 1'b0;
  bit r_previous_ready = 1'b0;
  logic [33:0] r_previous_beat;
  int writes_outstanding = 0;
  int reads_outstanding = 0;

  always @(posedge aclk) begin

    // allow two edges for the core reset's copy and one for a registered ready
    if (!rst_n) core_reset_aclk_edges++;
    else core_reset_aclk_edges = 0;

    if (!aresetn) begin
      if (aclk_cycle > 2 && (s_axi_awready !== 1'b0 || s_axi_wready !== 1'b0 || s_axi_arready !== 1'b0))
        fail(RESET, "AXI ready high during aresetn");
      if (aclk_cycle > 2 && (s_axi_bvalid !== 1'b0 || s_axi_rvalid !== 1'b0))
        fail(RESET, "AXI response valid during aresetn");
      if (aclk_cycle > 2 && irq !== 1'b0) fail(RESET, "irq high during aresetn");
      b_previous_valid = 1'b0;
      r_previous_valid = 1'b0;
      writes_outstanding = 0;
      reads_outstanding = 0;
    end else begin
      if (core_reset_aclk_edges >= 4 &&
          (s_axi_awready !== 1'b0 || s_axi_wready !== 1'b0 || s_axi_arready !== 1'b0))
        fail(RESET, "AXI ready high while the core is in reset");
      if (b_previous_valid && !b_previous_ready &&
          (s_axi_bvalid !== 1'b1 || s_axi_bresp !== b_previous_response))
        fail(HANDSHAKE, "write response changed before it was accepted");
      if (r_previous_valid && !r_previous_ready &&
          (s_axi_rvalid !== 1'b1 || {s_axi_rresp, s_axi_rdata} !== r_previous_beat))
        fail(HANDSHAKE, "read data changed before it was accepted");
      if (s_axi_awvalid && s_axi_awready === 1'b1) writes_outstanding++;
      if (s_axi_arvalid && s_axi_arready === 1'b1) reads_outstanding++;
      if (s_axi_bvalid === 1'b1 && !b_previous_valid && writes_outstanding == 0)
        fail(HANDSHAKE, "write response with no write accepted");
      if (s_axi_rvalid === 1'b1 && !r_previous_valid && reads_outstanding == 0)
        fail(HANDSHAKE, "read data with no read accepted");
      if (s_axi_rvalid === 1'b1 && s_axi_rresp === RESP_SLVERR && s_axi_rdata !== 32'h0)
        fail(REGISTER, $sformatf("SLVERR read data %h, expected 0", s_axi_rdata));
      if (s_axi_bvalid === 1'b1 && s_axi_bready) writes_outstanding--;
      if (s_axi_rvalid === 1'b1 && s_axi_rready) reads_outstanding--;
      b_previous_valid = (s_axi_bvalid === 1'b1);
      b_previous_ready = s_axi_bready;
      b_previous_response = s_axi_bresp;
      r_previous_valid = (s_axi_rvalid === 1'b1);
      r_previous_ready = s_axi_rready;
      r_previous_beat = {s_axi_rresp, s_axi_rdata};
    end
  end

  // response fields hold between responses, and aresetn returns the responses to OKAY
  logic [31:0] rdata_previous;
  logic [1:0] rresp_previous;
  logic [1:0] bresp_previous;
  bit axi_reset_since_sample = 1'b0;

  always @(negedge aresetn) axi_reset_since_sample = 1'b1;
  always @(negedge rst_n) irq_after_core_reset = 0;

  always @(posedge aclk) begin
    if (aclk_cycle > 2) begin
      if (!aresetn && (s_axi_bresp !== RESP_OKAY || s_axi_rresp !== RESP_OKAY))
        fail(RESET, $sformatf("bresp %b, rresp %b during aresetn", s_axi_bresp, s_axi_rresp));
      if (s_axi_rvalid !== 1'b1 && !axi_reset_since_sample && s_axi_rdata !== rdata_previous)
        fail(HANDSHAKE, $sformatf("s_axi_rdata changed from %h to %h while s_axi_rvalid is low", rdata_previous, s_axi_rdata));
      if (s_axi_rvalid !== 1'b1 && s_axi_rresp !== (axi_reset_since_sample ? RESP_OKAY : rresp_previous))
        fail(HANDSHAKE, "s_axi_rresp changed while s_axi_rvalid is low");
      if (s_axi_bvalid !== 1'b1 && s_axi_bresp !== (axi_reset_since_sample ? RESP_OKAY : bresp_previous))
        fail(HANDSHAKE, "s_axi_bresp changed while s_axi_bvalid is low");
    end
    if (irq_after_core_reset >= 0) irq_after_core_reset++;
    if (irq_after_core_reset > 4 && irq !== 1'b0)
      fail(IRQ, $sformatf("irq high %0d aclk cycles after a core reset with no START since", irq_after_core_reset));
    rdata_previous = s_axi_rdata;
    rresp_previous = s_axi_rresp;
    bresp_previous = s_axi_bresp;
    axi_reset_since_sample = 1'b0;
  end

  // irq comes from an aclk flop

  realtime irq_rise_time = -1.0;
  realtime irq_fall_time = -1.0;

  always @(irq) begin
    if ($realtime > 0.0 && !finishing) begin
      if (irq === 1'b1) irq_rise_time = $realtime;
      if (irq === 1'b0) irq_fall_time = $realtime;
      if ($realtime - aclk_rise_time > 0.001 && aresetn)
        fail(IRQ, $sformatf("irq changed to %b %0.3f ns after an aclk edge", irq, $realtime - aclk_rise_time));
    end
  end

  // register shadow

  logic [31:0] shadow_ctrl = '0;
  logic [31:0] shadow_irq_enable = '0;
  logic [31:0] shadow_count = COUNT_RESET;
  logic [31:0] shadow_order = ORDER_RESET;

  function automatic void register_written(logic [11:0] address, logic [31:0] data, logic [3:0] strobes);

    case (address)
      ADDR_CTRL: shadow_ctrl = apply_strobes(shadow_ctrl, data, strobes, CTRL_MASK);
      ADDR_IRQ_ENABLE: shadow_irq_enable = apply_strobes(shadow_irq_enable, data, strobes, IRQ_ENABLE_MASK);
      ADDR_COUNT: shadow_count = apply_strobes(shadow_count, data, strobes, COUNT_MASK);
      ADDR_ORDER: shadow_order = apply_strobes(shadow_order, data, strobes, ORDER_MASK);
      default: begin
      end
    endcase
  endfunction

  function automatic void shadow_reset();
    shadow_ctrl = '0;
    shadow_irq_enable = '0;
    shadow_count = COUNT_RESET;
    shadow_order = ORDER_RESET;
  endfunction

  // every register against its reset value or the shadow
  task automatic check_registers(string what, bit after_reset);
    reg_expect(ADDR_ID, ID_VALUE, what);
    reg_expect(ADDR_CTRL, shadow_ctrl, what);
    reg_expect(ADDR_IRQ_ENABLE, shadow_irq_enable, what);
    reg_expect(ADDR_COUNT, shadow_count, what);
    reg_expect(ADDR_ORDER, shadow_order, what);
    if (after_reset) begin
      reg_expect(ADDR_STATUS, 32'h0, what);
      reg_expect(ADDR_BATCHES_DONE, 32'h0, what);
      reg_expect(ADDR_DISCARDS, 32'h0, what);
      reg_expect(ADDR_STROBE_MISSES, 32'h0, what);
    end
  endtask

  // updates

  // settings of an update, written before START
  task automatic program_update(int update);
    update_config_t config_value;
    config_value = update_config[update];
    reg_write(ADDR_ORDER, {8'h00, config_value.order});
    reg_write(ADDR_COUNT, config_value.batches - 1);
    reg_write(ADDR_CTRL, {21'h0, 3'(config_value.scale), 6'h0, config_value.mode, 1'b0});
  endtask

  task automatic start_update(int update);

    update_config_t config_value;
    config_value = update_config[update];
    commit_coefficients();
    start_issued[update] = 1'b1;
    reg_write(ADDR_CTRL, {21'h0, 3'(config_value.scale), 6'h0, config_value.mode, 1'b1});

    // Offer the estimates once START has landed, because after a framing
    // error the feeder still discards every beat until the start.
    commit_estimates();
    note($sformatf("update %0d started: mode %0d, scale %0d, order %h, %0d batches", update,
                   config_value.mode, config_value.scale, config_value.order, config_value.batches));
  endtask

  // poll STATUS until BUSY falls, then check the update's status and counters
  logic [31:0] last_status;

  task automatic wait_not_busy(int limit_cycles);

    logic [31:0] status;
    longint started;
    started = clk_cycle;
    forever begin
      reg_read(ADDR_STATUS, status);
      last_status = status;
      if (!status[STATUS_BUSY]) break;
      if (status[STATUS_DONE]) fail(REGISTER, "STATUS.DONE set while BUSY is high");
      if (clk_cycle - started > limit_cycles)
        timeout($sformatf("STATUS.BUSY never fell, %0d estimate beats accepted and %0d waiting, %0d coefficient beats taken",
                          est_accepted, est_queue.size(), coef_accepted));
      aclk_cycles(8);
    end
  endtask

  task automatic finish_update(int update, bit frame_error, int batches_done, int discards, bit wait_drain = 1);

    logic [31:0] expected;
    wait_not_busy(3 * (update_config[update].batches + 1) * BATCH_TONES * pce_pkg::SLOT_CYCLES);
    wait_estimates_sent(20000, update);
    expected = {27'h0, update_flags[update][FLAG_SINGULAR], update_flags[update][FLAG_SAT], frame_error, 1'b1, 1'b0};
    if (last_status[STATUS_DONE] !== 1'b1) fail(REGISTER, $sformatf("update %0d: DONE not set when BUSY fell", update));
    if (last_status[STATUS_FRAME_ERR] !== frame_error)
      fail(FRAMING, $sformatf("update %0d: STATUS.FRAME_ERR %b, expected %b", update, last_status[STATUS_FRAME_ERR], frame_error));
    if (last_status[4:3] !== expected[4:3])
      fail(FLAGS, $sformatf("update %0d: STATUS SAT,SINGULAR %b, expected %b from the tones", update, last_status[4:3], expected[4:3]));
    reg_expect(ADDR_BATCHES_DONE, batches_done, $sformatf("update %0d BATCHES_DONE", update));
    reg_expect(ADDR_DISCARDS, discards, $sformatf("update %0d DISCARDS", update), FRAMING);
    if (wait_drain) wait_drained(40000);

    // clear the sticky bits for the next update
    reg_write(ADDR_STATUS, 32'h0000_001E);
    reg_expect(ADDR_STATUS, 32'h0, $sformatf("update %0d STATUS after clearing", update));
    note($sformatf("update %0d finished, STATUS was %h", update, last_status));
  endtask

  // one clean update of the given settings, with every tone checked
  task automatic run_clean_update(update_config_t config_value, int junk_before = 0);
    int update;
    update = new_update(config_value);
    if (junk_before > 0) stage_junk(update, junk_before, 1'b0);
    for (int b = 0; b < config_value.batches; b++) begin
      kinds_random();
      stage_batch(update, b, 1'b1);
    end
    program_update(update);
    start_update(update);
    finish_update(update, 1'b0, config_value.batches, junk_before);
  endtask

  // bench start

  task automatic bench_start(real reset_ns);

    note($sformatf("seed %0d, clk %0.3f ns, aclk %0.3f ns from %0.3f ns", seed, period_ns, aclk_period_ns,
                   aclk_phase_ns));
    #(reset_ns);
    rst_n = 1'b1;
    aresetn = 1'b1;
    core_reset_rise = $realtime;
    axi_reset_rise = $realtime;
    aclk_cycles(4);
  endtask

  // workload and modulo: sustained traffic at full rate

  task automatic test_sustained(bit mode, int scale, int batches);

    update_config_t config_value;
    longint first_start;
    longint last_start;
    int tone_cycles;
    bench_start(200.0);
    strobe_mode = STROBE_EVERY;
    coef_ready_percent = 100;
    est_gap_percent = 0;
    config_value = make_config(mode, scale, random_order(), batches);
    drain_start_cycle.delete();
    run_clean_update(config_value);
    if (drain_start_cycle.size() != batches) begin
      fail(ORDER, $sformatf("%0d drains seen, expected %0d", drain_start_cycle.size(), batches));
    end else begin
      foreach (drain_start_cycle[i]) note($sformatf("batch %0d drain started at cycle %0d", i, drain_start_cycle[i]));
      first_start = drain_start_cycle[0];
      last_start = drain_start_cycle[batches - 1];
      tone_cycles = int'((last_start - first_start) / (BATCH_TONES * (batches - 1)));
      $display("FIGURE tone_cycles %0d", tone_cycles);
      if (tone_cycles > 400) fail(THROUGHPUT, $sformatf("%0d cycles a tone, limit 400", tone_cycles));
    end
  endtask

  // updates: back-to-back updates, settings written while one runs

  task automatic test_updates();

    int first;
    int second;
    int third;
    int mirror;
    int accepted;
    logic [23:0] repeated;
    logic [31:0] status;
    bench_start(200.0);
    strobe_mode = STROBE_RANDOM;
    strobe_percent = 5;
    coef_ready_percent = 90;

    // an order with a repeated column is used as given
    repeated = random_order();
    repeated[11:9] = repeated[2:0];
    first = new_update(make_config(1'b0, 0, random_order(), 1));
    second = new_update(make_config(1'b1, 3, repeated, 1));
    third = new_update(make_config(1'b0, 5, random_order(), 1));

    kinds_random();
    stage_batch(first, 0, 1'b1);
    program_update(first);
    start_update(first);

    // write the next settings while the first update runs
    aclk_cycles(200);
    reg_expect(ADDR_STATUS, 32'h1, "STATUS during the first update");
    program_update(second);
    reg_write(ADDR_COUNT, 32'd9);
    reg_expect(ADDR_COUNT, 32'd9, "COUNT written during an update");
    reg_write(ADDR_COUNT, 32'd0);
    reg_write(ADDR_CTRL, {21'h0, 3'd3, 6'h0, 1'b1, 1'b1});
    note("START written while BUSY, to be ignored");
    reg_expect(ADDR_CTRL, {21'h0, 3'd3, 6'h0, 1'b1, 1'b0}, "CTRL after START while BUSY");
    reg_expect(ADDR_COUNT, 32'd0, "COUNT written during an update");
    reg_expect(ADDR_ORDER, {8'h0, repeated}, "ORDER written during an update");

    // the second update's beats wait on est_ready until its START
    kinds_random();
    stage_batch(second, 0, 1'b1);
    commit_estimates();
    finish_update(first, 1'b0, 1, 0, 1'b0);
    reg_read(ADDR_STATUS, status);
    if (status[STATUS_BUSY]) fail(REGISTER, "a START written while BUSY started an update");
    start_update(second);

    // change everything again during the second update
    aclk_cycles(300);
    program_update(third);
    reg_write(ADDR_COUNT, 32'd0);
    reg_write(ADDR_ORDER, {8'h0, update_config[third].order});
    kinds_random();
    stage_batch(third, 0, 1'b1);
    finish_update(second, 1'b0, 1, 0, 1'b0);
    start_update(third);
    aclk_cycles(100);
    reg_write(ADDR_CTRL, 32'h0000_0000);
    reg_write(ADDR_COUNT, 32'd3);
    reg_write(ADDR_ORDER, {8'h0, random_order()});
    finish_update(third, 1'b0, 1, 0);
    check_registers("after the updates", 1'b0);

    // four batches, strobed by hand in the mirror refill order
    note("four batches: batch 3 refills bank 1 while batch 2 waits, so batch 2 must drain first");
    strobe_mode = STROBE_NONE;
    coef_ready_percent = 100;
    mirror = new_update(make_config(1'b0, rng_range(0, 7), random_order(), 4));
    accepted = est_accepted;
    start_staged_update(mirror);

    // Wait for the first estimate beat, because BATCHES_DONE holds the third
    // update's count until START reaches the core.
    wait (est_accepted > accepted);
    wait_batches_done(1, 3 * BATCH_SLOTS_CYCLES);
    strobe_expect_drain(mirror, 0, "batch 0 complete in bank 0");

    // batch 2 completes in bank 0 after batch 1 in bank 1
    wait_batches_done(3, 3 * BATCH_SLOTS_CYCLES);
    strobe_expect_drain(mirror, 1, "batches 1 and 2 complete in banks 1 and 0");

    // batch 3 refills bank 1 while batch 2 waits in bank 0
    wait_batches_done(4, 3 * BATCH_SLOTS_CYCLES);
    strobe_expect_drain(mirror, 2, "batch 3 complete in bank 1 while batch 2 waits in bank 0");
    strobe_expect_drain(mirror, 3, "batch 3 left alone");
    finish_update(mirror, 1'b0, 4, 0);
  endtask

  // axi: registers and the slave

  task automatic test_axi();

    logic [31:0] data;
    logic [31:0] value;
    logic [1:0] response;
    bit completed;
    logic [11:0] unmapped[6];
    logic [11:0] writable[4];
    logic [31:0] write_data;
    logic [1:0] write_response;
    bit write_completed;
    int update;
    bench_start(200.0);
    strobe_mode = STROBE_NONE;

    // reset values
    check_registers("reset value", 1'b1);

    // every writable bit, then patterns
    writable = '{ADDR_CTRL, ADDR_IRQ_ENABLE, ADDR_COUNT, ADDR_ORDER};
    foreach (writable[i]) begin
      value = (writable[i] == ADDR_CTRL) ? 32'hFFFF_FFFE : 32'hFFFF_FFFF;
      reg_write(writable[i], value);
      check_registers("after writing ones", 1'b0);
      reg_write(writable[i], 32'h0);
      reg_write(writable[i], 32'hA5A5_A5A4);
      reg_write(writable[i], 32'h5A5A_5A5A);
    end
    check_registers("after patterns", 1'b0);

    // read-only registers ignore writes
    reg_write(ADDR_ID, 32'hFFFF_FFFF);
    reg_write(ADDR_BATCHES_DONE, 32'hFFFF_FFFF);
    reg_write(ADDR_DISCARDS, 32'hFFFF_FFFF);
    reg_write(ADDR_STROBE_MISSES, 32'hFFFF_FFFF);
    reg_write(ADDR_STATUS, 32'hFFFF_FFFF);
    check_registers("after writes to read-only registers", 1'b0);
    reg_expect(ADDR_STATUS, 32'h0, "STATUS after writes");
    reg_expect(ADDR_BATCHES_DONE, 32'h0, "BATCHES_DONE after writes");
    reg_expect(ADDR_DISCARDS, 32'h0, "DISCARDS after writes");
    reg_expect(ADDR_STROBE_MISSES, 32'h0, "STROBE_MISSES after writes");

    // byte strobes, one byte and pairs at a time
    for (int strobes = 1; strobes < 16; strobes++) begin
      foreach (writable[i]) begin
        value = {rng32()} & ((writable[i] == ADDR_CTRL) ? 32'hFFFF_FFFE : 32'hFFFF_FFFF);
        reg_write(writable[i], value, 4'(strobes));
      end
      check_registers($sformatf("after strobes %b", 4'(strobes)), 1'b0);
    end

    // unmapped addresses answer SLVERR with data 0 and change nothing
    unmapped = '{12'h024, 12'h028, 12'h03C, 12'h104, 12'h814, 12'hFFC};
    foreach (unmapped[i]) begin
      axi_read(unmapped[i], data, response, completed);
      if (!completed || response !== RESP_SLVERR || data !== 32'h0)
        fail(REGISTER, $sformatf("read of unmapped 0x%03h: response %b data %h", unmapped[i], response, data));
      axi_write(unmapped[i], 32'hFFFF_FFFF, 4'hF, response, completed);
      if (!completed || response !== RESP_SLVERR)
        fail(REGISTER, $sformatf("write to unmapped 0x%03h: response %b", unmapped[i], response));
    end
    check_registers("after unmapped accesses", 1'b0);

    // a write and a read presented in the same cycle: the write is served first
    for (int i = 0; i < 6; i++) begin
      write_data = {8'h0, random_order()};
      fork
        axi_write(ADDR_ORDER, write_data, 4'hF, write_response, write_completed);
        axi_read(ADDR_ORDER, data, response, completed);
      join
      if (!write_completed || write_response !== RESP_OKAY)
        fail(REGISTER, $sformatf("same-cycle write ended with %b", write_response));
      register_written(ADDR_ORDER, write_data, 4'hF);
      if (!completed || response !== RESP_OKAY || data !== write_data)
        fail(REGISTER, $sformatf("same-cycle read of ORDER: %h, expected the new %h", data, write_data));
      aclk_cycles(i);
    end

    // strobes with nothing to drain are counted
    repeat (5) strobe_once();
    reg_expect(ADDR_STROBE_MISSES, 32'd5, "STROBE_MISSES after five idle strobes");

    // accesses during an update
    strobe_mode = STROBE_RANDOM;
    strobe_percent = 3;
    update = new_update(make_config(1'b0, 2, random_order(), 1));
    stage_junk(update, 3, 1'b0);
    kinds_random();
    tone_kind[5] = TONE_ZERO;
    tone_kind[6] = TONE_BIG_COLUMN;
    stage_batch(update, 0, 1'b1);
    program_update(update);
    start_update(update);
    aclk_cycles(400);
    reg_expect(ADDR_STATUS, 32'h1, "STATUS during an update");
    reg_expect(ADDR_DISCARDS, 32'd3, "DISCARDS during an update", FRAMING);
    reg_write(ADDR_CTRL, 32'h0000_0703);
    reg_write(ADDR_COUNT, 32'h0000_0005);
    reg_write(ADDR_ORDER, 32'h0000_0000);
    reg_write(ADDR_IRQ_ENABLE, 32'h0000_0000);
    check_registers("during an update", 1'b0);

    // W1C clears only the bits written
    wait_not_busy(6 * BATCH_TONES * pce_pkg::SLOT_CYCLES);
    reg_write(ADDR_STATUS, 32'h0000_0002);
    reg_expect(ADDR_STATUS, {27'h0, update_flags[update][FLAG_SINGULAR], update_flags[update][FLAG_SAT], 3'b000},
               "STATUS after clearing DONE");
    reg_write(ADDR_STATUS, 32'h0000_0010, 4'h1);
    reg_expect(ADDR_STATUS, {27'h0, 1'b0, update_flags[update][FLAG_SAT], 3'b000}, "STATUS after clearing SINGULAR");
    reg_write(ADDR_STATUS, 32'h0000_0008, 4'h2);
    reg_expect(ADDR_STATUS, {27'h0, 1'b0, update_flags[update][FLAG_SAT], 3'b000}, "STATUS after a W1C with byte 0 off");
    reg_write(ADDR_STATUS, 32'h0000_0008);
    reg_expect(ADDR_STATUS, 32'h0, "STATUS after clearing SAT");
    reg_expect(ADDR_BATCHES_DONE, 32'd1, "BATCHES_DONE after the update");

    strobe_mode = STROBE_RANDOM;
    wait_drained(40000);
  endtask

  // stalls: estimate gaps and coefficient backpressure

  task automatic test_stalls();

    bench_start(200.0);
    strobe_mode = STROBE_RANDOM;
    strobe_percent = 1;
    est_gap_percent = 35;
    est_pause_percent = 1;
    coef_ready_percent = 45;
    run_clean_update(make_config(1'b0, 0, random_order(), 1));
    est_gap_percent = 60;
    est_pause_percent = 0;
    coef_ready_percent = 15;
    strobe_percent = 20;
    run_clean_update(make_config(1'b1, 4, random_order(), 1));
  endtask

  // strobes: misses and the drain order

  task automatic wait_batches_done(int count, int limit_cycles);

    logic [31:0] data;
    longint started;
    started = clk_cycle;
    forever begin
      reg_read(ADDR_BATCHES_DONE, data);
      if (data >= count) break;
      if (clk_cycle - started > limit_cycles) timeout($sformatf("BATCHES_DONE never reached %0d", count));
      aclk_cycles(16);
    end
  endtask

  task automatic expect_drain_start(string what);

    int waited;
    waited = 0;
    while (!in_drain) begin
      @(posedge clk);
      if (++waited > drain_latency_limit) begin
        fail(ORDER, $sformatf("%s: no drain within %0d cycles of the strobe", what, drain_latency_limit));
        return;
      end
    end
  endtask

  coef_beat_t staged_first_beats[$];

  // the staged batch whose first beat a drain carried in place of the given one
  function automatic string carried_batch(int update, int batch);

    longint key;
    key = beat_key(update, batch, 0, 0);
    if (!received.exists(key)) return "no first beat";
    foreach (staged_first_beats[i])
      if (staged_first_beats[i].data === received[key])
        return $sformatf("update %0d batch %0d", staged_first_beats[i].update, staged_first_beats[i].batch);
    return "no staged batch";
  endfunction

  // stage every batch of an update, keep the first beat of each, and start it
  task automatic start_staged_update(int update);

    for (int b = 0; b < update_config[update].batches; b++) begin
      kinds_random();
      stage_batch(update, b, 1'b1);
    end
    foreach (coef_stage[i])
      if (coef_stage[i].tone == 0 && coef_stage[i].beat == 0) staged_first_beats.push_back(coef_stage[i]);
    program_update(update);
    start_update(update);
  endtask

  task automatic wait_drain_end(string what);

    int waited;
    waited = 0;
    while (in_drain) begin
      @(posedge clk);
      if (++waited > 4 * DRAIN_BEATS) timeout($sformatf("%s: drain not finished after %0d cycles", what, waited));
    end
  endtask

  // Give one strobe and check that its drain carries the given batch. A drain
  // of another batch also shows as DATA errors of the monitor, one a beat.
  // With late_strobe set, a second strobe comes in the cycle that accepts the
  // drain's last beat, and no drain may follow it.
  task automatic strobe_expect_drain(int update, int batch, string what, bit late_strobe = 1'b0);

    int drains;
    int mismatches;

    // Give no strobe when an earlier fault already drained the batch, so that
    // the later steps still find their batches waiting.
    if (coef_expected.size() == 0) begin
      fail(ORDER, $sformatf("%s: nothing left to drain, update %0d batch %0d drained before this strobe", what, update, batch));
      return;
    end
    if (coef_expected[0].update != update || coef_expected[0].batch != batch) begin
      fail(ORDER, $sformatf("%s: update %0d batch %0d is next on the stream, not update %0d batch %0d, so no strobe is given", what,
                            coef_expected[0].update, coef_expected[0].batch, update, batch));
      return;
    end
    note($sformatf("%s: one strobe, update %0d batch %0d must drain", what, update, batch));
    drains = drain_start_cycle.size();
    mismatches = errors[DATA];
    strobe_once();
    expect_drain_start(what);
    if (drain_start_cycle.size() == drains) return;

    // With coef_ready held high the drain takes a beat in every cycle, so a
    // request made after beat 413 is driven in the cycle of beat 415.
    if (late_strobe) begin
      wait (drain_beats == DRAIN_BEATS - 2);
      #(period_ns / 2.0);
      strobe_requests++;
    end

    // wait for the last beat, then judge the whole drain
    wait_drain_end(what);
    mismatches = errors[DATA] - mismatches;
    if (mismatches > 0)
      fail(ORDER, $sformatf("%s: the drain carried %s instead of update %0d batch %0d, the next in order (%0d of %0d beats differ)",
                            what, carried_batch(update, batch), update, batch, mismatches, DRAIN_BEATS));
    else
      note($sformatf("%s: update %0d batch %0d drained in order", what, update, batch));

    // the second strobe finds the drain running
    if (late_strobe) begin
      if (last_strobe_cycle != drain_end_cycle) begin
        fail(HANDSHAKE, $sformatf("%s: second strobe in cycle %0d, but beat 415 of update %0d batch %0d was accepted in cycle %0d",
                                  what, last_strobe_cycle, update, batch, drain_end_cycle));
      end else begin
        note($sformatf("%s: second strobe in cycle %0d, in which beat 415 was accepted: it must start nothing", what,
                       last_strobe_cycle));
      end
      repeat (4 * drain_latency_limit) begin
        @(posedge clk);
        if (in_drain) begin
          fail(ORDER, $sformatf("%s: the strobe in the cycle of update %0d batch %0d's last beat started a drain %0d cycles later",
                                what, update, batch, drain_start_cycle[drain_start_cycle.size() - 1] - last_strobe_cycle));
          wait_drain_end(what);
          break;
        end
      end
    end

    // drain the batch passed over, so that its bank can take the next batch
    if (mismatches > 0 && coef_expected.size() > 0) begin
      note($sformatf("%s: one more strobe for the batch passed over", what));
      strobe_once();
      expect_drain_start(what);
      wait_drain_end(what);
    end
  endtask

  task automatic test_strobes();

    int update;
    int refills;
    int following;
    int misses;
    int drains;
    bench_start(200.0);
    strobe_mode = STROBE_NONE;
    coef_ready_percent = 100;
    misses = 0;
    update = new_update(make_config(1'b0, 1, random_order(), 2));
    kinds_random();
    stage_batch(update, 0, 1'b1);
    kinds_random();
    stage_batch(update, 1, 1'b1);
    program_update(update);
    start_update(update);

    // no batch can be complete this early
    clk_cycles(300);
    repeat (3) begin
      strobe_once();
      clk_cycles(rng_range(1, 40));
    end
    misses += 3;
    if (in_drain || coef_accepted > 0) fail(ORDER, "a drain started before any batch was complete");

    // both banks complete, so the oldest must drain first
    wait_batches_done(2, 9 * BATCH_TONES * pce_pkg::SLOT_CYCLES);
    clk_cycles(50);
    if (in_drain) fail(ORDER, "a drain started without a strobe");
    reg_expect(ADDR_STROBE_MISSES, misses, "STROBE_MISSES before any drain");
    coef_ready_percent = 0;
    clk_cycles(2);
    drains = drain_start_cycle.size();
    strobe_once();
    expect_drain_start("first complete bank");

    // strobes during a drain change nothing
    clk_cycles(5);
    strobe_once();
    clk_cycles(rng_range(1, 9));
    strobe_once();
    misses += 2;
    coef_ready_percent = 100;
    wait (coef_accepted >= 200);
    coef_ready_percent = 0;
    clk_cycles(3);
    strobe_once();
    misses += 1;
    coef_ready_percent = 60;
    wait (!in_drain);
    if (coef_expected.size() != DRAIN_BEATS) fail(ORDER, $sformatf("%0d beats left after the first drain, expected 416", coef_expected.size()));

    // the second bank waits for its own strobe
    coef_ready_percent = 100;
    clk_cycles(60);
    if (in_drain) fail(ORDER, "the second bank drained without a strobe");
    strobe_once();
    expect_drain_start("second complete bank");
    wait_drained(4000);
    if (drain_start_cycle.size() != drains + 2) fail(ORDER, $sformatf("%0d drains, expected 2", drain_start_cycle.size() - drains));

    // nothing left to drain
    clk_cycles(10);
    repeat (2) strobe_once();
    misses += 2;
    clk_cycles(20);
    if (in_drain) fail(ORDER, "a strobe drained an empty bank");
    reg_expect(ADDR_STROBE_MISSES, misses, "STROBE_MISSES with both banks empty");
    finish_update(update, 1'b0, 2, 0);

    // four batches, strobed only once banks are complete
    note("four batches, then one more update: each drain must take the oldest complete batch");
    refills = new_update(make_config(1'b1, rng_range(0, 7), random_order(), 4));
    start_staged_update(refills);

    // batch 1 waits through the end of batch 0's drain
    wait_batches_done(2, 3 * BATCH_SLOTS_CYCLES);
    strobe_expect_drain(refills, 0, "batches 0 and 1 complete", 1'b1);
    misses += 1;
    reg_expect(ADDR_STROBE_MISSES, misses, "STROBE_MISSES after the strobe in the cycle of the last beat");

    // batch 2 refills bank 0 while batch 1 waits in bank 1
    wait_batches_done(3, 3 * BATCH_SLOTS_CYCLES);
    strobe_expect_drain(refills, 1, "batch 2 complete in bank 0 while batch 1 waits in bank 1");

    // batch 3 refills bank 1 while batch 2 waits in bank 0
    wait_batches_done(4, 3 * BATCH_SLOTS_CYCLES);
    strobe_expect_drain(refills, 2, "batch 3 complete in bank 1 while batch 2 waits in bank 0");

    // the update ends with batch 3 waiting in bank 1
    finish_update(refills, 1'b0, 4, 0, 1'b0);
    following = new_update(make_config(1'b0, 0, random_order(), 1));
    start_staged_update(following);

    // Let the estimates in first, because BATCHES_DONE can still read the
    // last update's count just after START.
    wait_estimates_sent(4 * BATCH_BEATS);
    wait_batches_done(1, 3 * BATCH_SLOTS_CYCLES);
    strobe_expect_drain(refills, 3, "next update's batch 0 complete in bank 0 while batch 3 waits in bank 1");
    strobe_expect_drain(following, 0, "next update's batch 0 left alone");
    finish_update(following, 1'b0, 1, 0);
    reg_expect(ADDR_STROBE_MISSES, misses, "STROBE_MISSES at the end");
    note($sformatf("%0d strobes given, %0d counted as misses", strobes_given, misses));
  endtask

  // framing: est_last and est_first out of place

  task automatic check_irq_settled(bit expected, string what);

    aclk_cycles(4);
    if (irq !== expected) fail(IRQ, $sformatf("%s: irq %b, expected %b", what, irq, expected));
  endtask

  task automatic test_framing();

    int update;
    int early_beat;
    int discards;
    bench_start(200.0);
    strobe_mode = STROBE_RANDOM;
    strobe_percent = 10;
    coef_ready_percent = 80;
    reg_write(ADDR_IRQ_ENABLE, 32'h4);

    // est_last early in batch 1, once batch 0 has started
    update = new_update(make_config(1'b0, 0, random_order(), 2));
    kinds_random();
    stage_batch(update, 0, 1'b1);
    kinds_random();
    stage_batch(update, 1, 1'b0);
    early_beat = rng_range(1, 500);
    est_stage[BATCH_BEATS + early_beat].last = 1'b1;
    discards = BATCH_BEATS - early_beat - 1;
    program_update(update);
    start_update(update);
    wait (est_queue.size() <= BATCH_BEATS);
    est_pause_left = 3 * pce_pkg::SLOT_CYCLES;
    note($sformatf("batch 1 carries est_last on beat %0d", early_beat));
    finish_update(update, 1'b1, 1, discards);
    check_irq_settled(1'b0, "after clearing FRAME_ERR");
    run_clean_update(make_config(1'b1, 2, random_order(), 1), 4);

    // est_last late in batch 0
    update = new_update(make_config(1'b0, 0, random_order(), 2));
    kinds_random();
    stage_batch(update, 0, 1'b0);
    est_stage[BATCH_BEATS - 1].last = 1'b0;
    stage_junk(update, 8, 1'b1);
    program_update(update);
    start_update(update);
    wait_estimates_sent(4000);
    check_irq_settled(1'b1, "FRAME_ERR enabled after est_last late");
    finish_update(update, 1'b1, 0, 8);
    run_clean_update(make_config(1'b0, 0, random_order(), 1));

    // est_last missing in batch 0, then a whole batch more
    update = new_update(make_config(1'b0, 0, random_order(), 2));
    kinds_random();
    stage_batch(update, 0, 1'b0);
    est_stage[BATCH_BEATS - 1].last = 1'b0;
    kinds_random();
    stage_batch(update, 1, 1'b0);
    program_update(update);
    start_update(update);
    finish_update(update, 1'b1, 0, BATCH_BEATS);
    run_clean_update(make_config(1'b0, 0, random_order(), 1));

    // est_first on a later beat
    update = new_update(make_config(1'b1, 1, random_order(), 2));
    kinds_random();
    stage_batch(update, 0, 1'b0);
    est_stage[37].first = 1'b1;
    kinds_random();
    stage_batch(update, 1, 1'b0);
    program_update(update);
    start_update(update);
    finish_update(update, 1'b1, 0, 2 * BATCH_BEATS - 38);
    run_clean_update(make_config(1'b0, 0, random_order(), 1));
    check_irq_settled(1'b0, "after the clean updates");
  endtask

  // numeric: the edges of the flags

  function automatic logic [31:0] received_half(int update, int tone, int tile, int half);

    longint key;
    logic [127:0] beat;
    key = beat_key(update, 0, tone, 2 * (half / 2) + tile / 2);
    if (!received.exists(key)) return 32'hxxxx_xxxx;
    beat = received[key];
    return beat[64 * (tile % 2) + 32 * (half % 2) +: 32];
  endfunction

  function automatic logic [1:0] received_flags(int update, int tone);

    logic [1:0] flags;
    flags = 2'b00;
    for (int k = 0; k < 4; k++) flags |= received_half(update, tone, k, 25);
    return flags;
  endfunction

  // Q^H row r of a received tone: tile r holds it as row L, tile 7-r as row H
  function automatic real row_energy(int update, int tone, int row);
    logic [31:0] element;
    real energy;
    energy = 0.0;
    for (int c = 0; c < 8; c++) begin
      element = (row < 4) ? received_half(update, tone, row, c) : received_half(update, tone, 7 - row, 8 + c);
      energy += ($itor($signed(element[15:0])) ** 2 + $itor($signed(element[31:16])) ** 2) / (4096.0 * 4096.0);
    end
    return energy;
  endfunction

  // an ordered identity gives Q^H as the inverse permutation and a unit triangle
  task automatic check_identity_tone(int update, int tone, logic [23:0] order, bit mode);
    logic [31:0] element;
    logic [31:0] expected;
    int row;
    for (int k = 0; k < 4; k++) begin
      for (int half = 0; half < 16; half++) begin
        row = (half < 8) ? k : 7 - k;
        expected = (half % 8 == order[3 * row +: 3]) ? 32'h0000_1000 : 32'h0;
        element = received_half(update, tone, k, half);
        if (element !== expected)
          fail(DATA, $sformatf("identity tone %0d: Q^H[%0d][%0d] %h, expected %h", tone, row, half % 8, element, expected));
      end
      for (int half = 16; half < 25; half++) begin
        element = received_half(update, tone, k, half);
        if (half == 16 || half == 24 - k) begin
          if (element[31:16] !== 16'h0 || element[15:0] < 16'd4094 || element[15:0] > 16'd4096)
            fail(DATA, $sformatf("identity tone %0d: diagonal of tile %0d is %h", tone, k, element));
        end else if (element !== 32'h0) begin
          fail(DATA, $sformatf("identity tone %0d: tile %0d half %0d is %h, expected 0", tone, k, half, element));
        end
      end
    end
    if (received_flags(update, tone) !== 2'b00)
      fail(FLAGS, $sformatf("identity tone %0d: flags %b, expected clear", tone, received_flags(update, tone)));
  endtask

  task automatic expect_tone_flags(int update, int tone, logic [1:0] expected, logic [1:0] care, string what);

    logic [1:0] flags;
    flags = received_flags(update, tone);
    if ((flags & care) !== (expected & care))
      fail(FLAGS, $sformatf("%s (tone %0d): flags %b, expected %b in %b", what, tone, flags, expected, care));
  endtask

  task automatic test_numeric();

    int update;
    logic [23:0] order;
    real energy;
    bench_start(200.0);
    strobe_mode = STROBE_EVERY;
    coef_ready_percent = 100;

    // linear, columns 0 and 1 swapped
    order = swap01_order();
    update = new_update(make_config(1'b0, 0, order, 1));
    kinds_dominant();
    tone_kind[0] = TONE_IDENTITY;
    tone_kind[1] = TONE_ZERO;
    tone_kind[2] = TONE_BIG_COLUMN;
    tone_kind[3] = TONE_TINY_COLUMN;
    tone_kind[9] = TONE_IDENTITY;
    stage_batch(update, 0, 1'b1);
    program_update(update);
    start_update(update);
    finish_update(update, 1'b0, 1, 0);
    check_identity_tone(update, 0, order, 1'b0);
    check_identity_tone(update, 9, order, 1'b0);
    expect_tone_flags(update, 1, 2'b10, 2'b10, "H = 0 is singular");
    expect_tone_flags(update, 2, 2'b01, 2'b11, "a column norm above the range saturates");
    energy = row_energy(update, 3, 0);
    note($sformatf("tiny first column: Q^H row 0 squared norm %f", energy));
    if (energy < 0.99 || energy > 1.01)
      fail(DATA, $sformatf("tiny first column: Q^H row 0 has squared norm %f", energy));
    if (update_flags[update] !== 2'b11) fail(FLAGS, $sformatf("model flags of the first update %b, expected 11", update_flags[update]));

    // modulo, a small diagonal saturates the returned reciprocal
    order = ORDER_RESET[23:0];
    update = new_update(make_config(1'b1, 0, order, 1));
    kinds_dominant();
    tone_kind[0] = TONE_SMALL_DIAGONAL;
    tone_kind[1] = TONE_IDENTITY;
    stage_batch(update, 0, 1'b1);
    program_update(update);
    start_update(update);
    finish_update(update, 1'b0, 1, 0);
    expect_tone_flags(update, 0, 2'b01, 2'b11, "modulo 1/0.1 saturates");
    check_identity_tone(update, 1, order, 1'b1);
    for (int k = 0; k < 4; k++)
      if (received_half(update, 0, k, 16) !== 32'h0000_7FFF)
        fail(DATA, $sformatf("modulo 1/0.1 in tile %0d is %h, expected 7fff", k, received_half(update, 0, k, 16)));

  endtask

  // resets

  // a register access in the first aclk cycle after a release_at
  task automatic access_after_release(logic [31:0] value);
    logic [1:0] response;
    bit completed;
    axi_write(ADDR_COUNT, value, 4'hF, response, completed);
    if (!completed || response !== RESP_OKAY)
      fail(RESET, $sformatf("write in the first cycle after a release_at: completed %b response %b", completed, response));
    register_written(ADDR_COUNT, value, 4'hF);
    reg_expect(ADDR_COUNT, shadow_count, "first access after a release_at", RESET);
  endtask

  task automatic expect_idle_core(string what);

    reg_expect(ADDR_STATUS, 32'h0, what, RESET);
    repeat (40) begin
      @(posedge clk);
      if (est_ready !== 1'b0) begin
        fail(RESET, $sformatf("%s: est_ready high with no update", what));
        break;
      end
    end
  endtask

  // a write cut by a reset of the kind given, swept over the transfer
  task automatic sweep_write(int kind, int offset);
    logic [31:0] old_value;
    logic [31:0] cut_value;
    logic [31:0] new_value;
    logic [31:0] data;
    logic [1:0] response;
    bit completed;
    realtime assert_at;
    realtime release_at;
    old_value = {24'h0, 8'(rng32())};
    cut_value = old_value ^ 32'h0000_00A5;
    new_value = old_value ^ 32'h0000_005A;
    reg_write(ADDR_COUNT, old_value);
    fork
      axi_write(ADDR_COUNT, cut_value, 4'hF, response, completed);
      begin
        @(posedge aclk);
        #(0.5 + offset * period_ns);
        assert_at = $realtime;
        if (kind == 0) core_reset(80.0);
        else if (kind == 1) axi_reset(80.0);
        else both_resets(80.0);
        release_at = $realtime;
      end
    join

    // the core reset restores COUNT unless the write was accepted new_value it
    if (kind == 0) begin
      if (!completed) fail(RESET, "write cut by rst_n did not complete");
      else if (write_response_time < assert_at && response !== RESP_OKAY)
        fail(RESET, $sformatf("write done old_value rst_n ended with %b", response));
      else if (write_accept_time > release_at && response !== RESP_OKAY)
        fail(RESET, $sformatf("write accepted new_value rst_n ended with %b", response));
      else if (write_accept_time < assert_at && write_response_time > assert_at + 4.5 * aclk_period_ns && response !== RESP_SLVERR)
        fail(RESET, $sformatf("write cut by rst_n at offset %0d ended with %b, expected SLVERR (accepted %0.1f ns, reset %0.1f to %0.1f ns, response %0.1f ns)",
                              offset, response, write_accept_time, assert_at, release_at, write_response_time));
      shadow_reset();
      if (completed && write_accept_time > release_at) register_written(ADDR_COUNT, cut_value, 4'hF);
      reg_read(ADDR_COUNT, data);
      if (data !== shadow_count)
        fail(RESET, $sformatf("rst_n at offset %0d: COUNT %h, expected %h", offset, data, shadow_count));
    end else if (kind == 1) begin
      reg_read(ADDR_COUNT, data);
      if (completed && data !== cut_value)
        fail(RESET, $sformatf("aresetn at offset %0d new_value a completed write: COUNT %h, expected %h", offset, data, cut_value));
      else if (!completed && write_accept_time < 0.0 && data !== old_value)
        fail(RESET, $sformatf("aresetn at offset %0d old_value acceptance: COUNT %h, expected %h", offset, data, old_value));
      else if (data !== old_value && data !== cut_value)
        fail(RESET, $sformatf("aresetn at offset %0d: COUNT %h, expected %h or %h", offset, data, old_value, cut_value));
      shadow_count = data;
    end else begin
      shadow_reset();
      reg_read(ADDR_COUNT, data);
      if (data !== COUNT_RESET) fail(RESET, $sformatf("both resets at offset %0d: COUNT %h", offset, data));
    end

    // no replay new_value the release_at
    reg_write(ADDR_COUNT, new_value);
    aclk_cycles(12);
    reg_expect(ADDR_COUNT, new_value, $sformatf("reset kind %0d offset %0d: COUNT new_value a fresh write", kind, offset), RESET);
    reg_expect(ADDR_STATUS, 32'h0, $sformatf("reset kind %0d offset %0d: STATUS", kind, offset), RESET);
  endtask

  // a read cut by a reset, which ends with SLVERR and data 0 or with the value
  task automatic sweep_read(int kind, int offset);
    logic [31:0] data;
    logic [1:0] response;
    bit completed;
    realtime assert_at;
    logic [31:0] held_value;
    held_value = {8'h0, random_order()};
    reg_write(ADDR_ORDER, held_value);
    fork
      axi_read(ADDR_ORDER, data, response, completed);
      begin
        @(posedge aclk);
        #(0.5 + offset * period_ns);
        assert_at = $realtime;
        if (kind == 0) core_reset(80.0);
        else both_resets(80.0);
      end
    join
    if (kind == 0) begin
      if (!completed) fail(RESET, "read cut by rst_n did not complete");
      else if (response === RESP_SLVERR && data !== 32'h0) fail(RESET, $sformatf("SLVERR read with data %h", data));
      else if (response === RESP_OKAY && read_accept_time < assert_at && data !== held_value)
        fail(RESET, $sformatf("read old_value rst_n gave %h, expected %h", data, held_value));
      else if (response === RESP_OKAY && read_accept_time > assert_at && data !== ORDER_RESET)
        fail(RESET, $sformatf("read new_value rst_n gave %h, expected the reset value", data));
      else if (response !== RESP_OKAY && response !== RESP_SLVERR)
        fail(RESET, $sformatf("read cut by rst_n ended with %b", response));
    end
    shadow_reset();
    reg_expect(ADDR_ORDER, ORDER_RESET, $sformatf("ORDER new_value reset kind %0d offset %0d", kind, offset), RESET);
  endtask

  int transfer_cycles;

  task automatic test_resets();

    int update;
    longint release_cycle;
    realtime release_time;
    int drains;
    int accepted_before;
    logic [31:0] data;

    // power-on with both resets at their minimum length
    bench_start(80.0);
    check_registers("after an 80 ns power-on reset", 1'b1);
    strobe_mode = STROBE_RANDOM;
    strobe_percent = 5;
    coef_ready_percent = 70;

    // a START before rst_n alone must not come back after it
    for (int i = 0; i < 3; i++) begin
      reg_write(ADDR_COUNT, 32'h0);
      reg_write(ADDR_CTRL, 32'h0000_0001);
      reg_expect(ADDR_STATUS, 32'h1, "STATUS after START with no estimates");
      aclk_cycles(rng_range(0, 6));
      #(rng_range(0, 13000) / 1000.0);
      core_reset(80.0);
      shadow_reset();
      @(posedge aclk);
      access_after_release(32'h0000_0011 + i);
      expect_idle_core("after rst_n following a START");
    end
    note("START replay checks done");

    // bridge transfers cut in every clk cycle by each reset
    // take each response at once, so that its time is when the slave raised it
    axi_lazy = 1'b0;
    reg_write(ADDR_COUNT, 32'h0);
    transfer_cycles = int'((write_response_time - write_accept_time) / period_ns) + 4;
    note($sformatf("a register write takes %0d clk cycles from valid to response", transfer_cycles));
    for (int kind = 0; kind < 3; kind++)
      for (int offset = 0; offset <= transfer_cycles; offset++)
        sweep_write(kind, offset);
    for (int kind = 0; kind < 2; kind++)
      for (int offset = 0; offset <= transfer_cycles; offset += 2)
        sweep_read(kind, offset);
    axi_lazy = 1'b1;
    note("bridge sweeps done");

    // aresetn alone in mid-traffic: the batch in progress ends and the next waits
    reg_write(ADDR_IRQ_ENABLE, 32'h2);
    update = new_update(make_config(1'b0, 0, random_order(), 2));
    kinds_random();
    stage_batch(update, 0, 1'b1);
    kinds_random();
    stage_batch(update, 1, 1'b1);
    program_update(update);
    start_update(update);
    wait (est_queue.size() == 0);
    clk_cycles(rng_range(200, 2 * pce_pkg::SLOT_CYCLES));
    drains = drain_start_cycle.size();
    fork
      begin
        logic [1:0] response;
        bit completed;
        axi_read(ADDR_STATUS, data, response, completed);
      end
      begin
        aclk_cycles(rng_range(1, 8));
        #(rng_range(0, 13000) / 1000.0);
        aresetn = 1'b0;
        axi_reset_fall = $realtime;
      end
    join

    // hold it past the first batch, then release_at
    wait (drain_start_cycle.size() > drains);
    wait (!in_drain);
    clk_cycles(4 * pce_pkg::SLOT_CYCLES);
    if (drain_start_cycle.size() != drains + 1)
      fail(RESET, "a second batch ran while aresetn was low");
    #(rng_range(0, 13000) / 1000.0);
    aresetn = 1'b1;
    axi_reset_rise = $realtime;
    release_cycle = clk_cycle;
    @(posedge aclk);
    access_after_release(32'h1);
    reg_expect(ADDR_IRQ_ENABLE, 32'h2, "IRQ_ENABLE kept through aresetn", RESET);
    reg_expect(ADDR_ORDER, {8'h0, update_config[update].order}, "ORDER kept through aresetn", RESET);
    wait (drain_start_cycle.size() > drains + 1);
    if (drain_start_cycle[drains + 1] - release_cycle < BATCH_TONES * pce_pkg::SLOT_CYCLES)
      fail(RESET, $sformatf("second batch drained %0d cycles after aresetn, too soon to have waited",
                            drain_start_cycle[drains + 1] - release_cycle));
    finish_update(update, 1'b0, 2, 0);
    note("aresetn in mid-traffic done");

    // rst_n alone in mid-traffic: a drain and the estimate stream are both cut
    strobe_mode = STROBE_NONE;
    update = new_update(make_config(1'b0, 0, random_order(), 1));
    kinds_random();
    stage_batch(update, 0, 1'b1);
    program_update(update);
    start_update(update);
    wait_not_busy(6 * BATCH_TONES * pce_pkg::SLOT_CYCLES);
    clk_cycles(100);
    check_irq_settled(1'b1, "DONE enabled before the rst_n cut");
    update = new_update(make_config(1'b1, 2, random_order(), 2));
    kinds_random();
    stage_batch(update, 0, 1'b0);
    kinds_random();
    stage_batch(update, 1, 1'b0);
    program_update(update);
    accepted_before = est_accepted;
    start_update(update);
    coef_ready_percent = 40;
    strobe_once();

    // cut the fill of the second bank
    accepted_before += BATCH_BEATS + rng_range(1, 200);
    wait (est_accepted >= accepted_before);
    #(rng_range(0, 6666) / 1000.0);
    note($sformatf("rst_n during a drain with %0d beats left", coef_expected.size()));
    fork
      core_reset(80.0);
      begin
        #1.0;
        est_flush = 1'b1;
        drop_expected_results();
      end
    join
    shadow_reset();
    @(posedge aclk);
    access_after_release(32'h0);

    // strobes now find nothing to drain, and each is counted
    drains = strobes_given;
    strobe_mode = STROBE_EVERY;
    clk_cycles(300);
    strobe_mode = STROBE_NONE;
    clk_cycles(4);
    if (in_drain || coef_expected.size() != 0) fail(RESET, "output bank not empty after rst_n");
    reg_expect(ADDR_STROBE_MISSES, strobes_given - drains, "STROBE_MISSES after rst_n", RESET);
    reg_expect(ADDR_STATUS, 32'h0, "STATUS after rst_n", RESET);
    reg_expect(ADDR_BATCHES_DONE, 32'h0, "BATCHES_DONE after rst_n", RESET);
    reg_expect(ADDR_DISCARDS, 32'h0, "DISCARDS after rst_n", RESET);
    note("rst_n in mid-traffic done");

    // a clean update straight after the cut fill
    strobe_mode = STROBE_EVERY;
    run_clean_update(make_config(1'b1, rng_range(0, 7), random_order(), 2));
    strobe_mode = STROBE_NONE;

    // both resets at a random point of an update, with no strobe to count afterwards
    strobe_mode = STROBE_NONE;
    update = new_update(make_config(1'b0, 0, random_order(), 1));
    kinds_random();
    stage_batch(update, 0, 1'b0);
    program_update(update);
    start_update(update);
    clk_cycles(rng_range(10, 3000));
    #(rng_range(0, 6666) / 1000.0);
    fork
      both_resets(80.0);
      begin
        #1.0;
        est_flush = 1'b1;
        drop_expected_results();
      end
    join
    shadow_reset();
    @(posedge aclk);
    access_after_release(32'h3);
    reg_expect(ADDR_STATUS, 32'h0, "STATUS after both resets", RESET);
    reg_expect(ADDR_STROBE_MISSES, 32'h0, "STROBE_MISSES after both resets", RESET);
    strobe_mode = STROBE_RANDOM;
    note("both resets in mid-traffic done");

    // a clean update afterwards
    coef_ready_percent = 70;
    run_clean_update(make_config(1'b0, 1, random_order(), 1));
  endtask

  // coldstart: resets at their minimum length from the random state that the run starts in

  task automatic test_coldstart();

    logic [31:0] count_value;
    note($sformatf("seed %0d, clk %0.3f ns, aclk %0.3f ns from %0.3f ns", seed, period_ns, aclk_period_ns,
                   aclk_phase_ns));
    strobe_mode = STROBE_NONE;
    count_value = 32'(rng_range(1, 254));

    // release both resets together, or rst_n 80 ns after aresetn
    #(80.0);
    if (seed % 2 == 0) begin
      aresetn = 1'b1;
      axi_reset_rise = $realtime;
      #(80.0);
    end
    rst_n = 1'b1;
    aresetn = 1'b1;
    core_reset_rise = $realtime;
    axi_reset_rise = $realtime;
    @(posedge aclk);
    access_after_release(count_value);
    check_registers("after the power-on reset", 1'b1);
    expect_idle_core("after the power-on reset");

    // each reset alone and both together, with an access in the first cycle after each release
    core_reset(80.0);
    shadow_reset();
    @(posedge aclk);
    access_after_release(count_value ^ 32'h55);
    check_registers("after rst_n alone", 1'b1);
    axi_reset(80.0);
    @(posedge aclk);
    access_after_release(count_value ^ 32'hAA);
    check_registers("after aresetn alone", 1'b0);
    both_resets(80.0);
    shadow_reset();
    @(posedge aclk);
    access_after_release(count_value ^ 32'hFF);
    check_registers("after both resets", 1'b1);
    note("resets from the random start done");

    // one update on the state that the resets left
    strobe_mode = STROBE_EVERY;
    coef_ready_percent = 80;
    run_clean_update(make_config(1'(seed), int'(seed % 8), random_order(), 1));
  endtask

  // irq against STATUS and IRQ_ENABLE

  task automatic test_irq();

    int update;
    logic [31:0] status;
    bench_start(200.0);
    strobe_mode = STROBE_RANDOM;
    strobe_percent = 5;
    check_irq_settled(1'b0, "after reset");

    // SAT and SINGULAR are no interrupt sources, DONE is not enabled
    reg_write(ADDR_IRQ_ENABLE, 32'hFFFF_FFF9);
    reg_expect(ADDR_IRQ_ENABLE, 32'h0, "IRQ_ENABLE with only unlisted bits");
    update = new_update(make_config(1'b1, 0, ORDER_RESET[23:0], 1));
    kinds_dominant();
    tone_kind[2] = TONE_SMALL_DIAGONAL;
    stage_batch(update, 0, 1'b1);
    program_update(update);
    start_update(update);
    wait_not_busy(6 * BATCH_TONES * pce_pkg::SLOT_CYCLES);
    check_irq_settled(1'b0, "DONE and SAT set, nothing enabled");

    // enabling DONE raises irq, disabling it lowers it
    reg_write(ADDR_IRQ_ENABLE, 32'h2);
    check_irq_settled(1'b1, "DONE enabled");

    // drop irq with aresetn alone, then see it return from the kept registers
    #(rng_range(0, 13000) / 1000.0);
    aresetn = 1'b0;
    axi_reset_fall = $realtime;
    #(INPUT_SKEW);
    if (irq !== 1'b0) fail(RESET, $sformatf("irq %b just after aresetn fell, expected 0", irq));
    #(80.0 - INPUT_SKEW);
    aresetn = 1'b1;
    axi_reset_rise = $realtime;
    aclk_cycles(4);
    check_irq_settled(1'b1, "DONE enabled, after aresetn");
    reg_expect(ADDR_IRQ_ENABLE, 32'h2, "IRQ_ENABLE kept through aresetn", RESET);
    note("irq through aresetn done");

    reg_write(ADDR_IRQ_ENABLE, 32'h4);
    check_irq_settled(1'b0, "only FRAME_ERR enabled");
    reg_write(ADDR_IRQ_ENABLE, 32'h6);
    check_irq_settled(1'b1, "both enabled");
    reg_write(ADDR_STATUS, 32'h0000_0018);
    check_irq_settled(1'b1, "SAT cleared, DONE still set");
    reg_write(ADDR_STATUS, 32'h0000_0002);
    check_irq_settled(1'b0, "DONE cleared");
    wait_drained(20000);

    // DONE of a running update: irq low while BUSY, high once DONE reads 1
    reg_write(ADDR_IRQ_ENABLE, 32'h2);
    update = new_update(make_config(1'b0, 0, random_order(), 1));
    kinds_random();
    stage_batch(update, 0, 1'b1);
    program_update(update);
    start_update(update);
    forever begin
      reg_read(ADDR_STATUS, status);
      if (status[STATUS_DONE]) break;
      if (irq_rise_time > 0.0 && irq_rise_time < read_accept_time && irq === 1'b1)
        fail(IRQ, "irq rose before STATUS.DONE was set");
      if (clk_cycle > 12 * BATCH_TONES * pce_pkg::SLOT_CYCLES) timeout("DONE never set");
    end
    if (irq !== 1'b1) note($sformatf("irq still low when DONE read as 1"));
    check_irq_settled(1'b1, "DONE set and enabled");
    note($sformatf("irq rose %0.1f aclk cycles before the read that saw DONE returned",
                   (read_response_time - irq_rise_time) / aclk_period_ns));
    reg_write(ADDR_STATUS, 32'h0000_001E);
    check_irq_settled(1'b0, "DONE cleared again");
    wait_drained(20000);

    // FRAME_ERR: est_first on a later beat
    reg_write(ADDR_IRQ_ENABLE, 32'h4);
    update = new_update(make_config(1'b0, 0, random_order(), 1));
    kinds_random();
    stage_batch(update, 0, 1'b0);
    est_stage[100].first = 1'b1;
    program_update(update);
    start_update(update);
    wait_estimates_sent(4000);
    check_irq_settled(1'b1, "FRAME_ERR enabled");
    reg_write(ADDR_IRQ_ENABLE, 32'h2);
    check_irq_settled(1'b1, "DONE of the errored update enabled");
    reg_write(ADDR_STATUS, 32'h0000_0004);
    check_irq_settled(1'b1, "FRAME_ERR cleared, DONE still set");
    reg_write(ADDR_STATUS, 32'h0000_0002);
    check_irq_settled(1'b0, "both cleared");
    reg_write(ADDR_IRQ_ENABLE, 32'h6);
    check_irq_settled(1'b0, "both enabled, none set");
    reg_expect(ADDR_DISCARDS, BATCH_BEATS - 101, "DISCARDS after est_first on beat 100", FRAMING);
  endtask

  // run selection and watchdog

  initial begin
    longint limit;
    #0.001;
    case (test_name)
      "workload": limit = 8;
      "modulo": limit = 8;
      "updates": limit = 10;
      "axi": limit = 6;
      "stalls": limit = 12;
      "strobes": limit = 10;
      "framing": limit = 14;
      "numeric": limit = 8;
      "resets": limit = 14;
      "irq": limit = 8;
      "coldstart": limit = 4;
      default: limit = 1;
    endcase

    // a limit in batches of 16 slots, with room for a slow design to fail its checks
    limit *= 3 * BATCH_TONES * pce_pkg::SLOT_CYCLES;
    wait (clk_cycle >= limit);
    timeout($sformatf("watchdog after %0d clk cycles", limit));
  end

  // end of a run: nothing may be left over
  task automatic end_of_run();
    if (coef_expected.size() != 0) fail(ORDER, $sformatf("%0d expected beats never arrived", coef_expected.size()));
    if (est_queue.size() != 0) fail(HANDSHAKE, $sformatf("%0d estimate beats never accepted", est_queue.size()));
    stop_now = 1'b1;
  endtask

  // each run in a process of its own, which keeps the compiled bench small
  bit known_run = 1'b0;

  initial begin
    #0.002;
    if (test_name == "workload") begin
      known_run = 1'b1;
      test_sustained(1'b0, 0, 4);
      end_of_run();
    end
  end

  initial begin
    #0.002;
    if (test_name == "modulo") begin
      known_run = 1'b1;
      test_sustained(1'b1, rng_range(1, 7), 4);
      end_of_run();
    end
  end

  initial begin
    #0.002;
    if (test_name == "updates") begin
      known_run = 1'b1;
      test_updates();
      end_of_run();
    end
  end

  initial begin
    #0.002;
    if (test_name == "axi") begin
      known_run = 1'b1;
      test_axi();
      end_of_run();
    end
  end

  initial begin
    #0.002;
    if (test_name == "stalls") begin
      known_run = 1'b1;
      test_stalls();
      end_of_run();
    end
  end

  initial begin
    #0.002;
    if (test_name == "strobes") begin
      known_run = 1'b1;
      test_strobes();
      end_of_run();
    end
  end

  initial begin
    #0.002;
    if (test_name == "framing") begin
      known_run = 1'b1;
      test_framing();
      end_of_run();
    end
  end

  initial begin
    #0.002;
    if (test_name == "numeric") begin
      known_run = 1'b1;
      test_numeric();
      end_of_run();
    end
  end

  initial begin
    #0.002;
    if (test_name == "resets") begin
      known_run = 1'b1;
      test_resets();
      end_of_run();
    end
  end

  initial begin
    #0.002;
    if (test_name == "irq") begin
      known_run = 1'b1;
      test_irq();
      end_of_run();
    end
  end

  initial begin
    #0.002;
    if (test_name == "coldstart") begin
      known_run = 1'b1;
      test_coldstart();
      end_of_run();
    end
  end

  initial begin
    #0.003;
    if (!known_run) begin
      fail(TIMEOUT, $sformatf("no run named %s", test_name));
      stop_now = 1'b1;
    end
  end

endmodule

// Row read pointer of a link buffer. Synthesis warns that the row queue's
// read can pass its last entry, so the pointer is checked in every cycle from
// the buffer's first reset on. An error is counted with the bench's own and
// fails the run at its end, because a $error would stop it at once.
//
// Sign-off's bench may not reach inside the design, so this module is bound
// into every pce_lbuf only by the project's own bench runs.
module pce_lbuf_row_check
  import pce_tb_pkg::*;
(
  input logic       clk,
  input logic       rst_n,
  input logic [4:0] row_read
);

  int index;
  bit reset_seen = 1'b0;
  string path;

  // register the buffer by its own path
  initial begin
    path = $sformatf("%m");
    index = row_check_buffers.size();
    row_check_buffers.push_back(path.substr(0, path.len() - 13));
    row_check_cycles.push_back(0);
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      reset_seen = 1'b1;
    end else if (reset_seen) begin
      row_check_cycles[index]++;
      if (row_read > row_check_highest) row_check_highest = row_read;
      if ((row_read < 5'(ROW_QUEUE_DEPTH)) !== 1'b1) begin
        row_check_errors++;
        if (row_check_errors <= 20)
          $display("[%0.3f ns] BENCH ERROR QUEUE: %s: row read pointer %0d, queue depth %0d",
                   $realtime, row_check_buffers[index], row_read, ROW_QUEUE_DEPTH);
      end
    end
  end

endmodule

// Lehigh-PCE testbench helpers

`timescale 1ns / 1ps

package pce_tb_pkg;

  import pce_model_pkg::*;

  // error classes
  typedef enum int {
    DATA,
    ORDER,
    HANDSHAKE,
    REGISTER,
    RESET,
    IRQ,
    THROUGHPUT,
    FRAMING,
    FLAGS,
    QUEUE,
    TIMEOUT,
    NUM_CLASSES
  } error_class_t;

  function automatic string class_name(int cls);
    case (cls)
      DATA: return "DATA";
      ORDER: return "ORDER";
      HANDSHAKE: return "HANDSHAKE";
      REGISTER: return "REGISTER";
      RESET: return "RESET";
      IRQ: return "IRQ";
      THROUGHPUT: return "THROUGHPUT";
      FRAMING: return "FRAMING";
      FLAGS: return "FLAGS";
      QUEUE: return "QUEUE";
      TIMEOUT: return "TIMEOUT";
      default: return "OTHER";
    endcase
  endfunction

  // register map
  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_CTRL = 12'h004;
  localparam logic [11:0] ADDR_STATUS = 12'h008;
  localparam logic [11:0] ADDR_IRQ_ENABLE = 12'h00C;
  localparam logic [11:0] ADDR_COUNT = 12'h010;
  localparam logic [11:0] ADDR_ORDER = 12'h014;
  localparam logic [11:0] ADDR_BATCHES_DONE = 12'h018;
  localparam logic [11:0] ADDR_DISCARDS = 12'h01C;
  localparam logic [11:0] ADDR_STROBE_MISSES = 12'h020;

  localparam logic [31:0] ID_VALUE = 32'h5043_4501;
  localparam logic [31:0] COUNT_RESET = 32'h0000_007F;
  localparam logic [31:0] ORDER_RESET = 32'h00FA_C688;
  localparam logic [31:0] CTRL_MASK = 32'h0000_0702;
  localparam logic [31:0] IRQ_ENABLE_MASK = 32'h0000_0006;
  localparam logic [31:0] COUNT_MASK = 32'h0000_00FF;
  localparam logic [31:0] ORDER_MASK = 32'h00FF_FFFF;

  localparam int STATUS_BUSY = 0;
  localparam int STATUS_DONE = 1;
  localparam int STATUS_FRAME_ERR = 2;
  localparam int STATUS_SAT = 3;
  localparam int STATUS_SINGULAR = 4;

  localparam logic [1:0] RESP_OKAY = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

  // batch geometry
  localparam int BATCH_TONES = 16;
  localparam int TONE_BEATS = 32;
  localparam int BATCH_BEATS = 512;
  localparam int DRAIN_BEATS = 416;

  // drain latency bound, in clk cycles
  localparam int SLOT = pce_pkg::SLOT_CYCLES;
  localparam int BATCH_SLOTS_CYCLES = BATCH_TONES * SLOT;

  // Take the longest tone latency that the four-tile chain test measured,
  // because the schedule model's 619 cycles is an estimate of the built tile.
  localparam int TONE_LATENCY_MAX = 655;
  localparam int COMPLETE_AFTER_START = (BATCH_TONES - 1) * SLOT + TONE_LATENCY_MAX + 3;
  localparam int AXI_RELEASE_CYCLES = 8;

  // row queue of each link buffer, from the specification
  localparam int ROW_QUEUE_DEPTH = 24;

  // link buffer row pointer checks, filled by the checker bound into each buffer
  string row_check_buffers[$];
  longint row_check_cycles[$];
  int row_check_errors = 0;
  int row_check_highest = 0;

  // tone contents
  typedef enum int {
    TONE_DOMINANT,
    TONE_WIDE,
    TONE_IDENTITY,
    TONE_ZERO,
    TONE_BIG_COLUMN,
    TONE_TINY_COLUMN,
    TONE_SMALL_DIAGONAL
  } tone_kind_t;

  // estimate beat and expected coefficient beat
  typedef struct {
    logic [63:0] data;
    bit first;
    bit last;
    int update;
    int batch;
    bit drains;
  } est_beat_t;

  typedef struct {
    logic [127:0] data;
    bit first;
    bit last;
    int update;
    int batch;
    int tone;
    int beat;
  } coef_beat_t;

  // xorshift generator, so that both simulators draw the same stimulus
  int unsigned rng_state = 32'h1234_5678;

  function automatic void rng_seed(int unsigned seed);
    rng_state = seed * 32'h9E37_79B9 + 32'h7F4A_7C15;
    if (rng_state == 0) rng_state = 32'h1;
  endfunction

  function automatic int unsigned rng32();
    rng_state ^= rng_state << 13;
    rng_state ^= rng_state >> 17;
    rng_state ^= rng_state << 5;
    return rng_state;
  endfunction

  function automatic int rng_range(int low, int high);
    return low + int'(rng32() % (high - low + 1));
  endfunction

  function automatic bit rng_chance(int percent);
    return int'(rng32() % 100) < percent;
  endfunction

  function automatic cplx_t make_cplx(int re, int im);
    cplx_t value;
    value.re = 16'(re);
    value.im = 16'(im);
    return value;
  endfunction

  // random permutation as an ORDER value
  function automatic logic [23:0] random_order();
    int column[8];
    int pick;
    int swap;
    logic [23:0] order;
    for (int c = 0; c < 8; c++) column[c] = c;
    for (int c = 7; c > 0; c--) begin
      pick = rng_range(0, c);
      swap = column[c];
      column[c] = column[pick];
      column[pick] = swap;
    end
    for (int c = 0; c < 8; c++) order[3 * c +: 3] = 3'(column[c]);
    return order;
  endfunction

  function automatic logic [23:0] swap01_order();
    logic [23:0] order;
    order = ORDER_RESET[23:0];
    order[2:0] = 3'd1;
    order[5:3] = 3'd0;
    return order;
  endfunction

  // place an ordered matrix so that the engine's column order gives it back
  function automatic matrix_t place_ordered(matrix_t ordered, logic [23:0] order);
    matrix_t h;
    h = '0;
    for (int row = 0; row < 8; row++)
      for (int c = 0; c < 8; c++)
        h[row][order[3 * c +: 3]] = ordered[row][c];
    return h;
  endfunction

  // estimate of one tone, built in ordered columns where the case needs it
  function automatic matrix_t make_tone(int kind, logic [23:0] order);
    /*verilator no_inline_task*/
    matrix_t ordered;
    matrix_t h;
    ordered = '0;
    case (kind)
      TONE_DOMINANT: begin
        for (int row = 0; row < 8; row++)
          for (int col = 0; col < 8; col++)
            if (row == col) h[row][col] = make_cplx(rng_range(2048, 7000), rng_range(-1500, 1500));
            else h[row][col] = make_cplx(rng_range(-500, 500), rng_range(-500, 500));
        return h;
      end
      TONE_WIDE: begin
        for (int row = 0; row < 8; row++)
          for (int col = 0; col < 8; col++)
            h[row][col] = make_cplx(rng_range(-2500, 2500), rng_range(-2500, 2500));
        return h;
      end
      TONE_IDENTITY: begin
        h = '0;
        for (int i = 0; i < 8; i++) h[i][i] = make_cplx(4096, 0);
        return h;
      end
      TONE_ZERO: begin
      end
      TONE_BIG_COLUMN: begin
        for (int row = 0; row < 4; row++) ordered[row][0] = make_cplx(16384, 16384);
        for (int i = 1; i < 8; i++) ordered[i][i] = make_cplx(4096, 0);
      end
      TONE_TINY_COLUMN: begin
        for (int row = 0; row < 8; row++) ordered[row][0] = make_cplx(rng_range(-3, 3), rng_range(-3, 3));
        ordered[0][0] = make_cplx(2, -1);
        for (int i = 1; i < 8; i++) ordered[i][i] = make_cplx(rng_range(3500, 4500), rng_range(-300, 300));
        for (int row = 0; row < 8; row++)
          for (int col = 1; col < 8; col++)
            if (row != col) ordered[row][col] = make_cplx(rng_range(-40, 40), rng_range(-40, 40));
      end
      TONE_SMALL_DIAGONAL: begin
        for (int i = 0; i < 8; i++) ordered[i][i] = make_cplx(409, 0);
      end
      default: begin
      end
    endcase
    return place_ordered(ordered, order);
  endfunction

  // results of one tone, kept out of line so that the model is compiled once
  function automatic tone_result_t model_tone(matrix_t h, logic [23:0] order, bit mode, int scale);
    /*verilator no_inline_task*/
    return tone(h, order_t'(order), mode, scale);
  endfunction

  // beat b of a tone holds H[b/4][2(b%4)] low and H[b/4][2(b%4)+1] high
  function automatic logic [63:0] estimate_beat(matrix_t h, int beat);
    int row;
    int col;
    row = beat / 4;
    col = 2 * (beat % 4);
    return {h[row][col + 1], h[row][col]};
  endfunction

  // coefficient beat of a tone: even beats {ram1, ram0}, odd beats {ram3, ram2}
  function automatic logic [127:0] coefficient_beat(tone_result_t result, int beat);
    int word;
    int ram;
    word = beat / 2;
    ram = 2 * (beat % 2);
    return {result.halves[ram + 1][2 * word + 1], result.halves[ram + 1][2 * word],
            result.halves[ram][2 * word + 1], result.halves[ram][2 * word]};
  endfunction

  // write through byte strobes onto the implemented bits
  function automatic logic [31:0] apply_strobes(logic [31:0] old_value, logic [31:0] data,
                                                logic [3:0] strobes, logic [31:0] mask);
    logic [31:0] merged;
    merged = old_value;
    for (int b = 0; b < 4; b++)
      if (strobes[b]) merged[8 * b +: 8] = data[8 * b +: 8];
    return merged & mask;
  endfunction

  // settings of an update as firmware writes them
  typedef struct {
    bit mode;
    int scale;
    logic [23:0] order;
    int batches;
  } update_config_t;

  int update_count = 0;
  logic [1:0] update_flags[int];
  update_config_t update_config[int];
  int tone_kind[BATCH_TONES];
  est_beat_t est_stage[$];
  coef_beat_t coef_stage[$];

  function automatic update_config_t make_config(bit mode, int scale, logic [23:0] order, int batches);
    update_config_t config_value;
    config_value.mode = mode;
    config_value.scale = scale;
    config_value.order = order;
    config_value.batches = batches;
    return config_value;
  endfunction

  function automatic int new_update(update_config_t config_value);
    int update;
    update = update_count++;
    update_config[update] = config_value;
    update_flags[update] = 2'b00;
    return update;
  endfunction

  function automatic void kinds_random();
    for (int t = 0; t < BATCH_TONES; t++) tone_kind[t] = rng_chance(75) ? TONE_DOMINANT : TONE_WIDE;
  endfunction

  function automatic void kinds_dominant();
    for (int t = 0; t < BATCH_TONES; t++) tone_kind[t] = TONE_DOMINANT;
  endfunction

  // estimates and expected beats of one batch
  function automatic void build_batch(input update_config_t config_value, input int update, input int batch,
                                      input int kinds[BATCH_TONES], output est_beat_t estimates[BATCH_BEATS],
                                      output coef_beat_t coefficients[DRAIN_BEATS], output logic [1:0] flags);
    /*verilator no_inline_task*/
    matrix_t h;
    tone_result_t result;
    int index;
    flags = 2'b00;
    for (int t = 0; t < BATCH_TONES; t++) begin
      h = make_tone(kinds[t], config_value.order);
      result = model_tone(h, config_value.order, config_value.mode, config_value.scale);
      flags |= result.flags;
      for (int b = 0; b < TONE_BEATS; b++) begin
        index = TONE_BEATS * t + b;
        estimates[index].data = estimate_beat(h, b);
        estimates[index].first = (batch == 0 && t == 0 && b == 0);
        estimates[index].last = (t == BATCH_TONES - 1 && b == TONE_BEATS - 1);
        estimates[index].update = update;
        estimates[index].batch = batch;
        estimates[index].drains = 1'b0;
      end
      for (int b = 0; b < 26; b++) begin
        index = 26 * t + b;
        coefficients[index].data = coefficient_beat(result, b);
        coefficients[index].first = (batch == 0 && t == 0 && b == 0);
        coefficients[index].last = (t == BATCH_TONES - 1 && b == 25);
        coefficients[index].update = update;
        coefficients[index].batch = batch;
        coefficients[index].tone = t;
        coefficients[index].beat = b;
      end
    end
  endfunction

  // stage a batch and, if it will run, its expected results
  function automatic void stage_batch(int update, int batch, bit expect_results);
    est_beat_t estimates[BATCH_BEATS];
    coef_beat_t coefficients[DRAIN_BEATS];
    logic [1:0] flags;
    build_batch(update_config[update], update, batch, tone_kind, estimates, coefficients, flags);
    foreach (estimates[i]) begin
      estimates[i].drains = expect_results;
      est_stage.push_back(estimates[i]);
    end
    if (expect_results) begin
      update_flags[update] |= flags;
      foreach (coefficients[i]) coef_stage.push_back(coefficients[i]);
    end
  endfunction

  // junk beats of an update, never part of a batch
  function automatic void stage_junk(int update, int count, bit last_at_end);
    est_beat_t beat;
    for (int i = 0; i < count; i++) begin
      beat.data = {rng32(), rng32()};
      beat.first = 1'b0;
      beat.last = last_at_end && (i == count - 1);
      beat.update = update;
      beat.batch = -1;
      beat.drains = 1'b0;
      est_stage.push_back(beat);
    end
  endfunction

endpackage

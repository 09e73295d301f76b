// Feeder unit testbench

`timescale 1ns/1ps

module tb_pce_feeder;
  import pce_pkg::*;

  localparam int FEED_LATENCY = 9;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  always #3.333 clk = ~clk;

  logic                  update_start = 1'b0;
  logic [7:0]            batch_last = '0;
  logic [23:0]           order = '0;
  logic                  est_valid = 1'b0;
  logic                  est_ready;
  logic                  est_first = 1'b0;
  logic                  est_last = 1'b0;
  logic [63:0]           est_data = '0;
  logic                  batch_start = 1'b0;
  logic                  batch_bank = 1'b0;
  logic                  tone_start = 1'b0;
  logic                  tone_bank = 1'b0;
  logic [3:0]            tone_index = '0;
  logic [1:0][1:0]       ram_enable;
  logic [1:0][1:0]       ram_write;
  logic [1:0][1:0][7:0]  ram_address;
  logic [1:0][1:0][63:0] ram_write_data;
  logic [1:0][1:0][63:0] ram_read_data;
  logic                  fwd_valid;
  logic [31:0]           fwd_data;
  link_tag_t             fwd_tag;
  logic [1:0]            bank_ready;
  logic                  frame_error;
  logic [31:0]           discards;

  pce_feeder dut (
    .clk(clk), .rst_n(rst_n), .scan_en(1'b0),
    .update_start(update_start), .batch_last(batch_last), .order(order),
    .est_valid(est_valid), .est_ready(est_ready), .est_first(est_first), .est_last(est_last), .est_data(est_data),
    .batch_start(batch_start), .batch_bank(batch_bank),
    .tone_start(tone_start), .tone_bank(tone_bank), .tone_index(tone_index),
    .ram_enable(ram_enable), .ram_write(ram_write), .ram_address(ram_address),
    .ram_write_data(ram_write_data), .ram_read_data(ram_read_data),
    .fwd_valid(fwd_valid), .fwd_data(fwd_data), .fwd_tag(fwd_tag),
    .bank_ready(bank_ready), .frame_error(frame_error), .discards(discards)
  );

  for (genvar bank = 0; bank < 2; bank++) begin : g_bank
    for (genvar ram = 0; ram < 2; ram++) begin : g_ram
      pce_sram #(.MASKED(1'b0), .MASK_GROUPS(1)) u_ram (
        .clk(clk), .rst_n(rst_n),
        .enable(ram_enable[bank][ram]), .write(ram_write[bank][ram]),
        .address(ram_address[bank][ram]), .write_data(ram_write_data[bank][ram]),
        .write_mask(1'b1), .read_data(ram_read_data[bank][ram])
      );
    end
  end

  // deliberately wrong expectations, one check at a time
  string wrong = "";
  int errors = 0;
  int cycle = 0;
  always @(posedge clk) cycle <= cycle + 1;

  function automatic bit flip(string name);
    return wrong == name;
  endfunction

  task automatic fail(string what);
    errors++;
    $error("FAIL %s at cycle %0d", what, cycle);
  endtask

  // estimate element of a batch
  function automatic logic [31:0] element(int batch_id, int tone, int row, int column);
    logic [31:0] value;
    value = 32'(batch_id * 7919 + tone * 104729 + row * 1299709 + column * 15485863);
    value = value ^ (value << 13);
    value = value ^ (value >> 7);
    return value ^ (value << 17);
  endfunction

  // beats to send, each {first, last, data}
  typedef struct {
    bit first;
    bit last;
    logic [63:0] data;
  } beat_t;
  beat_t beats[$];
  bit gaps = 1'b1;

  task automatic queue_batch(int batch_id, bit with_first, int last_at);
    for (int index = 0; index < 512; index++) begin
      beat_t beat;
      int tone = index / 32;
      int word = index % 32;
      beat.first = with_first && index == 0;
      beat.last = (index == last_at);
      beat.data = {element(batch_id, tone, word / 4, 2 * (word % 4) + 1), element(batch_id, tone, word / 4, 2 * (word % 4))};
      beats.push_back(beat);
    end
  endtask

  task automatic queue_noise(int count);
    for (int index = 0; index < count; index++) begin
      beat_t beat;
      beat.first = 1'b0;
      beat.last = (index % 5 == 2);
      beat.data = {$urandom, $urandom};
      beats.push_back(beat);
    end
  endtask

  // drive the stream with random gaps
  int accepted = 0;
  initial begin : driver
    bit fire;
    forever begin
      @(posedge clk);
      fire = est_valid && est_ready;
      #1;
      if (fire) begin
        void'(beats.pop_front());
        accepted++;
      end
      if (beats.size() > 0 && (!gaps || ($urandom % 4) != 0)) begin
        est_valid <= 1'b1;
        est_first <= beats[0].first;
        est_last <= beats[0].last;
        est_data <= beats[0].data;
      end else if (fire || !est_valid) begin
        est_valid <= 1'b0;
      end
    end
  end

  // Keep valid and the beat while it waits. The loop above only lowers
  // valid after an accept, and it re-reads the head of the queue.
  always @(posedge clk) begin
    if (rst_n && est_valid && !est_ready && beats.size() > 0) begin
      if (est_data !== beats[0].data) begin
        fail("stream driver changed a waiting beat");
      end
    end
  end

  // expected elements on the link
  typedef struct {
    logic [31:0] data;
    link_tag_t tag;
    int due;
  } element_t;
  element_t expected[$];
  int frame_errors = 0;

  always @(posedge clk) begin
    if (frame_error) begin
      frame_errors++;
    end
  end

  always @(posedge clk) begin
    if (rst_n && fwd_valid) begin
      if (expected.size() == 0) begin
        fail("element with none expected");
      end else begin
        element_t want;
        want = expected.pop_front();
        if (fwd_data !== (want.data ^ {31'd0, flip("data")})) begin
          fail($sformatf("data %h, expected %h (tone %0d row %0d)", fwd_data, want.data, want.tag.tone, want.tag.index));
        end
        if (fwd_tag !== (want.tag ^ {9'd0, flip("tag")})) begin
          fail($sformatf("tag %h, expected %h", fwd_tag, want.tag));
        end
        if (want.due >= 0 && cycle != want.due + (flip("timing") ? 1 : 0)) begin
          fail($sformatf("pivot at cycle %0d, expected %0d", cycle, want.due));
        end
      end
    end
  end

  // Drive inputs just after the edge, so that no simulator sees them at it
  task automatic step();
    @(posedge clk);
    #1;
  endtask

  function automatic logic [2:0] column_of(logic [23:0] table_value, int column);
    return table_value[3*column +: 3];
  endfunction

  // feed one tone as the sequencer does, with its expected elements
  task automatic feed_tone(int batch_id, bit bank, int tone);
    int start_cycle;
    step();
    tone_start <= 1'b1;
    tone_bank <= bank;
    tone_index <= 4'(tone);
    start_cycle = cycle;
    for (int row = 0; row < 8; row++) begin
      for (int index = 0; index < 9 + row; index++) begin
        element_t want;
        want.tag.bank = bank;
        want.tag.tone = 4'(tone);
        want.tag.index = 3'(row);
        want.tag.kind = (index == 0) ? KIND_PIVOT : KIND_ROW;
        want.due = (index == 0) ? start_cycle + ROW_CYCLES * row + FEED_LATENCY : -1;
        if (index < 8) begin
          want.data = element(batch_id, tone, row, column_of(order, index));
        end else begin
          want.data = (index - 8 == row) ? 32'h0000_1000 : 32'h0;
        end
        expected.push_back(want);
      end
    end
    step();
    tone_start <= 1'b0;
    repeat (SLOT_CYCLES - 2) step();
  endtask

  task automatic feed_batch(int batch_id, bit bank);
    int wait_cycles = 0;
    while (!bank_ready[bank]) begin
      step();
      wait_cycles++;
      if (wait_cycles > 20000) begin
        fail($sformatf("bank %0d never became ready", bank));
        return;
      end
    end
    step();
    batch_start <= 1'b1;
    batch_bank <= bank;
    step();
    batch_start <= 1'b0;
    if (bank_ready[bank] !== flip("ready")) begin
      fail("bank still offered after its batch started");
    end
    for (int tone = 0; tone < 16; tone++) begin
      feed_tone(batch_id, bank, tone);
    end
    repeat (40) step();
    if (expected.size() != 0) begin
      fail($sformatf("%0d elements never sent", expected.size()));
    end
    if (dut.bank_full[bank] !== flip("release")) begin
      fail($sformatf("bank %0d not released after its last tone", bank));
    end
  endtask

  task automatic start_update(int last);
    step();
    batch_last <= 8'(last);
    update_start <= 1'b1;
    step();
    update_start <= 1'b0;
  endtask

  task automatic wait_drained();
    int limit = 0;
    while (beats.size() > 0 && limit < 20000) begin
      step();
      limit++;
    end
    repeat (4) step();
  endtask

  task automatic expect_value(string name, int got, int want);
    if (got != want + (flip(name) ? 1 : 0)) begin
      fail($sformatf("%s is %0d, expected %0d", name, got, want));
    end
  endtask

  initial begin
    void'($value$plusargs("wrong=%s", wrong));
    order = {3'd0, 3'd6, 3'd5, 3'd1, 3'd7, 3'd1, 3'd4, 3'd3};
    repeat (5) step();
    rst_n <= 1'b1;
    repeat (5) step();

    // clean update of two batches with leading noise
    $display("feeder: clean update of two batches");
    expect_value("ready_idle", est_ready, 0);
    start_update(1);
    queue_noise(7);
    queue_batch(100, 1'b1, 511);
    queue_batch(101, 1'b0, 511);
    feed_batch(100, 1'b0);
    feed_batch(101, 1'b1);
    wait_drained();
    expect_value("discards", discards, 7);
    expect_value("frame", frame_errors, 0);
    expect_value("ready_complete", est_ready, 0);

    // early est_last, then a clean update
    $display("feeder: est_last early");
    start_update(0);
    queue_batch(200, 1'b1, 300);
    queue_noise(20);
    wait_drained();
    expect_value("frame", frame_errors, 1);
    expect_value("discards", discards, 211 + 20);
    expect_value("ready_discard", est_ready, 1);
    expect_value("dropped", bank_ready, 0);
    start_update(0);
    queue_batch(201, 1'b1, 511);
    feed_batch(201, 1'b0);
    wait_drained();
    expect_value("frame", frame_errors, 1);

    // missing est_last
    $display("feeder: est_last missing");
    start_update(1);
    queue_batch(300, 1'b1, -1);
    queue_noise(10);
    wait_drained();
    expect_value("frame", frame_errors, 2);
    expect_value("discards", discards, 10);
    start_update(0);
    queue_batch(301, 1'b1, 511);
    feed_batch(301, 1'b0);
    wait_drained();

    // late est_last, after a complete first batch that is then dropped
    $display("feeder: est_last late, full bank dropped");
    start_update(3);
    queue_batch(400, 1'b1, 511);
    queue_batch(401, 1'b0, 512);
    for (int index = 0; index < 3; index++) begin
      beat_t beat;
      beat.first = 1'b0;
      beat.last = (index == 0);
      beat.data = '0;
      beats.push_back(beat);
    end
    wait_drained();
    expect_value("frame", frame_errors, 3);
    expect_value("dropped", bank_ready, 0);
    expect_value("discards", discards, 3);
    start_update(0);
    queue_batch(402, 1'b1, 511);
    feed_batch(402, 1'b0);
    wait_drained();

    // est_first out of place, with the first batch already started
    $display("feeder: est_first on a later beat");
    start_update(3);
    queue_batch(500, 1'b1, 511);
    queue_batch(501, 1'b1, 511);
    feed_batch(500, 1'b0);
    wait_drained();
    expect_value("frame", frame_errors, 4);
    expect_value("discards", discards, 511);
    start_update(0);
    queue_batch(502, 1'b1, 511);
    feed_batch(502, 1'b0);
    wait_drained();
    expect_value("frame", frame_errors, 4);

    // est_last early in batch 1 while batch 0 is read, then a clean update
    $display("feeder: est_last early in the second batch");
    start_update(1);
    queue_batch(600, 1'b1, 511);
    queue_batch(601, 1'b0, 102);
    feed_batch(600, 1'b0);
    wait_drained();
    expect_value("frame", frame_errors, 5);
    expect_value("discards", discards, 409);
    expect_value("dropped", bank_ready, 0);
    start_update(0);
    queue_noise(4);
    queue_batch(602, 1'b1, 511);
    feed_batch(602, 1'b0);
    wait_drained();
    expect_value("frame", frame_errors, 5);
    expect_value("discards", discards, 4);

    // Beats offered after a framing error but before the next start are
    // still discarded, so a source must hold the next update until then.
    $display("feeder: beats before the start that follows a framing error");
    start_update(0);
    queue_batch(700, 1'b1, 40);
    wait_drained();
    expect_value("frame", frame_errors, 6);
    queue_batch(701, 1'b1, 511);
    wait_drained();
    expect_value("discards", discards, 471 + 512);
    expect_value("ready_discard", est_ready, 1);
    start_update(0);
    expect_value("discards_cleared", discards, 0);
    queue_batch(702, 1'b1, 511);
    feed_batch(702, 1'b0);
    wait_drained();
    expect_value("frame", frame_errors, 6);
    expect_value("discards", discards, 0);

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL (%0d errors)", errors);
    end
    $finish;
  end

  initial begin
    #20ms;
    $display("BENCH FAIL (watchdog)");
    $finish;
  end

endmodule

// Writer and scaler unit testbench

`timescale 1ns/1ps

module tb_pce_writer;
  import pce_pkg::*;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  always #3.333 clk = ~clk;

  logic [2:0]              scale = 3'd3;
  logic [3:0]              tile_valid = '0;
  logic [3:0][31:0]        tile_data = '0;
  result_tag_t [3:0]       tile_tag = '0;
  logic [3:0]              scaled_valid;
  logic [3:0][31:0]        scaled_data;
  result_tag_t [3:0]       scaled_tag;
  logic                    batch_start = 1'b0;
  logic                    batch_bank = 1'b0;
  logic                    batch_first = 1'b0;
  logic [1:0][3:0]         ram_enable;
  logic [1:0][3:0]         ram_write;
  logic [1:0][3:0][7:0]    ram_address;
  logic [1:0][3:0][63:0]   ram_write_data;
  logic [1:0][3:0][1:0]    ram_write_mask;
  logic [1:0][3:0][63:0]   ram_read_data;
  logic                    coef_sym_strobe = 1'b0;
  logic                    coef_valid;
  logic                    coef_ready = 1'b0;
  logic                    coef_first;
  logic                    coef_last;
  logic [127:0]            coef_data;
  logic [1:0]              bank_free;
  logic                    bank_complete;
  logic                    flag_sat;
  logic                    flag_singular;
  logic [31:0]             strobe_misses;

  pce_scaler u_scaler (
    .clk(clk), .rst_n(rst_n), .scale(scale),
    .in_valid(tile_valid), .in_data(tile_data), .in_tag(tile_tag),
    .out_valid(scaled_valid), .out_data(scaled_data), .out_tag(scaled_tag)
  );

  pce_writer dut (
    .clk(clk), .rst_n(rst_n), .scan_en(1'b0),
    .batch_start(batch_start), .batch_bank(batch_bank), .batch_first(batch_first),
    .res_valid(scaled_valid), .res_data(scaled_data), .res_tag(scaled_tag),
    .ram_enable(ram_enable), .ram_write(ram_write), .ram_address(ram_address),
    .ram_write_data(ram_write_data), .ram_write_mask(ram_write_mask), .ram_read_data(ram_read_data),
    .coef_sym_strobe(coef_sym_strobe), .coef_valid(coef_valid), .coef_ready(coef_ready),
    .coef_first(coef_first), .coef_last(coef_last), .coef_data(coef_data),
    .bank_free(bank_free), .bank_complete(bank_complete),
    .flag_sat(flag_sat), .flag_singular(flag_singular), .strobe_misses(strobe_misses)
  );

  for (genvar bank = 0; bank < 2; bank++) begin : g_bank
    for (genvar ram = 0; ram < 4; ram++) begin : g_ram
      pce_sram #(.MASK_GROUPS(2)) u_ram (
        .clk(clk), .rst_n(rst_n),
        .enable(ram_enable[bank][ram]), .write(ram_write[bank][ram]),
        .address(ram_address[bank][ram]), .write_data(ram_write_data[bank][ram]),
        .write_mask(ram_write_mask[bank][ram]), .read_data(ram_read_data[bank][ram])
      );
    end
  end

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

  task automatic step();
    @(posedge clk);
    #1;
  endtask

  task automatic expect_value(string name, longint got, longint want);
    if (got != want + (flip(name) ? 1 : 0)) begin
      fail($sformatf("%s is %0d, expected %0d", name, got, want));
    end
  endtask

  // tile results of each batch, by bank, tile, tone and half
  logic [31:0] result_value [2][4][16][26];

  // Round one component the way the specification's rnd() does. The
  // deliberate error truncates instead.
  function automatic logic [15:0] scaled(logic [15:0] value, int shift);
    int widened;
    widened = int'($signed(value));
    if (shift == 0) begin
      return value;
    end
    if (flip("scale")) begin
      return 16'(widened >>> shift);
    end
    return 16'((widened + (1 << (shift - 1))) >>> shift);
  endfunction

  function automatic logic [31:0] stored(int bank, int tile, int tone, int half);
    logic [31:0] value;
    value = result_value[bank][tile][tone][half];
    if (half >= 16 && half <= 24) begin
      return {scaled(value[31:16], scale), scaled(value[15:0], scale)};
    end
    return value;
  endfunction

  // send one batch of results from the four tiles in random order
  int sat_flags = 0;
  int singular_flags = 0;
  int complete_pulses = 0;
  int sat_pulses = 0;
  int singular_pulses = 0;

  always @(posedge clk) begin
    complete_pulses <= complete_pulses + int'(bank_complete);
    sat_pulses <= sat_pulses + int'(flag_sat);
    singular_pulses <= singular_pulses + int'(flag_singular);
  end

  task automatic send_batch(bit bank, bit sat_on, bit singular_on);
    int order_list [4][$];
    int flags_seen [4][16];
    for (int tile = 0; tile < 4; tile++) begin
      for (int tone = 0; tone < 16; tone++) begin
        flags_seen[tile][tone] = 0;
        for (int half = 0; half < 26; half++) begin
          logic [31:0] value;
          value = $urandom;
          if (half == 25) begin
            value = {30'd0, singular_on && tile == 1 && tone == 3, sat_on && tile == 2 && tone == 7};
          end
          if (tone == 0 && half == 16) begin
            value = 32'h8000_7FFF;
          end
          if (tone == 0 && half == 17) begin
            value = 32'hFFFC_0004;
          end
          result_value[bank][tile][tone][half] = value;
          if (half < 25) begin
            order_list[tile].push_back(tone * 32 + half);
          end
        end
      end
      order_list[tile].shuffle();
    end
    // Insert each tone's flags after its last other half, as a tile does.
    for (int tile = 0; tile < 4; tile++) begin
      int remaining [16];
      int final_list [$];
      for (int tone = 0; tone < 16; tone++) begin
        remaining[tone] = 25;
      end
      foreach (order_list[tile][index]) begin
        int tone = order_list[tile][index] / 32;
        final_list.push_back(order_list[tile][index]);
        remaining[tone]--;
        if (remaining[tone] == 0) begin
          final_list.push_back(tone * 32 + 25);
        end
      end
      order_list[tile] = final_list;
    end
    while (order_list[0].size() + order_list[1].size() + order_list[2].size() + order_list[3].size() > 0) begin
      for (int tile = 0; tile < 4; tile++) begin
        tile_valid[tile] = 1'b0;
        if (order_list[tile].size() > 0 && ($urandom % 3) != 0) begin
          int code;
          code = order_list[tile].pop_front();
          tile_valid[tile] = 1'b1;
          tile_tag[tile].bank = bank;
          tile_tag[tile].tone = 4'(code / 32);
          tile_tag[tile].half = 5'(code % 32);
          tile_data[tile] = result_value[bank][tile][code / 32][code % 32];
        end
      end
      step();
    end
    tile_valid = '0;
    repeat (8) step();
  endtask

  task automatic start_batch(bit bank, bit first);
    batch_start = 1'b1;
    batch_bank = bank;
    batch_first = first;
    step();
    batch_start = 1'b0;
    step();
  endtask

  task automatic strobe();
    coef_sym_strobe = 1'b1;
    step();
    coef_sym_strobe = 1'b0;
  endtask

  // check the drained beats
  int beat_index = 0;
  int drain_bank = 0;
  bit drain_first = 1'b0;
  int ready_mode = 0;
  bit held_valid = 1'b0;
  logic [127:0] held_data;
  int first_valid_cycle = -1;
  int last_beat_cycle = -1;

  always @(posedge clk) begin
    if (rst_n && coef_valid) begin
      int tone;
      int word;
      int pair;
      logic [127:0] want;
      if (first_valid_cycle < 0) begin
        first_valid_cycle = cycle;
      end
      tone = (beat_index / 2) / 13;
      word = (beat_index / 2) % 13;
      pair = beat_index % 2;
      want = {stored(drain_bank, 2 * pair + 1, tone, 2 * word + 1), stored(drain_bank, 2 * pair + 1, tone, 2 * word),
              stored(drain_bank, 2 * pair, tone, 2 * word + 1), stored(drain_bank, 2 * pair, tone, 2 * word)};
      if (flip("data")) begin
        want[0] = ~want[0];
      end
      if (held_valid && ((coef_data !== held_data) != flip("hold"))) begin
        fail("data changed while waiting for ready");
      end
      if (coef_data !== want) begin
        fail($sformatf("beat %0d data %h, expected %h", beat_index, coef_data, want));
      end
      if (coef_first !== ((beat_index == 0 && drain_first) ^ flip("first"))) begin
        fail($sformatf("beat %0d coef_first %b", beat_index, coef_first));
      end
      if (coef_last !== ((beat_index == 415) ^ flip("last"))) begin
        fail($sformatf("beat %0d coef_last %b", beat_index, coef_last));
      end
      if (coef_ready) begin
        beat_index++;
        held_valid = 1'b0;
        last_beat_cycle = cycle;
      end else begin
        held_valid = 1'b1;
        held_data = coef_data;
      end
    end else if (held_valid) begin
      fail("coef_valid fell before the beat was accepted");
      held_valid = 1'b0;
    end
  end

  always @(posedge clk) begin
    #1;
    case (ready_mode)
      0: coef_ready = 1'b0;
      1: coef_ready = ($urandom % 3) != 0;
      default: coef_ready = 1'b1;
    endcase
  end

  task automatic drain(int bank, bit first, int mode);
    int limit = 0;
    beat_index = 0;
    drain_bank = bank;
    drain_first = first;
    first_valid_cycle = -1;
    ready_mode = mode;
    strobe();
    while (beat_index < 416 && limit < 10000) begin
      step();
      limit++;
    end
    repeat (3) step();
    ready_mode = 0;
    expect_value("beats", beat_index, 416);
  endtask

  initial begin
    void'($value$plusargs("wrong=%s", wrong));
    repeat (3) step();
    rst_n = 1'b1;
    repeat (3) step();

    $display("writer: strobe with no bank complete");
    strobe();
    repeat (3) step();
    expect_value("miss", strobe_misses, 1);
    expect_value("free", bank_free, 3);

    $display("writer: fill bank 0, then bank 1");
    start_batch(1'b0, 1'b1);
    send_batch(1'b0, 1'b1, 1'b0);
    expect_value("complete", complete_pulses, 1);
    expect_value("flags", sat_pulses * 10 + singular_pulses, 10);
    start_batch(1'b1, 1'b0);
    send_batch(1'b1, 1'b0, 1'b1);
    expect_value("complete", complete_pulses, 2);
    expect_value("flags", sat_pulses * 10 + singular_pulses, 11);
    expect_value("free", bank_free, 0);

    $display("writer: drain the older bank under backpressure");
    fork
      drain(0, 1'b1, 1);
      begin
        repeat (30) step();
        strobe();
      end
    join
    expect_value("miss", strobe_misses, 2);
    expect_value("free", bank_free, 1);

    $display("writer: drain bank 1 with ready held high");
    drain(1, 1'b0, 2);
    expect_value("gapfree", last_beat_cycle - first_valid_cycle, 415);
    expect_value("free", bank_free, 3);

    $display("writer: refill bank 0 at scale 0");
    scale = 3'd0;
    start_batch(1'b0, 1'b0);
    send_batch(1'b0, 1'b0, 1'b0);
    drain(0, 1'b0, 1);
    expect_value("complete", complete_pulses, 3);

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL (%0d errors)", errors);
    end
    $finish;
  end

  initial begin
    #5ms;
    $display("BENCH FAIL (watchdog)");
    $finish;
  end

endmodule

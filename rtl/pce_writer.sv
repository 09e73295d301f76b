// Output bank writer and drain

module pce_writer
  import pce_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        scan_en,

  // batch starts from the sequencer
  input  logic                        batch_start,
  input  logic                        batch_bank,
  input  logic                        batch_first,

  // scaled results
  input  logic [3:0]                  res_valid,
  input  logic [3:0][31:0]            res_data,
  input  result_tag_t [3:0]           res_tag,

  // output banks
  output logic [1:0][3:0]             ram_enable,
  output logic [1:0][3:0]             ram_write,
  output logic [1:0][3:0][7:0]        ram_address,
  output logic [1:0][3:0][63:0]       ram_write_data,
  output logic [1:0][3:0][1:0]        ram_write_mask,
  input  logic [1:0][3:0][63:0]       ram_read_data,

  // coefficient stream
  input  logic                        coef_sym_strobe,
  output logic                        coef_valid,
  input  logic                        coef_ready,
  output logic                        coef_first,
  output logic                        coef_last,
  output logic [127:0]                coef_data,

  // status
  output logic [1:0]                  bank_free,
  output logic                        bank_complete,
  output logic                        flag_sat,
  output logic                        flag_singular,
  output logic [31:0]                 strobe_misses
);

  localparam int READ_LATENCY = 3;
  localparam int QUEUE_ENTRIES = 3;
  localparam int HALVES_PER_BANK = 4 * TONES_PER_BATCH * HALVES_PER_TONE;
  localparam int WORDS_PER_BANK = TONES_PER_BATCH * WORDS_PER_TONE;
  localparam int BEATS_PER_BANK = 2 * WORDS_PER_BANK;

  typedef enum logic [1:0] {
    BANK_FREE = 2'd0,
    BANK_FILLING = 2'd1,
    BANK_COMPLETE = 2'd2,
    BANK_DRAINING = 2'd3
  } bank_state_t;

  bank_state_t [1:0] bank_state;
  logic [1:0]        bank_first;
  logic [1:0][10:0]  halves_written;
  logic [1:0][2:0]   halves_now;
  logic [1:0]        bank_done_now;
  logic              older_bank;

  logic              strobe_q;
  logic              last_accepted_q;
  logic [1:0]        bank_done_q;
  logic [1:0]        bank_waiting;
  logic              drain_active;
  logic              drain_bank;
  logic              drain_bank_next;
  logic              sat_now;
  logic              singular_now;
  logic [7:0]        read_address;
  logic              read_issue;
  logic [1:0]        outstanding;
  logic [READ_LATENCY-1:0] read_pending;
  logic              queue_push;
  logic              queue_pop;
  logic [1:0]        queue_write_index;
  logic [1:0]        queue_read_index;
  logic [1:0]        queue_count;
  logic [QUEUE_ENTRIES-1:0][255:0] queue_data;
  logic [255:0]      returned_word;
  logic [255:0]      head_word;
  logic              data_clk;
  logic              beat_half;
  logic [8:0]        beat_count;
  logic              output_load;
  logic              last_accepted;
  logic              drain_start;
  logic              strobe_miss;

  // write every result into its bank
  always_comb begin
    for (int bank = 0; bank < 2; bank++) begin
      for (int tile = 0; tile < 4; tile++) begin
        ram_enable[bank][tile] = 1'b0;
        ram_write[bank][tile] = 1'b0;
        ram_address[bank][tile] = read_address;
        ram_write_data[bank][tile] = {res_data[tile], res_data[tile]};
        ram_write_mask[bank][tile] = res_tag[tile].half[0] ? 2'b10 : 2'b01;
        if (res_valid[tile] && res_tag[tile].bank == bank[0]) begin
          ram_enable[bank][tile] = 1'b1;
          ram_write[bank][tile] = 1'b1;
          ram_address[bank][tile] = {4'd0, res_tag[tile].tone} * 8'd13 + {4'd0, res_tag[tile].half[4:1]};
        end else if (read_issue && drain_bank == bank[0]) begin
          ram_enable[bank][tile] = 1'b1;
        end
      end
    end
  end

  // count the halves that reach each bank
  always_comb begin
    for (int bank = 0; bank < 2; bank++) begin
      halves_now[bank] = '0;
      for (int tile = 0; tile < 4; tile++) begin
        halves_now[bank] = halves_now[bank] + 3'(res_valid[tile] && res_tag[tile].bank == bank[0]);
      end
      bank_done_now[bank] = (bank_state[bank] == BANK_FILLING)
                            && (halves_written[bank] + 11'(halves_now[bank]) == 11'(HALVES_PER_BANK));
    end
  end

  // collect the tone flags
  always_comb begin
    sat_now = 1'b0;
    singular_now = 1'b0;
    for (int tile = 0; tile < 4; tile++) begin
      if (res_valid[tile] && res_tag[tile].half == FLAGS_HALF) begin
        sat_now = sat_now | res_data[tile][0];
        singular_now = singular_now | res_data[tile][1];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      flag_sat <= 1'b0;
      flag_singular <= 1'b0;
    end else begin
      flag_sat <= sat_now;
      flag_singular <= singular_now;
    end
  end

  // Choose the drain at a strobe. The strobe is judged against the state at
  // the start of its own cycle: a drain whose last beat was accepted in that
  // cycle was still running, and a bank whose last half was written in that
  // cycle was not yet complete.
  always_comb begin
    for (int bank = 0; bank < 2; bank++) begin
      bank_waiting[bank] = (bank_state[bank] == BANK_COMPLETE) && !bank_done_q[bank];
    end
  end
  assign drain_start = strobe_q && !drain_active && !last_accepted_q && (|bank_waiting);
  assign strobe_miss = strobe_q && !drain_start;
  assign last_accepted = coef_valid && coef_ready && coef_last;

  // track the state of each bank
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bank_state <= {BANK_FREE, BANK_FREE};
      bank_first <= '0;
      halves_written <= '0;
      older_bank <= 1'b0;
      bank_complete <= 1'b0;
    end else begin
      bank_complete <= |bank_done_now;
      for (int bank = 0; bank < 2; bank++) begin
        if (batch_start && batch_bank == bank[0]) begin
          bank_state[bank] <= BANK_FILLING;
          bank_first[bank] <= batch_first;
          halves_written[bank] <= '0;
        end else if (bank_done_now[bank]) begin
          bank_state[bank] <= BANK_COMPLETE;
          halves_written[bank] <= '0;
        end else if (bank_state[bank] == BANK_FILLING) begin
          halves_written[bank] <= halves_written[bank] + 11'(halves_now[bank]);
        end else if (drain_start && drain_bank_next == bank[0]) begin
          bank_state[bank] <= BANK_DRAINING;
        end else if (last_accepted && drain_bank == bank[0]) begin
          bank_state[bank] <= BANK_FREE;
        end
      end
      // the older bank is the one that completed first
      if (bank_done_now[0]) begin
        older_bank <= (bank_state[1] == BANK_COMPLETE);
      end else if (bank_done_now[1]) begin
        older_bank <= (bank_state[0] != BANK_COMPLETE);
      end
    end
  end

  always_comb begin
    for (int bank = 0; bank < 2; bank++) begin
      bank_free[bank] = (bank_state[bank] == BANK_FREE);
    end
  end

  // register the strobe with the events of its cycle, and count misses
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      strobe_q <= 1'b0;
      last_accepted_q <= 1'b0;
      bank_done_q <= '0;
      strobe_misses <= '0;
    end else begin
      strobe_q <= coef_sym_strobe;
      last_accepted_q <= last_accepted;
      bank_done_q <= bank_done_now;
      if (strobe_miss && strobe_misses != '1) begin
        strobe_misses <= strobe_misses + 32'd1;
      end
    end
  end

  // Pick the bank for the next drain. With both banks waiting the older one
  // goes first.
  always_comb begin
    if (bank_waiting[0] && bank_waiting[1]) begin
      drain_bank_next = older_bank;
    end else begin
      drain_bank_next = bank_waiting[1];
    end
  end

  // issue reads while the queue has room
  assign read_issue = drain_active && (read_address != 8'(WORDS_PER_BANK)) && (outstanding != 2'(QUEUE_ENTRIES));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drain_active <= 1'b0;
      drain_bank <= 1'b0;
      read_address <= '0;
      read_pending <= '0;
      outstanding <= '0;
    end else begin
      read_pending <= {read_pending[READ_LATENCY-2:0], read_issue};
      outstanding <= outstanding + 2'(read_issue) - 2'(queue_pop);
      if (drain_start) begin
        drain_active <= 1'b1;
        drain_bank <= drain_bank_next;
        read_address <= '0;
      end else if (last_accepted) begin
        drain_active <= 1'b0;
      end else if (read_issue) begin
        read_address <= read_address + 8'd1;
      end
    end
  end

  // queue the returned words
  assign queue_push = read_pending[READ_LATENCY-1];
  assign returned_word = {ram_read_data[drain_bank][3], ram_read_data[drain_bank][2],
                          ram_read_data[drain_bank][1], ram_read_data[drain_bank][0]};

  for (genvar entry = 0; entry < QUEUE_ENTRIES; entry++) begin : g_queue
    logic entry_clk;

    pce_cgate u_cgate (
      .clk(clk),
      .enable(queue_push && queue_write_index == 2'(entry)),
      .test_enable(scan_en),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      queue_data[entry] <= returned_word;
    end
  end

  // move the queue pointers
  assign output_load = (!coef_valid || coef_ready) && queue_count != 2'd0;
  assign queue_pop = output_load && beat_half;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_write_index <= '0;
      queue_read_index <= '0;
      queue_count <= '0;
    end else begin
      queue_count <= queue_count + 2'(queue_push) - 2'(queue_pop);
      if (queue_push) begin
        queue_write_index <= (queue_write_index == 2'(QUEUE_ENTRIES - 1)) ? 2'd0 : queue_write_index + 2'd1;
      end
      if (queue_pop) begin
        queue_read_index <= (queue_read_index == 2'(QUEUE_ENTRIES - 1)) ? 2'd0 : queue_read_index + 2'd1;
      end
    end
  end

  // drive the stream from its own registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      coef_valid <= 1'b0;
      coef_first <= 1'b0;
      coef_last <= 1'b0;
      beat_half <= 1'b0;
      beat_count <= '0;
    end else begin
      if (output_load) begin
        coef_valid <= 1'b1;
        coef_first <= (beat_count == 9'd0) && bank_first[drain_bank];
        coef_last <= (beat_count == 9'(BEATS_PER_BANK - 1));
        beat_half <= ~beat_half;
        beat_count <= (beat_count == 9'(BEATS_PER_BANK - 1)) ? 9'd0 : beat_count + 9'd1;
      end else if (coef_ready) begin
        coef_valid <= 1'b0;
        coef_first <= 1'b0;
        coef_last <= 1'b0;
      end
    end
  end

  always_comb begin
    case (queue_read_index)
      2'd1: head_word = queue_data[1];
      2'd2: head_word = queue_data[2];
      default: head_word = queue_data[0];
    endcase
  end

  // Gate the data register's clock, so that coef_ready, which arrives late,
  // drives one enable instead of 128 register selects.
  pce_cgate u_data_cgate (
    .clk(clk),
    .enable(output_load),
    .test_enable(scan_en),
    .gated_clk(data_clk)
  );

  always_ff @(posedge data_clk) begin
    coef_data <= beat_half ? head_word[255:128] : head_word[127:0];
  end

  // check that results reach only a filling bank and the queue never overflows
  for (genvar tile = 0; tile < 4; tile++) begin : g_check
    assert property (@(posedge clk) disable iff (!rst_n)
      res_valid[tile] |-> bank_state[res_tag[tile].bank] == BANK_FILLING)
      else $error("result for bank %0d, which is not filling", res_tag[tile].bank);
  end

  assert property (@(posedge clk) disable iff (!rst_n) queue_push |-> queue_count != 2'(QUEUE_ENTRIES) || queue_pop)
    else $error("drain queue overflow");

endmodule

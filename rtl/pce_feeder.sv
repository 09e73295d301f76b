// Feeder banks and row feed

module pce_feeder
  import pce_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,

  // update settings from the sequencer
  input  logic                   update_start,
  input  logic [7:0]             batch_last,
  input  logic [23:0]            order,

  // estimate stream
  input  logic                   est_valid,
  output logic                   est_ready,
  input  logic                   est_first,
  input  logic                   est_last,
  input  logic [63:0]            est_data,

  // batch and tone starts from the sequencer
  input  logic                   batch_start,
  input  logic                   batch_bank,
  input  logic                   tone_start,
  input  logic                   tone_bank,
  input  logic [3:0]             tone_index,

  // feeder banks
  output logic [1:0][1:0]        ram_enable,
  output logic [1:0][1:0]        ram_write,
  output logic [1:0][1:0][7:0]   ram_address,
  output logic [1:0][1:0][63:0]  ram_write_data,
  input  logic [1:0][1:0][63:0]  ram_read_data,

  // rows into tile 0
  output logic                   fwd_valid,
  output logic [31:0]            fwd_data,
  output link_tag_t              fwd_tag,

  // status
  output logic [1:0]             bank_ready,
  output logic                   frame_error,
  output logic [31:0]            discards
);

  localparam int READ_LATENCY = 3;
  localparam int PHASE_BITS = $clog2(ROW_CYCLES);
  localparam logic [31:0] IDENTITY_ONE = 32'h0000_1000;

  typedef enum logic [2:0] {
    FILL_IDLE = 3'd0,
    FILL_WAIT_FIRST = 3'd1,
    FILL_RECEIVE = 3'd2,
    FILL_DISCARD = 3'd3,
    FILL_COMPLETE = 3'd4
  } fill_state_t;

  fill_state_t fill_state;
  fill_state_t fill_state_next;
  fill_state_t fill_state_now;
  logic        fill_bank_now;
  logic [8:0]  beat_now;
  logic [7:0]  batches_received_now;
  logic        fill_bank;
  logic        fill_bank_next;
  logic [8:0]  beat;
  logic [8:0]  beat_next;
  logic [7:0]  batches_received;
  logic [7:0]  batches_received_next;
  logic [1:0]  bank_full;
  logic [1:0]  bank_full_next;
  logic [1:0]  bank_reading;
  logic [1:0]  bank_reading_next;
  logic        accept;
  logic        store_beat;
  logic        discard_beat;
  logic        batch_done;
  logic        framing_fault;
  logic        ready_next;

  logic        read_active;
  logic        read_bank;
  logic [3:0]  read_tone;
  logic [2:0]  read_row;
  logic [PHASE_BITS-1:0] read_phase;
  logic        read_request;
  logic [READ_LATENCY-1:0]      capture_valid;
  logic [READ_LATENCY-1:0][1:0] capture_word;
  logic [READ_LATENCY-1:0][2:0] capture_row;
  logic        capture_now;
  logic [1:0]  capture_word_now;
  logic [2:0]  capture_row_now;
  logic        release_now;
  logic [3:0][63:0] row_buffer;
  logic [63:0] returned_word;

  logic        send_active;
  logic [2:0]  send_row;
  logic [3:0]  send_element;
  logic [2:0]  source_column;
  logic [31:0] element_data;

  // classify the offered beat
  assign accept = est_valid && est_ready;

  // A start restarts the fill in the same cycle, so that a beat accepted
  // then is already taken as a beat of the new update.
  always_comb begin
    fill_state_now = update_start ? FILL_WAIT_FIRST : fill_state;
    fill_bank_now = update_start ? 1'b0 : fill_bank;
    beat_now = update_start ? 9'd0 : beat;
    batches_received_now = update_start ? 8'd0 : batches_received;
  end

  always_comb begin
    fill_state_next = fill_state_now;
    fill_bank_next = fill_bank_now;
    beat_next = beat_now;
    batches_received_next = batches_received_now;
    store_beat = 1'b0;
    discard_beat = 1'b0;
    batch_done = 1'b0;
    framing_fault = 1'b0;

    if (accept) begin
      case (fill_state_now)
        FILL_WAIT_FIRST: begin
          if (est_first) begin
            store_beat = 1'b1;
            if (est_last) begin
              framing_fault = 1'b1;
            end else begin
              fill_state_next = FILL_RECEIVE;
              beat_next = 9'd1;
            end
          end else begin
            discard_beat = 1'b1;
          end
        end
        FILL_RECEIVE: begin
          store_beat = 1'b1;
          if (est_first || (est_last != (beat_now == 9'd511))) begin
            framing_fault = 1'b1;
          end else if (est_last) begin
            batch_done = 1'b1;
            beat_next = '0;
            batches_received_next = batches_received_now + 8'd1;
            fill_bank_next = ~fill_bank_now;
            if (batches_received_now == batch_last) begin
              fill_state_next = FILL_COMPLETE;
            end
          end else begin
            beat_next = beat_now + 9'd1;
          end
        end
        FILL_DISCARD: begin
          discard_beat = 1'b1;
        end
        default: begin
        end
      endcase
      if (framing_fault) begin
        fill_state_next = FILL_DISCARD;
      end
    end
  end

  // Track the banks. At a framing error every full bank whose batch has not
  // started is dropped, so that no later batch lands on the wrong tones.
  always_comb begin
    bank_full_next = bank_full;
    bank_reading_next = bank_reading;
    for (int bank = 0; bank < 2; bank++) begin
      if (batch_done && fill_bank_now == bank[0]) begin
        bank_full_next[bank] = 1'b1;
      end
      if (batch_start && batch_bank == bank[0]) begin
        bank_reading_next[bank] = 1'b1;
      end
      if (release_now && read_bank == bank[0]) begin
        bank_full_next[bank] = 1'b0;
        bank_reading_next[bank] = 1'b0;
      end
      if (framing_fault && !bank_reading_next[bank]) begin
        bank_full_next[bank] = 1'b0;
      end
    end
  end

  // offer ready for the next cycle
  always_comb begin
    case (fill_state_next)
      FILL_WAIT_FIRST,
      FILL_RECEIVE: ready_next = !bank_full_next[fill_bank_next];
      FILL_DISCARD: ready_next = 1'b1;
      default: ready_next = 1'b0;
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fill_state <= FILL_IDLE;
      fill_bank <= 1'b0;
      beat <= '0;
      batches_received <= '0;
      bank_full <= '0;
      bank_reading <= '0;
      est_ready <= 1'b0;
      frame_error <= 1'b0;
      discards <= '0;
    end else begin
      fill_state <= fill_state_next;
      fill_bank <= fill_bank_next;
      beat <= beat_next;
      batches_received <= batches_received_next;
      bank_full <= bank_full_next;
      bank_reading <= bank_reading_next;
      est_ready <= ready_next;
      frame_error <= framing_fault;
      if (update_start) begin
        discards <= 32'(discard_beat);
      end else if (discard_beat && discards != '1) begin
        discards <= discards + 32'd1;
      end
    end
  end

  assign bank_ready = bank_full & ~bank_reading;

  // step through the rows of a tone
  assign read_request = read_active && (read_phase < PHASE_BITS'(4));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_active <= 1'b0;
      read_bank <= 1'b0;
      read_tone <= '0;
      read_row <= '0;
      read_phase <= '0;
    end else begin
      if (tone_start) begin
        read_active <= 1'b1;
        read_bank <= tone_bank;
        read_tone <= tone_index;
        read_row <= '0;
        read_phase <= '0;
      end else if (read_active) begin
        if (read_row == 3'd7 && read_phase == PHASE_BITS'(3)) begin
          read_active <= 1'b0;
        end
        if (read_phase == PHASE_BITS'(ROW_CYCLES - 1)) begin
          read_phase <= '0;
          read_row <= read_row + 3'd1;
        end else begin
          read_phase <= read_phase + PHASE_BITS'(1);
        end
      end
    end
  end

  // drive the feeder banks
  always_comb begin
    for (int bank = 0; bank < 2; bank++) begin
      for (int ram = 0; ram < 2; ram++) begin
        ram_write_data[bank][ram] = est_data;
        if (store_beat && fill_bank_now == bank[0] && beat_now[8] == ram[0]) begin
          ram_enable[bank][ram] = 1'b1;
          ram_write[bank][ram] = 1'b1;
          ram_address[bank][ram] = beat_now[7:0];
        end else begin
          ram_enable[bank][ram] = read_request && read_bank == bank[0] && read_tone[3] == ram[0];
          ram_write[bank][ram] = 1'b0;
          ram_address[bank][ram] = {read_tone[2:0], read_row, read_phase[1:0]};
        end
      end
    end
  end

  // follow each read to its data
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      capture_valid <= '0;
    end else begin
      capture_valid <= {capture_valid[READ_LATENCY-2:0], read_request};
    end
  end

  always_ff @(posedge clk) begin
    capture_word <= {capture_word[READ_LATENCY-2:0], read_phase[1:0]};
    capture_row <= {capture_row[READ_LATENCY-2:0], read_row};
  end

  assign capture_now = capture_valid[READ_LATENCY-1];
  assign capture_word_now = capture_word[READ_LATENCY-1];
  assign capture_row_now = capture_row[READ_LATENCY-1];
  assign release_now = capture_now && capture_word_now == 2'd3 && capture_row_now == 3'd7
                       && read_tone == 4'(TONES_PER_BATCH - 1);
  assign returned_word = ram_read_data[read_bank][read_tone[3]];

  // hold the four words of the row
  for (genvar word = 0; word < 4; word++) begin : g_row
    logic word_clk;

    pce_cgate u_cgate (
      .clk(clk),
      .enable(capture_now && capture_word_now == 2'(word)),
      .test_enable(scan_en),
      .gated_clk(word_clk)
    );

    always_ff @(posedge word_clk) begin
      row_buffer[word] <= returned_word;
    end
  end

  // send the row once its last word is in
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      send_active <= 1'b0;
      send_row <= '0;
      send_element <= '0;
    end else begin
      if (capture_now && capture_word_now == 2'd3) begin
        send_active <= 1'b1;
        send_row <= capture_row_now;
        send_element <= '0;
      end else if (send_active) begin
        if (send_element == 4'd8 + 4'(send_row)) begin
          send_active <= 1'b0;
        end
        send_element <= send_element + 4'd1;
      end
    end
  end

  // apply the column order, then append the identity row
  assign source_column = order[3*send_element[2:0] +: 3];

  always_comb begin
    if (!send_element[3]) begin
      element_data = row_buffer[source_column[2:1]][32*source_column[0] +: 32];
    end else if (send_element[2:0] == send_row) begin
      element_data = IDENTITY_ONE;
    end else begin
      element_data = '0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fwd_valid <= 1'b0;
    end else begin
      fwd_valid <= send_active;
    end
  end

  always_ff @(posedge clk) begin
    fwd_data <= element_data;
    fwd_tag.kind <= (send_element == 4'd0) ? KIND_PIVOT : KIND_ROW;
    fwd_tag.bank <= read_bank;
    fwd_tag.tone <= read_tone;
    fwd_tag.index <= send_row;
  end

  // check the schedule assumptions
  assert property (@(posedge clk) disable iff (!rst_n) tone_start |-> !read_active && !send_active && capture_valid == '0)
    else $error("tone start while the previous tone is still being fed");

  assert property (@(posedge clk) disable iff (!rst_n) capture_now |-> !send_active)
    else $error("row buffer written while a row is being sent");

  assert property (@(posedge clk) disable iff (!rst_n) store_beat |-> !bank_full[fill_bank_now])
    else $error("estimate written into a full bank");

endmodule

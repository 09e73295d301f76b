// Batch sequencer

module pce_seq
  import pce_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // register settings
  input  logic        start,
  input  logic        cfg_mode,
  input  logic [2:0]  cfg_scale,
  input  logic [7:0]  cfg_count,
  input  logic [23:0] cfg_order,
  input  logic        axi_running,

  // unit status
  input  logic [1:0]  feeder_bank_ready,
  input  logic [1:0]  output_bank_free,
  input  logic        frame_error,
  input  logic        bank_complete,
  input  logic        tiles_busy,

  // settings latched at the start of an update
  output logic        update_start,
  output logic        mode,
  output logic [2:0]  scale,
  output logic [7:0]  batch_last,
  output logic [23:0] order,

  // batch and tone starts
  output logic        batch_start,
  output logic        batch_bank,
  output logic        batch_first,
  output logic        tone_start,
  output logic        tone_bank,
  output logic [3:0]  tone_index,

  // status
  output logic        busy,
  output logic        done,
  output logic [8:0]  batches_done
);

  localparam int SLOT_BITS = $clog2(SLOT_CYCLES);

  logic        settings_clk;
  logic [SLOT_BITS-1:0] slot_count;
  logic        slot_boundary;
  logic        accepting;
  logic [8:0]  batches_started;
  logic        batch_active;
  logic [3:0]  next_tone;
  logic        batch_go;
  logic        tone_go;
  logic        finished;

  // accept a start only when idle
  assign update_start = start && !busy;

  // Latch the settings of the update. The gated clock also runs in reset,
  // as in the register bank.
  pce_cgate u_settings_cgate (
    .clk(clk),
    .enable(update_start || !rst_n),
    .test_enable(scan_en),
    .gated_clk(settings_clk)
  );

  always_ff @(posedge settings_clk or negedge rst_n) begin
    if (!rst_n) begin
      mode <= 1'b0;
      scale <= '0;
      batch_last <= '0;
      order <= '0;
    end else begin
      mode <= cfg_mode;
      scale <= cfg_scale;
      batch_last <= cfg_count;
      order <= cfg_order;
    end
  end

  // run the slot grid
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_count <= '0;
    end else if (slot_count == SLOT_BITS'(SLOT_CYCLES - 1)) begin
      slot_count <= '0;
    end else begin
      slot_count <= slot_count + SLOT_BITS'(1);
    end
  end

  assign slot_boundary = (slot_count == '0);

  // Start a batch at a slot boundary once its banks are ready. The parity
  // of the batch number selects both the feeder and the output bank.
  assign batch_go = slot_boundary && !batch_active && accepting && !frame_error && axi_running
                    && feeder_bank_ready[batches_started[0]] && output_bank_free[batches_started[0]];
  assign tone_go = slot_boundary && (batch_active || batch_go);

  // The banks see a batch start in the cycle of the decision, so that a
  // framing error in the next cycle cannot drop a bank that has started.
  assign batch_start = batch_go;
  assign batch_bank = batches_started[0];
  assign batch_first = (batches_started == 9'd0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      accepting <= 1'b0;
      batches_started <= '0;
      batch_active <= 1'b0;
      next_tone <= '0;
      tone_start <= 1'b0;
      tone_bank <= 1'b0;
      tone_index <= '0;
    end else begin
      tone_start <= tone_go;
      if (update_start) begin
        accepting <= 1'b1;
        batches_started <= '0;
      end else if (frame_error) begin
        accepting <= 1'b0;
      end else if (batch_go) begin
        batches_started <= batches_started + 9'd1;
        if (batches_started[7:0] == batch_last) begin
          accepting <= 1'b0;
        end
      end
      if (batch_go) begin
        tone_bank <= batches_started[0];
        batch_active <= 1'b1;
      end
      if (tone_go) begin
        tone_index <= batch_go ? 4'd0 : next_tone;
        next_tone <= batch_go ? 4'd1 : next_tone + 4'd1;
        if (!batch_go && next_tone == 4'(TONES_PER_BATCH - 1)) begin
          batch_active <= 1'b0;
        end
      end
    end
  end

  // Hold BUSY until every started batch has all of its results written and
  // the tiles are empty.
  assign finished = busy && !update_start && !accepting && !batch_active && !tone_start
                    && batches_done == batches_started && !tiles_busy;

  // Give DONE to the register bank in the cycle that BUSY falls, so that the
  // status bit and BUSY change on the same edge and no read sees neither.
  assign done = finished;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
      batches_done <= '0;
    end else begin
      if (update_start) begin
        busy <= 1'b1;
      end else if (finished) begin
        busy <= 1'b0;
      end
      if (update_start) begin
        batches_done <= '0;
      end else if (bank_complete) begin
        batches_done <= batches_done + 9'd1;
      end
    end
  end

endmodule

// Register bank

module pce_regs (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // access port from the bridge
  input  logic        access_valid,
  input  logic        access_write,
  input  logic [11:0] access_address,
  input  logic [31:0] access_write_data,
  input  logic [3:0]  access_strobe,
  output logic [31:0] access_read_data,
  output logic        access_error,

  // status from the units
  input  logic        busy,
  input  logic        done,
  input  logic        frame_error,
  input  logic        flag_sat,
  input  logic        flag_singular,
  input  logic [8:0]  batches_done,
  input  logic [31:0] discards,
  input  logic [31:0] strobe_misses,

  // settings and interrupt
  output logic        start,
  output logic        mode,
  output logic [2:0]  scale,
  output logic [7:0]  count,
  output logic [23:0] order,
  output logic        irq_level
);

  localparam logic [31:0] ID_VALUE = 32'h5043_4501;
  localparam logic [7:0]  COUNT_RESET = 8'h7F;
  localparam logic [23:0] ORDER_RESET = 24'hFA_C688;

  typedef enum logic [9:0] {
    WORD_ID = 10'h000,
    WORD_CTRL = 10'h001,
    WORD_STATUS = 10'h002,
    WORD_IRQ_ENABLE = 10'h003,
    WORD_COUNT = 10'h004,
    WORD_ORDER = 10'h005,
    WORD_BATCHES_DONE = 10'h006,
    WORD_DISCARDS = 10'h007,
    WORD_STROBE_MISSES = 10'h008
  } word_t;

  logic [9:0]  word;
  logic        write_access;
  logic        config_write;
  logic        config_clk;
  logic [2:1]  irq_enable;
  logic        status_done;
  logic        status_frame_error;
  logic        status_sat;
  logic        status_singular;
  logic [3:0]  clear_status;

  assign word = access_address[11:2];
  assign write_access = access_valid && access_write;

  // decode reads and unmapped addresses
  always_comb begin
    access_read_data = '0;
    access_error = 1'b0;
    case (word)
      WORD_ID: access_read_data = ID_VALUE;
      WORD_CTRL: access_read_data = {21'd0, scale, 6'd0, mode, 1'b0};
      WORD_STATUS: access_read_data = {27'd0, status_singular, status_sat, status_frame_error, status_done, busy};
      WORD_IRQ_ENABLE: access_read_data = {29'd0, irq_enable, 1'b0};
      WORD_COUNT: access_read_data = {24'd0, count};
      WORD_ORDER: access_read_data = {8'd0, order};
      WORD_BATCHES_DONE: access_read_data = {23'd0, batches_done};
      WORD_DISCARDS: access_read_data = discards;
      WORD_STROBE_MISSES: access_read_data = strobe_misses;
      default: access_error = 1'b1;
    endcase
  end

  // write the settings through one gated clock
  assign config_write = write_access
                        && (word == WORD_CTRL || word == WORD_IRQ_ENABLE || word == WORD_COUNT || word == WORD_ORDER);

  // Run the gated clock during reset as well, so that the reset value is
  // also clocked in where the reset is low from power-up.
  pce_cgate u_config_cgate (
    .clk(clk),
    .enable(config_write || !rst_n),
    .test_enable(scan_en),
    .gated_clk(config_clk)
  );

  always_ff @(posedge config_clk or negedge rst_n) begin
    if (!rst_n) begin
      mode <= 1'b0;
      scale <= '0;
      irq_enable <= '0;
      count <= COUNT_RESET;
      order <= ORDER_RESET;
    end else if (config_write) begin
      if (word == WORD_CTRL && access_strobe[0]) begin
        mode <= access_write_data[1];
      end
      if (word == WORD_CTRL && access_strobe[1]) begin
        scale <= access_write_data[10:8];
      end
      if (word == WORD_IRQ_ENABLE && access_strobe[0]) begin
        irq_enable <= access_write_data[2:1];
      end
      if (word == WORD_COUNT && access_strobe[0]) begin
        count <= access_write_data[7:0];
      end
      for (int byte_index = 0; byte_index < 3; byte_index++) begin
        if (word == WORD_ORDER && access_strobe[byte_index]) begin
          order[8*byte_index +: 8] <= access_write_data[8*byte_index +: 8];
        end
      end
    end
  end

  // Start an update from a START write while idle. The pulse follows the
  // write, so the settings of the same write are in place when it lands.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start <= 1'b0;
    end else begin
      start <= write_access && word == WORD_CTRL && access_strobe[0] && access_write_data[0] && !busy && !start;
    end
  end

  // Set the status bits from the units and clear them on a write of 1. A
  // set in the same cycle as a clear wins, so that no event is lost.
  assign clear_status = (write_access && word == WORD_STATUS && access_strobe[0]) ? access_write_data[4:1] : 4'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      status_done <= 1'b0;
      status_frame_error <= 1'b0;
      status_sat <= 1'b0;
      status_singular <= 1'b0;
    end else begin
      status_done <= done | (status_done & ~clear_status[0]);
      status_frame_error <= frame_error | (status_frame_error & ~clear_status[1]);
      status_sat <= flag_sat | (status_sat & ~clear_status[2]);
      status_singular <= flag_singular | (status_singular & ~clear_status[3]);
    end
  end

  // register the interrupt level for its synchronizer
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      irq_level <= 1'b0;
    end else begin
      irq_level <= (status_done & irq_enable[1]) | (status_frame_error & irq_enable[2]);
    end
  end

endmodule

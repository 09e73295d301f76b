// Link input buffer

module pce_lbuf
  import pce_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        link_valid,
  input  logic [31:0] link_data,
  input  logic [9:0]  link_tag,

  output logic [2:0]  pivot_count,
  output logic [31:0] pivot_data,
  output logic [7:0]  pivot_tag,
  input  logic        pivot_pop,

  output logic [4:0]  row_count,
  output logic [31:0] row_data,
  input  logic        row_pop,

  output logic [4:0]  vector_count,
  output logic [31:0] vector_data,
  output logic [7:0]  vector_tag,
  input  logic        vector_pop
);

  localparam int PIVOT_DEPTH = 4;
  localparam int ROW_DEPTH = 24;
  localparam int VECTOR_DEPTH = 16;

  link_tag_t tag;
  logic pivot_push;
  logic row_push;
  logic vector_push;

  logic [1:0] pivot_write;
  logic [1:0] pivot_read;
  logic [4:0] row_write;
  logic [4:0] row_read;
  logic [3:0] vector_write;
  logic [3:0] vector_read;

  logic [39:0] pivot_entry [PIVOT_DEPTH];
  logic [31:0] row_entry [ROW_DEPTH];
  logic [39:0] vector_entry [VECTOR_DEPTH];

  // file by kind
  assign tag = link_tag_t'(link_tag);
  assign pivot_push = link_valid && tag.kind == KIND_PIVOT;
  assign row_push = link_valid && tag.kind == KIND_ROW;
  assign vector_push = link_valid && tag.kind == KIND_VECTOR;

  // move the pointers and counts
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pivot_write <= '0;
      pivot_read <= '0;
      pivot_count <= '0;
      row_write <= '0;
      row_read <= '0;
      row_count <= '0;
      vector_write <= '0;
      vector_read <= '0;
      vector_count <= '0;
    end
    else begin
      if (pivot_push) begin
        pivot_write <= pivot_write + 2'd1;
      end
      if (pivot_pop) begin
        pivot_read <= pivot_read + 2'd1;
      end
      pivot_count <= pivot_count + 3'(pivot_push) - 3'(pivot_pop);

      if (row_push) begin
        row_write <= row_write == 5'(ROW_DEPTH - 1) ? '0 : row_write + 5'd1;
      end
      if (row_pop) begin
        row_read <= row_read == 5'(ROW_DEPTH - 1) ? '0 : row_read + 5'd1;
      end
      row_count <= row_count + 5'(row_push) - 5'(row_pop);

      if (vector_push) begin
        vector_write <= vector_write + 4'd1;
      end
      if (vector_pop) begin
        vector_read <= vector_read + 4'd1;
      end
      vector_count <= vector_count + 5'(vector_push) - 5'(vector_pop);
    end
  end

  // store the pivots
  for (genvar e = 0; e < PIVOT_DEPTH; e++) begin : g_pivot
    logic entry_clock;
    logic load;
    logic [39:0] value;

    assign load = pivot_push && pivot_write == 2'(e);

    pce_cgate u_gate (
      .clk(clk),
      .enable(load),
      .test_enable(scan_en),
      .gated_clk(entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      value <= {link_tag[7:0], link_data};
    end

    assign pivot_entry[e] = value;
  end

  // store the row elements
  for (genvar e = 0; e < ROW_DEPTH; e++) begin : g_row
    logic entry_clock;
    logic load;
    logic [31:0] value;

    assign load = row_push && row_write == 5'(e);

    pce_cgate u_gate (
      .clk(clk),
      .enable(load),
      .test_enable(scan_en),
      .gated_clk(entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      value <= link_data;
    end

    assign row_entry[e] = value;
  end

  // store the vector elements
  for (genvar e = 0; e < VECTOR_DEPTH; e++) begin : g_vector
    logic entry_clock;
    logic load;
    logic [39:0] value;

    assign load = vector_push && vector_write == 4'(e);

    pce_cgate u_gate (
      .clk(clk),
      .enable(load),
      .test_enable(scan_en),
      .gated_clk(entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      value <= {link_tag[7:0], link_data};
    end

    assign vector_entry[e] = value;
  end

  // present the heads
  assign pivot_data = pivot_entry[pivot_read][31:0];
  assign pivot_tag = pivot_entry[pivot_read][39:32];
  assign row_data = row_entry[row_read];
  assign vector_data = vector_entry[vector_read][31:0];
  assign vector_tag = vector_entry[vector_read][39:32];

  // check the queues
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(pivot_push && !pivot_pop && pivot_count == 3'(PIVOT_DEPTH)))
        else $error("pce_lbuf: pivot queue overflow");
      assert (!(row_push && !row_pop && row_count == 5'(ROW_DEPTH)))
        else $error("pce_lbuf: row queue overflow");
      assert (!(vector_push && !vector_pop && vector_count == 5'(VECTOR_DEPTH)))
        else $error("pce_lbuf: vector queue overflow");
      assert (!(pivot_pop && pivot_count == '0))
        else $error("pce_lbuf: pivot queue read while empty");
      assert (!(row_pop && row_count == '0))
        else $error("pce_lbuf: row queue read while empty");
      assert (!(vector_pop && vector_count == '0))
        else $error("pce_lbuf: vector queue read while empty");
      assert (!(link_valid && tag.kind == 2'd0))
        else $error("pce_lbuf: link element without a kind");
    end
  end

endmodule

// Non-restoring square root

module pce_sqrt (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,
  input  logic [31:0] radicand,
  output logic        done,
  output logic        busy,
  output logic [15:0] root
);

  localparam int STEPS = 3;
  localparam int CYCLES = 6;
  localparam int WIDTH = 19;

  logic signed [WIDTH-1:0] remainder_q;
  logic [17:0] root_q;
  logic [29:0] digits_q;
  logic [2:0] count;
  logic signed [WIDTH-1:0] remainder_in;
  logic [17:0] root_in;
  logic [5:0] digits_in;
  logic signed [WIDTH-1:0] remainder_next;
  logic [17:0] root_next;

  // Four leading zero bits pad the radicand to 18 root bits, so every cycle does three
  // steps. The first two steps only produce leading zeros of the root.
  assign remainder_in = start ? '0 : remainder_q;
  assign root_in = start ? '0 : root_q;
  assign digits_in = start ? {4'b0000, radicand[31:30]} : digits_q[29:24];

  // run three steps
  always_comb begin
    logic signed [WIDTH-1:0] remainder;
    logic [17:0] partial_root;
    logic [WIDTH-3:0] root_part;
    remainder = remainder_in;
    partial_root = root_in;
    for (int step = 0; step < STEPS; step++) begin
      logic [WIDTH-1:0] shifted;
      logic [WIDTH-1:0] addend;
      root_part = partial_root[WIDTH-3:0];
      shifted = {remainder[WIDTH-3:0], digits_in[5-2*step -: 2]};
      addend = {(remainder[WIDTH-1] ? root_part : ~root_part), 2'b11};
      remainder = signed'(shifted + addend);
      partial_root = {partial_root[16:0], ~remainder[WIDTH-1]};
    end
    remainder_next = remainder;
    root_next = partial_root;
  end

  // hold the partial results
  always_ff @(posedge clk) begin
    if (start || busy) begin
      remainder_q <= remainder_next;
      root_q <= root_next;
    end
    if (start) begin
      digits_q <= radicand[29:0];
    end
    else if (busy) begin
      digits_q <= {digits_q[23:0], 6'b000000};
    end
  end

  // count the cycles
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
      count <= '0;
      done <= 1'b0;
    end
    else begin
      done <= busy && count == 3'(CYCLES - 1);
      if (start) begin
        busy <= 1'b1;
        count <= 3'd1;
      end
      else if (busy) begin
        busy <= count != 3'(CYCLES - 1);
        count <= count + 3'd1;
      end
    end
  end

  assign root = root_q[15:0];

endmodule

// Non-restoring reciprocal

module pce_recip (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,
  input  logic [15:0] q,
  output logic        done,
  output logic        busy,
  output logic [15:0] u
);

  localparam int STEPS = 3;
  localparam int CYCLES = 6;
  localparam int WIDTH = 18;

  // The dividend 2^31 - 1 has ones in every bit that the steps shift in, and its
  // upper part 2^13 - 1 starts the remainder. Two extra leading steps give zeros.
  localparam logic signed [WIDTH-1:0] DIVIDEND_UPPER = 18'sd8191;

  logic signed [WIDTH-1:0] remainder_q;
  logic [17:0] quotient_q;
  logic [15:0] divisor_q;
  logic [2:0] count;
  logic signed [WIDTH-1:0] remainder_in;
  logic [17:0] quotient_in;
  logic [15:0] divisor_in;
  logic signed [WIDTH-1:0] remainder_next;
  logic [17:0] quotient_next;

  assign remainder_in = start ? DIVIDEND_UPPER : remainder_q;
  assign quotient_in = start ? '0 : quotient_q;
  assign divisor_in = start ? q : divisor_q;

  // run three steps
  always_comb begin
    logic signed [WIDTH-1:0] remainder;
    logic [17:0] partial_quotient;
    remainder = remainder_in;
    partial_quotient = quotient_in;
    for (int step = 0; step < STEPS; step++) begin
      logic subtract;
      logic [WIDTH-1:0] shifted;
      logic [WIDTH-1:0] addend;
      subtract = ~remainder[WIDTH-1];
      shifted = {remainder[WIDTH-2:0], 1'b1};
      addend = {2'b00, divisor_in} ^ {WIDTH{subtract}};
      remainder = signed'(shifted + addend + WIDTH'(subtract));
      partial_quotient = {partial_quotient[16:0], ~remainder[WIDTH-1]};
    end
    remainder_next = remainder;
    quotient_next = partial_quotient;
  end

  // hold the partial results
  always_ff @(posedge clk) begin
    if (start || busy) begin
      remainder_q <= remainder_next;
      quotient_q <= quotient_next;
    end
    if (start) begin
      divisor_q <= q;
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

  assign u = quotient_q[15:0];

endmodule

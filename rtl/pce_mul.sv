// Signed multiplier

module pce_mul (
  input  logic               clk,
  input  logic signed [16:0] a,
  input  logic signed [16:0] b,
  output logic signed [33:0] product
);

  localparam int DIGITS = 9;
  localparam int WIDTH = 34;

  // Every partial product is stored with its sign bit inverted, which turns its sign
  // extension into this one constant: -(2^17) * (4^0 + ... + 4^8) modulo 2^34.
  localparam logic [WIDTH-1:0] SIGN_CONSTANT = 34'h155560000;

  logic [18:0] multiplier_bits;
  logic [17:0] multiplicand;
  logic [17:0] multiplicand_twice;
  logic [DIGITS-1:0] digit_one;
  logic [DIGITS-1:0] digit_two;
  logic [DIGITS-1:0] digit_negative;
  logic [17:0] partial [DIGITS];
  logic [WIDTH-1:0] row [DIGITS+1];
  logic [WIDTH-1:0] level1 [7];
  logic [WIDTH-1:0] level2 [5];
  logic [WIDTH-1:0] level3 [4];
  logic [WIDTH-1:0] level4 [3];
  logic [WIDTH-1:0] level5 [2];
  logic [WIDTH-1:0] sum_q;
  logic [WIDTH-1:0] carry_q;

  // full adder row: sum and carry of three vectors
  function automatic logic [2*WIDTH-1:0] compress(
    input logic [WIDTH-1:0] x,
    input logic [WIDTH-1:0] y,
    input logic [WIDTH-1:0] w
  );
    logic [WIDTH-1:0] sum;
    logic [WIDTH-1:0] carry;
    sum = x ^ y ^ w;
    carry = (x & y) | (x & w) | (y & w);
    return {carry[WIDTH-2:0], 1'b0, sum};
  endfunction

  // recode the multiplier in radix 4
  assign multiplier_bits = {b[16], b, 1'b0};
  assign multiplicand = {a[16], a};
  assign multiplicand_twice = {a, 1'b0};

  always_comb begin
    for (int i = 0; i < DIGITS; i++) begin
      logic upper;
      logic middle;
      logic lower;
      upper = multiplier_bits[2*i+2];
      middle = multiplier_bits[2*i+1];
      lower = multiplier_bits[2*i];
      digit_one[i] = middle ^ lower;
      digit_two[i] = (upper & ~middle & ~lower) | (~upper & middle & lower);
      digit_negative[i] = upper;
    end
  end

  // select partial products
  always_comb begin
    for (int i = 0; i < DIGITS; i++) begin
      logic [17:0] magnitude;
      magnitude = ({18{digit_one[i]}} & multiplicand) | ({18{digit_two[i]}} & multiplicand_twice);
      partial[i] = magnitude ^ {18{digit_negative[i]}};
    end
  end

  // place rows at their weights
  always_comb begin
    logic [WIDTH-1:0] negate_bits;
    negate_bits = '0;
    for (int i = 0; i < DIGITS; i++) begin
      row[i] = WIDTH'({~partial[i][17], partial[i][16:0]}) << (2 * i);
      negate_bits[2*i] = digit_negative[i];
    end
    row[DIGITS] = SIGN_CONSTANT | negate_bits;
  end

  // reduce ten rows to two
  always_comb begin
    {level1[1], level1[0]} = compress(row[0], row[1], row[2]);
    {level1[3], level1[2]} = compress(row[3], row[4], row[5]);
    {level1[5], level1[4]} = compress(row[6], row[7], row[8]);
    level1[6] = row[9];

    {level2[1], level2[0]} = compress(level1[0], level1[1], level1[2]);
    {level2[3], level2[2]} = compress(level1[3], level1[4], level1[5]);
    level2[4] = level1[6];

    {level3[1], level3[0]} = compress(level2[0], level2[1], level2[2]);
    level3[2] = level2[3];
    level3[3] = level2[4];

    {level4[1], level4[0]} = compress(level3[0], level3[1], level3[2]);
    level4[2] = level3[3];

    {level5[1], level5[0]} = compress(level4[0], level4[1], level4[2]);
  end

  // register the carry-save pair
  always_ff @(posedge clk) begin
    sum_q <= level5[0];
    carry_q <= level5[1];
  end

  // add and register the product
  always_ff @(posedge clk) begin
    product <= signed'(sum_q + carry_q);
  end

endmodule

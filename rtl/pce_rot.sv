// Rotation unit

module pce_rot
  import pce_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        in_valid,
  input  logic [1:0]  in_op,
  input  logic        in_first,
  input  logic        in_last,
  input  logic [31:0] in_stored,
  input  logic [31:0] in_incoming,
  input  logic [15:0] in_c,
  input  logic [31:0] in_s,
  input  logic [15:0] in_u,
  input  logic [3:0]  in_z,
  input  logic [15:0] in_ctx,
  output logic        out_valid,
  output logic [1:0]  out_op,
  output logic [31:0] out_stored,
  output logic [31:0] out_passed,
  output logic        out_sat,
  output logic [15:0] out_ctx,
  output logic        in_ready
);

  localparam logic [1:0] OP_ROT = 2'd0;
  localparam logic [1:0] OP_ABS = 2'd1;
  localparam logic [1:0] OP_USC = 2'd2;
  localparam logic [1:0] OP_MAC = 2'd3;

  localparam int ROT_CYCLES = (12 + M - 1) / M;
  localparam int ABS_CYCLES = (4 + M - 1) / M;
  localparam int USC_CYCLES = (2 + M - 1) / M;
  localparam int MAC_CYCLES = (4 + M - 1) / M;

  // cycles from in_valid to out_valid, for MAC from the op with in_last
  localparam int ROT_LATENCY = ROT_CYCLES + 4;
  localparam int ABS_LATENCY = ABS_CYCLES + 4;
  localparam int USC_LATENCY = USC_CYCLES + 4;
  localparam int MAC_LATENCY = MAC_CYCLES + 4;

  // An accumulator adds its own value, up to six products and the count of negated
  // products, so eight rows cover every M up to 6. Its 36 bits hold a MAC sequence
  // of up to 16 complex terms exactly.
  localparam int SUMS = 4;
  localparam int ROWS = 8;
  localparam int WIDTH = 36;

  // operand sources
  localparam logic [2:0] A_C = 3'd0;
  localparam logic [2:0] A_S_RE = 3'd1;
  localparam logic [2:0] A_S_IM = 3'd2;
  localparam logic [2:0] A_U = 3'd3;
  localparam logic [2:0] A_STORED_RE = 3'd4;
  localparam logic [2:0] A_STORED_IM = 3'd5;
  localparam logic [1:0] B_STORED_RE = 2'd0;
  localparam logic [1:0] B_STORED_IM = 2'd1;
  localparam logic [1:0] B_INCOMING_RE = 2'd2;
  localparam logic [1:0] B_INCOMING_IM = 2'd3;

  typedef struct packed {
    logic used;
    logic start;
    logic [2:0] a_source;
    logic [1:0] b_source;
    logic [1:0] sum;
    logic negate;
  } term_t;

  function automatic term_t term(
    input logic start,
    input logic [2:0] a_source,
    input logic [1:0] b_source,
    input logic [1:0] sum,
    input logic negate
  );
    return {1'b1, start, a_source, b_source, sum, negate};
  endfunction

  // Product p of an op runs on multiplier p % M in issue cycle p / M. A rotation
  // numbers its products sum * 3 + term. The other ops number theirs densely and
  // use sums 0 and 3 only.
  function automatic term_t term_of(input logic [1:0] op, input int p);
    term_t t;
    t = '0;
    case (op)
      OP_ROT: begin
        case (p)
          0: t = term(1'b1, A_C, B_STORED_RE, 2'd0, 1'b0);
          1: t = term(1'b0, A_S_RE, B_INCOMING_RE, 2'd0, 1'b0);
          2: t = term(1'b0, A_S_IM, B_INCOMING_IM, 2'd0, 1'b1);
          3: t = term(1'b1, A_C, B_STORED_IM, 2'd1, 1'b0);
          4: t = term(1'b0, A_S_RE, B_INCOMING_IM, 2'd1, 1'b0);
          5: t = term(1'b0, A_S_IM, B_INCOMING_RE, 2'd1, 1'b0);
          6: t = term(1'b1, A_C, B_INCOMING_RE, 2'd2, 1'b0);
          7: t = term(1'b0, A_S_RE, B_STORED_RE, 2'd2, 1'b1);
          8: t = term(1'b0, A_S_IM, B_STORED_IM, 2'd2, 1'b1);
          9: t = term(1'b1, A_C, B_INCOMING_IM, 2'd3, 1'b0);
          10: t = term(1'b0, A_S_RE, B_STORED_IM, 2'd3, 1'b1);
          11: t = term(1'b0, A_S_IM, B_STORED_RE, 2'd3, 1'b0);
          default: t = '0;
        endcase
      end
      OP_ABS: begin
        case (p)
          0: t = term(1'b1, A_S_RE, B_INCOMING_RE, 2'd0, 1'b0);
          1: t = term(1'b0, A_S_IM, B_INCOMING_IM, 2'd0, 1'b1);
          2: t = term(1'b1, A_S_RE, B_INCOMING_IM, 2'd3, 1'b0);
          3: t = term(1'b0, A_S_IM, B_INCOMING_RE, 2'd3, 1'b0);
          default: t = '0;
        endcase
      end
      OP_USC: begin
        case (p)
          0: t = term(1'b1, A_U, B_STORED_RE, 2'd0, 1'b0);
          1: t = term(1'b1, A_U, B_STORED_IM, 2'd3, 1'b0);
          default: t = '0;
        endcase
      end
      default: begin
        // Negate every term, because the result is rnd(-S, 12).
        case (p)
          0: t = term(1'b1, A_STORED_RE, B_INCOMING_RE, 2'd0, 1'b1);
          1: t = term(1'b0, A_STORED_IM, B_INCOMING_IM, 2'd0, 1'b0);
          2: t = term(1'b1, A_STORED_RE, B_INCOMING_IM, 2'd3, 1'b1);
          3: t = term(1'b0, A_STORED_IM, B_INCOMING_RE, 2'd3, 1'b1);
          default: t = '0;
        endcase
      end
    endcase
    return t;
  endfunction

  // whether multiplier m ever feeds sum s
  function automatic logic feeds(input int s, input int m);
    logic result;
    result = 1'b0;
    for (int op = 0; op < 4; op++) begin
      for (int p = m; p < 12; p += M) begin
        term_t t;
        t = term_of(2'(op), p);
        if (t.used && t.sum == 2'(s)) result = 1'b1;
      end
    end
    return result;
  endfunction

  function automatic int cycles_of(input logic [1:0] op);
    case (op)
      OP_ROT: return ROT_CYCLES;
      OP_ABS: return ABS_CYCLES;
      OP_USC: return USC_CYCLES;
      default: return MAC_CYCLES;
    endcase
  endfunction

  // full adder row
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

  // add eight rows through four carry-save levels
  function automatic logic [WIDTH-1:0] add_rows(input logic [ROWS-1:0][WIDTH-1:0] rows);
    logic [5:0][WIDTH-1:0] level1;
    logic [3:0][WIDTH-1:0] level2;
    logic [2:0][WIDTH-1:0] level3;
    logic [1:0][WIDTH-1:0] level4;
    {level1[1], level1[0]} = compress(rows[0], rows[1], rows[2]);
    {level1[3], level1[2]} = compress(rows[3], rows[4], rows[5]);
    level1[4] = rows[6];
    level1[5] = rows[7];
    {level2[1], level2[0]} = compress(level1[0], level1[1], level1[2]);
    {level2[3], level2[2]} = compress(level1[3], level1[4], level1[5]);
    {level3[1], level3[0]} = compress(level2[0], level2[1], level2[2]);
    level3[2] = level2[3];
    {level4[1], level4[0]} = compress(level3[0], level3[1], level3[2]);
    return level4[0] + level4[1];
  endfunction

  // saturate a shifted sum to 16 bits
  function automatic logic [16:0] saturate(input logic signed [WIDTH-1:0] value);
    if (value > 36'sd32767) return {1'b1, 16'h7fff};
    if (value < -36'sd32768) return {1'b1, 16'h8000};
    return {1'b0, value[15:0]};
  endfunction

  // operand registers
  logic [1:0] op_q;
  logic first_q;
  logic last_q;
  logic [31:0] stored_q;
  logic [31:0] incoming_q;
  logic [15:0] c_q;
  logic [31:0] s_q;
  logic [15:0] u_q;
  logic [3:0] z_q;
  logic [15:0] ctx_q;

  // issue state
  logic active;
  logic [3:0] count;
  logic last_cycle;
  logic capture;
  logic [1:0] next_op;
  logic [3:0] next_count;
  logic [5:0] a_select [M];
  logic [3:0] b_select [M];

  // multipliers
  logic signed [16:0] mul_a [M];
  logic signed [16:0] mul_b [M];
  logic signed [33:0] product [M];

  // control beside the multiplier stages
  logic [1:0] issue_valid;
  logic [1:0][SUMS-1:0][M-1:0] issue_enable;
  logic [1:0][M-1:0] issue_negate;
  logic [1:0][SUMS-1:0] issue_clear;
  logic [1:0] issue_finish;
  logic [1:0][1:0] issue_op;
  logic [1:0][4:0] issue_shift;
  logic [1:0][15:0] issue_ctx;

  // accumulators and the output stage control
  logic [SUMS-1:0][WIDTH-1:0] acc_q;
  logic [SUMS-1:0][WIDTH-1:0] acc_next;
  logic [SUMS-1:0] acc_load;
  logic finish_valid;
  logic [1:0] finish_op;
  logic [4:0] finish_shift;
  logic [15:0] finish_ctx;
  logic [SUMS-1:0][16:0] limited;

  // accept a new op in the last issue cycle of the current one
  assign last_cycle = count == 4'(cycles_of(op_q) - 1);
  assign in_ready = !active || last_cycle;
  assign capture = in_valid && in_ready;

  // capture the op
  always_ff @(posedge clk) begin
    if (capture) begin
      op_q <= in_op;
      first_q <= in_first;
      last_q <= in_last;
      stored_q <= in_stored;
      incoming_q <= in_incoming;
      c_q <= in_c;
      s_q <= in_s;
      u_q <= in_u;
      z_q <= in_z;
      ctx_q <= in_ctx;
    end
  end

  // count the issue cycles
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active <= 1'b0;
      count <= '0;
    end
    else if (capture) begin
      active <= 1'b1;
      count <= '0;
    end
    else if (active) begin
      active <= !last_cycle;
      count <= last_cycle ? '0 : count + 4'd1;
    end
  end

  // Decode the operand selects one cycle ahead into one-hot registers, which keeps
  // the decoder off the path into the multipliers.
  assign next_op = capture ? in_op : op_q;
  assign next_count = capture ? '0 : count + 4'd1;

  always_ff @(posedge clk) begin
    for (int m = 0; m < M; m++) begin
      term_t t;
      t = term_of(next_op, int'(next_count) * M + m);
      a_select[m] <= 6'b000001 << t.a_source;
      b_select[m] <= 4'b0001 << t.b_source;
    end
  end

  // select the operands of this issue cycle
  always_comb begin
    for (int m = 0; m < M; m++) begin
      mul_a[m] = ({17{a_select[m][A_C]}} & 17'(signed'(c_q)))
               | ({17{a_select[m][A_S_RE]}} & 17'(signed'(s_q[15:0])))
               | ({17{a_select[m][A_S_IM]}} & 17'(signed'(s_q[31:16])))
               | ({17{a_select[m][A_U]}} & {1'b0, u_q})
               | ({17{a_select[m][A_STORED_RE]}} & 17'(signed'(stored_q[15:0])))
               | ({17{a_select[m][A_STORED_IM]}} & 17'(signed'(stored_q[31:16])));
      mul_b[m] = ({17{b_select[m][B_STORED_RE]}} & 17'(signed'(stored_q[15:0])))
               | ({17{b_select[m][B_STORED_IM]}} & 17'(signed'(stored_q[31:16])))
               | ({17{b_select[m][B_INCOMING_RE]}} & 17'(signed'(incoming_q[15:0])))
               | ({17{b_select[m][B_INCOMING_IM]}} & 17'(signed'(incoming_q[31:16])));
    end
  end

  for (genvar m = 0; m < M; m++) begin : g_mul
    pce_mul u_mul (
      .clk(clk),
      .a(mul_a[m]),
      .b(mul_b[m]),
      .product(product[m])
    );
  end

  // decode where this cycle's products go
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issue_valid <= '0;
    end
    else begin
      issue_valid <= {issue_valid[0], active};
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < SUMS; s++) begin
      logic clear;
      clear = 1'b0;
      for (int m = 0; m < M; m++) begin
        term_t t;
        t = term_of(op_q, int'(count) * M + m);
        issue_enable[0][s][m] <= feeds(s, m) && t.used && t.sum == 2'(s);
        if (t.used && t.sum == 2'(s) && t.start) clear = 1'b1;
      end
      issue_clear[0][s] <= clear && (op_q != OP_MAC || first_q);
    end
    for (int m = 0; m < M; m++) begin
      term_t t;
      t = term_of(op_q, int'(count) * M + m);
      issue_negate[0][m] <= t.negate;
    end
    issue_finish[0] <= last_cycle && (op_q != OP_MAC || last_q);
    issue_op[0] <= op_q;
    case (op_q)
      OP_USC: issue_shift[0] <= 5'd19 - 5'(z_q);
      OP_MAC: issue_shift[0] <= 5'd12;
      default: issue_shift[0] <= 5'd14;
    endcase
    issue_ctx[0] <= ctx_q;

    // delay the control with the products
    issue_enable[1] <= issue_enable[0];
    issue_negate[1] <= issue_negate[0];
    issue_clear[1] <= issue_clear[0];
    issue_finish[1] <= issue_finish[0];
    issue_op[1] <= issue_op[0];
    issue_shift[1] <= issue_shift[0];
    issue_ctx[1] <= issue_ctx[0];
  end

  // Accumulate the products. A sum starts from the rounding half instead of zero,
  // so the output stage only shifts.
  always_comb begin
    for (int s = 0; s < SUMS; s++) begin
      logic [ROWS-1:0][WIDTH-1:0] rows;
      logic [2:0] ones;
      logic [WIDTH-1:0] bias;
      rows = '0;
      ones = '0;
      bias = WIDTH'(1) << (issue_shift[1] - 5'd1);
      rows[0] = issue_clear[1][s] ? bias : acc_q[s];
      for (int m = 0; m < M; m++) begin
        if (feeds(s, m) && issue_enable[1][s][m]) begin
          rows[m+1] = WIDTH'(product[m]) ^ {WIDTH{issue_negate[1][m]}};
          ones = ones + 3'(issue_negate[1][m]);
        end
      end
      rows[M+1] = WIDTH'(ones);
      acc_next[s] = add_rows(rows);
      acc_load[s] = issue_valid[1] && issue_enable[1][s] != '0;
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < SUMS; s++) begin
      if (acc_load[s]) begin
        acc_q[s] <= acc_next[s];
      end
    end
    finish_op <= issue_op[1];
    finish_shift <= issue_shift[1];
    finish_ctx <= issue_ctx[1];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      finish_valid <= 1'b0;
    end
    else begin
      finish_valid <= issue_valid[1] && issue_finish[1];
    end
  end

  // round and saturate
  always_comb begin
    limited[0] = saturate(signed'(acc_q[0]) >>> finish_shift);
    limited[1] = saturate(signed'(acc_q[1]) >>> 14);
    limited[2] = saturate(signed'(acc_q[2]) >>> 14);
    limited[3] = saturate(signed'(acc_q[3]) >>> finish_shift);
  end

  // register the results
  always_ff @(posedge clk) begin
    if (finish_valid) begin
      out_op <= finish_op;
      out_ctx <= finish_ctx;
      if (finish_op == OP_ROT) begin
        out_stored <= {limited[1][15:0], limited[0][15:0]};
        out_passed <= {limited[3][15:0], limited[2][15:0]};
        out_sat <= limited[0][16] || limited[1][16] || limited[2][16] || limited[3][16];
      end
      else begin
        out_stored <= {limited[3][15:0], limited[0][15:0]};
        out_passed <= {limited[3][15:0], limited[0][15:0]};
        out_sat <= limited[0][16] || limited[3][16];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end
    else begin
      out_valid <= finish_valid;
    end
  end

  // check the protocol
  assert property (@(posedge clk) disable iff (!rst_n) !in_valid || in_ready)
    else $error("pce_rot: in_valid while not ready");

endmodule

// Rotation unit testbench

module tb_pce_rot;

  import pce_pkg::*;

  localparam int RANDOM_COUNT = 20000;
  localparam logic [1:0] OP_ROT = 2'd0;
  localparam logic [1:0] OP_ABS = 2'd1;
  localparam logic [1:0] OP_USC = 2'd2;
  localparam logic [1:0] OP_MAC = 2'd3;

  typedef struct {
    int cycle;
    logic [1:0] op;
    logic [31:0] stored;
    logic [31:0] passed;
    logic sat;
    logic [15:0] ctx;
  } result_t;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic in_valid = 1'b0;
  logic [1:0] in_op = '0;
  logic in_first = 1'b0;
  logic in_last = 1'b0;
  logic [31:0] in_stored = '0;
  logic [31:0] in_incoming = '0;
  logic [15:0] in_c = '0;
  logic [31:0] in_s = '0;
  logic [15:0] in_u = '0;
  logic [3:0] in_z = '0;
  logic [15:0] in_ctx = '0;
  logic out_valid;
  logic [1:0] out_op;
  logic [31:0] out_stored;
  logic [31:0] out_passed;
  logic out_sat;
  logic [15:0] out_ctx;
  logic in_ready;

  int cycle = 0;
  int checks = 0;
  int errors = 0;
  int seed = 1;
  int total = 0;
  int ties = 0;
  int saturations = 0;
  int op_seen [4];
  longint mac_re = 0;
  longint mac_im = 0;
  result_t due [$];

  pce_rot dut (
    .clk(clk),
    .rst_n(rst_n),
    .in_valid(in_valid),
    .in_op(in_op),
    .in_first(in_first),
    .in_last(in_last),
    .in_stored(in_stored),
    .in_incoming(in_incoming),
    .in_c(in_c),
    .in_s(in_s),
    .in_u(in_u),
    .in_z(in_z),
    .in_ctx(in_ctx),
    .out_valid(out_valid),
    .out_op(out_op),
    .out_stored(out_stored),
    .out_passed(out_passed),
    .out_sat(out_sat),
    .out_ctx(out_ctx),
    .in_ready(in_ready)
  );

  always #5 clk = ~clk;

  always @(posedge clk) cycle <= cycle + 1;

  function automatic int latency_of(input logic [1:0] op);
    int products;
    products = (op == OP_ROT) ? 12 : (op == OP_USC) ? 2 : 4;
    return (products + M - 1) / M + 4;
  endfunction

  function automatic longint part(input logic [31:0] value, input int index);
    return longint'(signed'(value[16*index +: 16]));
  endfunction

  // round once with ties toward plus infinity, then saturate
  function automatic logic [15:0] finish(input longint sum, input int k, inout logic sat);
    longint rounded;
    if ((sum & ((longint'(1) << k) - 1)) == (longint'(1) << (k - 1))) ties++;
    rounded = (sum + (longint'(1) << (k - 1))) >>> k;
    if (rounded > 32767) begin
      rounded = 32767;
      sat = 1'b1;
    end
    if (rounded < -32768) begin
      rounded = -32768;
      sat = 1'b1;
    end
    return 16'(rounded);
  endfunction

  // model one op; a MAC gives a result only with last
  function automatic logic model(input logic [1:0] op, input logic first, input logic last, inout result_t result);
    longint e_re;
    longint e_im;
    longint x_re;
    longint x_im;
    longint c;
    longint s_re;
    longint s_im;
    longint u;
    logic sat;
    e_re = part(in_stored, 0);
    e_im = part(in_stored, 1);
    x_re = part(in_incoming, 0);
    x_im = part(in_incoming, 1);
    c = longint'(signed'(in_c));
    s_re = part(in_s, 0);
    s_im = part(in_s, 1);
    u = longint'(in_u);
    sat = 1'b0;
    result.stored = 'x;
    result.passed = 'x;
    case (op)
      OP_ROT: begin
        result.stored[15:0] = finish(c * e_re + s_re * x_re - s_im * x_im, 14, sat);
        result.stored[31:16] = finish(c * e_im + s_re * x_im + s_im * x_re, 14, sat);
        result.passed[15:0] = finish(c * x_re - s_re * e_re - s_im * e_im, 14, sat);
        result.passed[31:16] = finish(c * x_im - s_re * e_im + s_im * e_re, 14, sat);
      end
      OP_ABS: begin
        result.stored[15:0] = finish(s_re * x_re - s_im * x_im, 14, sat);
        result.stored[31:16] = finish(s_re * x_im + s_im * x_re, 14, sat);
      end
      OP_USC: begin
        result.stored[15:0] = finish(e_re * u, 19 - int'(in_z), sat);
        result.stored[31:16] = finish(e_im * u, 19 - int'(in_z), sat);
      end
      default: begin
        if (first) begin
          mac_re = 0;
          mac_im = 0;
        end
        mac_re += e_re * x_re - e_im * x_im;
        mac_im += e_re * x_im + e_im * x_re;
        result.passed[15:0] = finish(-mac_re, 12, sat);
        result.passed[31:16] = finish(-mac_im, 12, sat);
      end
    endcase
    result.op = op;
    result.sat = sat;
    return op != OP_MAC || last;
  endfunction

  // compare outputs, skipping the halves an op leaves open
  always @(posedge clk) begin
    if (rst_n && out_valid) begin
      checks++;
      if (due.size() == 0) begin
        errors++;
        $error("out_valid without an op");
      end
      else begin
        result_t want;
        logic wrong;
        want = due.pop_front();
        wrong = cycle != want.cycle || out_op !== want.op || out_sat !== want.sat || out_ctx !== want.ctx;
        if (want.op != OP_MAC && out_stored !== want.stored) wrong = 1'b1;
        if ((want.op == OP_ROT || want.op == OP_MAC) && out_passed !== want.passed) wrong = 1'b1;
        if (wrong) begin
          errors++;
          if (errors <= 10) begin
            $error("cycle %0d: op %0d stored %h passed %h sat %b ctx %h", cycle, out_op, out_stored, out_passed, out_sat, out_ctx);
            $display("  expected cycle %0d: op %0d stored %h passed %h sat %b ctx %h", want.cycle, want.op, want.stored, want.passed, want.sat, want.ctx);
          end
        end
      end
    end
    if (rst_n && due.size() > 0 && cycle > due[0].cycle) begin
      errors++;
      $error("no result in cycle %0d", due[0].cycle);
      void'(due.pop_front());
    end
  end

  // send one op as soon as the unit is ready
  task automatic send(input logic [1:0] op, input logic first, input logic last,
                      input logic [31:0] stored, input logic [31:0] incoming,
                      input logic [15:0] c, input logic [31:0] s, input logic [15:0] u, input logic [3:0] z);
    result_t want;
    @(negedge clk);
    while (!in_ready) @(negedge clk);
    in_valid <= 1'b1;
    in_op <= op;
    in_first <= first;
    in_last <= last;
    in_stored <= stored;
    in_incoming <= incoming;
    in_c <= c;
    in_s <= s;
    in_u <= u;
    in_z <= z;
    in_ctx <= 16'($urandom);
    #1;
    op_seen[op]++;
    if (model(op, first, last, want)) begin
      want.cycle = cycle + latency_of(op);
      want.ctx = in_ctx;
      if (want.sat) saturations++;
      due.push_back(want);
      total++;
    end
    @(negedge clk);
    in_valid <= 1'b0;
    in_stored <= $urandom;
    in_incoming <= $urandom;
    in_s <= $urandom;
    if ($urandom_range(7) == 0) repeat ($urandom_range(6)) @(negedge clk);
  endtask

  // draw a value of random magnitude
  function automatic logic [15:0] draw();
    int bits;
    longint value;
    bits = $urandom_range(16);
    value = (bits == 0) ? 0 : longint'($urandom_range((1 << bits) - 1));
    if ($urandom_range(1) == 1) value = -value;
    if (bits == 16) value = longint'($urandom_range(65535)) - 32768;
    return 16'(value);
  endfunction

  function automatic logic [31:0] draw_complex();
    return {draw(), draw()};
  endfunction

  // run a MAC sequence of random length
  task automatic mac_sequence(input int length);
    for (int k = 0; k < length; k++) begin
      send(OP_MAC, k == 0, k == length - 1, draw_complex(), draw_complex(), draw(), draw_complex(), draw(), 4'($urandom));
    end
  endtask

  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    $display("tb_pce_rot: %0d multipliers", M);
    repeat (3) @(posedge clk);
    rst_n <= 1'b1;
    repeat (2) @(posedge clk);

    // run ties of every op
    $display("tb_pce_rot: ties");
    send(OP_ROT, 0, 0, {16'hffff, 16'd3}, 32'd0, 16'd8192, 32'd0, 16'd0, 4'd0);
    send(OP_ROT, 0, 0, 32'd0, {16'hfffd, 16'd1}, 16'd8192, 32'd0, 16'd0, 4'd0);
    send(OP_ABS, 0, 0, 32'd0, {16'hffff, 16'd1}, 16'd0, {16'd0, 16'd8192}, 16'd0, 4'd0);
    for (int z = 0; z < 16; z++) begin
      send(OP_USC, 0, 0, {16'hffff, 16'd1}, 32'd0, 16'd0, 32'd0, 16'(1 << (18 - z)), 4'(z));
      send(OP_USC, 0, 0, {16'h8000, 16'h7fff}, 32'd0, 16'd0, 32'd0, 16'hffff, 4'(z));
    end
    send(OP_MAC, 1, 1, {16'd0, 16'd2048}, {16'd0, 16'd1}, 16'd0, 32'd0, 16'd0, 4'd0);
    send(OP_MAC, 1, 1, {16'd0, 16'd2048}, {16'd0, 16'hffff}, 16'd0, 32'd0, 16'd0, 4'd0);

    // run saturation and the most negative operands
    $display("tb_pce_rot: saturation and -32768");
    send(OP_ROT, 0, 0, {16'h7fff, 16'h7fff}, {16'h7fff, 16'h7fff}, 16'd16384, {16'h8000, 16'h4000}, 16'd0, 4'd0);
    send(OP_ROT, 0, 0, {16'h8000, 16'h8000}, {16'h8000, 16'h8000}, 16'h8000, {16'h8000, 16'h8000}, 16'd0, 4'd0);
    send(OP_ROT, 0, 0, {16'h8000, 16'h8000}, {16'h8000, 16'h8000}, 16'd16384, {16'd0, 16'd0}, 16'd0, 4'd0);
    send(OP_ABS, 0, 0, 32'd0, {16'h8000, 16'h8000}, 16'd0, {16'h8000, 16'h8000}, 16'd0, 4'd0);
    send(OP_ABS, 0, 0, 32'd0, {16'h8000, 16'h7fff}, 16'd0, {16'h4000, 16'h4000}, 16'd0, 4'd0);
    send(OP_USC, 0, 0, {16'h8000, 16'h8000}, 32'd0, 16'd0, 32'd0, 16'hffff, 4'd15);
    send(OP_USC, 0, 0, {16'h8000, 16'h7fff}, 32'd0, 16'd0, 32'd0, 16'h8000, 4'd3);
    for (int length = 1; length <= 7; length++) begin
      for (int k = 0; k < length; k++) begin
        send(OP_MAC, k == 0, k == length - 1, {16'h8000, 16'h8000}, {16'h8000, 16'h7fff}, 16'd0, 32'd0, 16'd0, 4'd0);
      end
    end

    // run random ops back to back
    $display("tb_pce_rot: %0d random ops", RANDOM_COUNT);
    for (int n = 0; n < RANDOM_COUNT; n++) begin
      logic [1:0] op;
      op = 2'($urandom_range(3));
      if (op == OP_MAC) mac_sequence($urandom_range(7, 1));
      else send(op, 1'($urandom), 1'($urandom), draw_complex(), draw_complex(), draw(), draw_complex(), 16'($urandom), 4'($urandom));
      if (n % 5000 == 4999) $display("tb_pce_rot: %0d ops applied", n + 1);
    end

    repeat (20) @(posedge clk);
    $display("tb_pce_rot: ops ROT %0d ABS %0d USC %0d MAC %0d, %0d ties, %0d saturated results", op_seen[0], op_seen[1], op_seen[2], op_seen[3], ties, saturations);
    if (errors == 0 && checks == total) begin
      $display("PASS: tb_pce_rot, %0d results checked at %0d multipliers", checks, M);
    end
    else begin
      $display("FAIL: tb_pce_rot, %0d errors in %0d results at %0d multipliers", errors, total, M);
      $fatal(1, "tb_pce_rot failed");
    end
    $finish;
  end

endmodule

// Boundary unit testbench

module tb_pce_bnd;

  localparam int LATENCY = 20;
  localparam int RANDOM_COUNT = 12000;

  typedef struct {
    int cycle;
    logic [15:0] c;
    logic [31:0] s;
    logic [15:0] n;
    logic [15:0] rq;
    logic [15:0] u;
    logic [3:0] z;
    logic sat;
    logic [15:0] ctx;
  } result_t;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic in_valid = 1'b0;
  logic in_absorb = 1'b0;
  logic in_final = 1'b0;
  logic [15:0] in_r = '0;
  logic [31:0] in_x = '0;
  logic [15:0] in_ctx = '0;
  logic out_valid;
  logic [15:0] out_c;
  logic [31:0] out_s;
  logic [15:0] out_n;
  logic [15:0] out_rq;
  logic [15:0] out_u;
  logic [3:0] out_z;
  logic out_sat;
  logic [15:0] out_ctx;
  logic busy;

  int cycle = 0;
  int checks = 0;
  int errors = 0;
  int seed = 1;
  int total = 0;
  int ties = 0;
  int zero_energy = 0;
  int norm_saturated = 0;
  int rq_saturated_final = 0;
  int rq_saturated_other = 0;
  int z_seen [16];
  result_t due [$];

  pce_bnd dut (
    .clk(clk),
    .rst_n(rst_n),
    .in_valid(in_valid),
    .in_absorb(in_absorb),
    .in_final(in_final),
    .in_r(in_r),
    .in_x(in_x),
    .in_ctx(in_ctx),
    .out_valid(out_valid),
    .out_c(out_c),
    .out_s(out_s),
    .out_n(out_n),
    .out_rq(out_rq),
    .out_u(out_u),
    .out_z(out_z),
    .out_sat(out_sat),
    .out_ctx(out_ctx),
    .busy(busy)
  );

  always #5 clk = ~clk;

  always @(posedge clk) cycle <= cycle + 1;

  // round to nearest with ties toward plus infinity
  function automatic longint rnd(input longint value, input int k);
    return (value + (longint'(1) << (k - 1))) >>> k;
  endfunction

  // compute the truncated root
  function automatic longint floor_root(input longint value);
    longint low;
    longint high;
    low = 0;
    high = 65536;
    while (high - low > 1) begin
      longint middle;
      middle = (low + high) / 2;
      if (middle * middle <= value) low = middle;
      else high = middle;
    end
    return low;
  endfunction

  // check that a coefficient fits Q1.14
  function automatic logic [15:0] coefficient(input longint value);
    if (value > 32767 || value < -32768) begin
      errors++;
      $error("model coefficient %0d out of range", value);
    end
    return 16'(value);
  endfunction

  // model one visit
  function automatic result_t model(input logic absorb, input logic final_visit, input logic [15:0] r_bits, input logic [31:0] x_bits);
    result_t result;
    longint r;
    longint x_re;
    longint x_im;
    longint energy;
    longint scaled;
    longint q;
    longint u;
    longint n;
    longint rq;
    int z;
    int k;
    logic n_sat;
    logic rq_sat;
    r = absorb ? 0 : longint'(signed'(r_bits));
    x_re = longint'(signed'(x_bits[15:0]));
    x_im = longint'(signed'(x_bits[31:16]));
    energy = r * r + x_re * x_re + x_im * x_im;
    z = 15;
    while (z > 0 && (energy << (2 * z)) >= (longint'(1) << 32)) z--;
    scaled = energy << (2 * z);
    if (energy == 0) begin
      q = 0;
      u = 65535;
      z = 15;
      zero_energy++;
    end
    else begin
      q = floor_root(scaled);
      u = longint'(32'h7fffffff) / q;
    end
    n = q >> z;
    n_sat = n > 32767;
    if (n_sat) n = 32767;
    rq = (energy == 0) ? (u << 8) : ((longint'(1) << (24 + z)) / q);
    rq_sat = rq > 32767;
    if (rq_sat) rq = 32767;
    k = 17 - z;
    if (energy == 0) begin
      result.c = 16'd16384;
      result.s = absorb ? 32'd16384 : 32'd0;
    end
    else begin
      longint products [3];
      products = '{r * u, x_re * u, -x_im * u};
      foreach (products[i]) begin
        if ((products[i] & ((longint'(1) << k) - 1)) == (longint'(1) << (k - 1))) ties++;
      end
      result.c = coefficient(rnd(products[0], k));
      result.s = {coefficient(rnd(products[2], k)), coefficient(rnd(products[1], k))};
    end
    result.n = 16'(n);
    result.rq = 16'(rq);
    result.u = 16'(u);
    result.z = 4'(z);
    result.sat = n_sat || (rq_sat && final_visit);
    z_seen[z]++;
    if (n_sat) norm_saturated++;
    if (rq_sat && final_visit) rq_saturated_final++;
    if (rq_sat && !final_visit) rq_saturated_other++;
    return result;
  endfunction

  // check each result against the oldest visit
  always @(posedge clk) begin
    if (rst_n && out_valid) begin
      checks++;
      if (due.size() == 0) begin
        errors++;
        $error("out_valid without a visit");
      end
      else begin
        result_t want;
        want = due.pop_front();
        if (cycle != want.cycle || out_c !== want.c || out_s !== want.s || out_n !== want.n || out_rq !== want.rq
            || out_u !== want.u || out_z !== want.z || out_sat !== want.sat || out_ctx !== want.ctx) begin
          errors++;
          if (errors <= 10) begin
            $error("cycle %0d: c %h s %h n %h rq %h u %h z %0d sat %b ctx %h", cycle, out_c, out_s, out_n, out_rq, out_u, out_z, out_sat, out_ctx);
            $display("  expected cycle %0d: c %h s %h n %h rq %h u %h z %0d sat %b ctx %h", want.cycle, want.c, want.s, want.n, want.rq, want.u, want.z, want.sat, want.ctx);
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

  // send one visit once the unit is free
  task automatic visit(input logic absorb, input logic final_visit, input longint r, input longint x_re, input longint x_im);
    result_t want;
    @(negedge clk);
    while (busy) @(negedge clk);
    in_valid <= 1'b1;
    in_absorb <= absorb;
    in_final <= final_visit;
    in_r <= 16'(r);
    in_x <= {16'(x_im), 16'(x_re)};
    in_ctx <= 16'($urandom);
    #1;
    want = model(absorb, final_visit, in_r, in_x);
    want.cycle = cycle + LATENCY;
    want.ctx = in_ctx;
    due.push_back(want);
    total++;
    @(negedge clk);
    in_valid <= 1'b0;
    in_r <= 16'($urandom);
    in_x <= $urandom;
    if ($urandom_range(3) == 0) repeat ($urandom_range(25)) @(negedge clk);
  endtask

  // draw a value of random magnitude
  function automatic longint draw(input int bits_max, input logic allow_negative);
    int bits;
    longint value;
    bits = $urandom_range(bits_max);
    value = (bits == 0) ? 0 : longint'($urandom_range((1 << bits) - 1));
    if (allow_negative && $urandom_range(1) == 1) value = -value;
    if (allow_negative && bits == 16) value = -32768 + longint'($urandom_range(32767));
    return value;
  endfunction

  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    repeat (3) @(posedge clk);
    rst_n <= 1'b1;
    repeat (2) @(posedge clk);

    // run zero energy
    $display("tb_pce_bnd: zero energy");
    visit(1'b0, 1'b0, 0, 0, 0);
    visit(1'b0, 1'b1, 0, 0, 0);
    visit(1'b1, 1'b0, 0, 0, 0);
    visit(1'b1, 1'b1, 0, 0, 0);

    // run the smallest and largest energies
    $display("tb_pce_bnd: z = 15 and z = 0");
    visit(1'b0, 1'b0, 1, 0, 0);
    visit(1'b0, 1'b0, 1, 1, 1);
    visit(1'b1, 1'b1, 0, -1, 1);
    visit(1'b0, 1'b1, 0, 0, -1);
    visit(1'b0, 1'b0, 32767, 256, 0);
    visit(1'b0, 1'b1, 32767, -32768, -32768);
    visit(1'b1, 1'b0, 0, -32768, -32768);
    visit(1'b1, 1'b0, 0, -32768, 0);
    visit(1'b1, 1'b1, 0, 0, -32768);
    visit(1'b0, 1'b0, 8192, 0, 0);
    visit(1'b0, 1'b0, 8191, 1, 0);
    visit(1'b0, 1'b0, 32767, 32767, 32767);

    // run small pivots where rq saturates and ties are frequent
    $display("tb_pce_bnd: small energies, final and not");
    for (int r = 0; r < 6; r++) begin
      for (int x_re = -4; x_re < 5; x_re++) begin
        for (int x_im = -4; x_im < 5; x_im += 2) begin
          visit(1'b0, r % 2 == 1, r, x_re, x_im);
          visit(1'b1, r % 2 == 0, 0, x_re, x_im);
        end
      end
    end

    // run random visits
    $display("tb_pce_bnd: %0d random visits", RANDOM_COUNT);
    for (int n = 0; n < RANDOM_COUNT; n++) begin
      logic absorb;
      absorb = $urandom_range(3) == 0;
      visit(absorb, $urandom_range(1), absorb ? 0 : draw(15, 1'b0), draw(16, 1'b1), draw(16, 1'b1));
      if (n % 3000 == 2999) $display("tb_pce_bnd: %0d visits applied", n + 1);
    end

    repeat (LATENCY + 2) @(posedge clk);
    $display("tb_pce_bnd: %0d ties, %0d zero energies, %0d saturated norms, rq saturated %0d final and %0d not", ties, zero_energy, norm_saturated, rq_saturated_final, rq_saturated_other);
    for (int z = 0; z < 16; z++) begin
      if (z_seen[z] == 0) begin
        errors++;
        $error("z = %0d never seen", z);
      end
    end
    if (errors == 0 && checks == total) begin
      $display("PASS: tb_pce_bnd, %0d visits checked", checks);
    end
    else begin
      $display("FAIL: tb_pce_bnd, %0d errors in %0d visits", errors, total);
      $fatal(1, "tb_pce_bnd failed");
    end
    $finish;
  end

endmodule

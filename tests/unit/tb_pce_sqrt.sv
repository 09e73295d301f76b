// Square root testbench

module tb_pce_sqrt;

  localparam int LATENCY = 6;
  localparam int RANDOM_COUNT = 20000;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic start = 1'b0;
  logic [31:0] radicand = '0;
  logic done;
  logic busy;
  logic [15:0] root;

  int cycle = 0;
  int checks = 0;
  int errors = 0;
  int seed = 1;
  int total = 0;
  int due_cycle [$];
  longint due_root [$];

  pce_sqrt dut (
    .clk(clk),
    .rst_n(rst_n),
    .start(start),
    .radicand(radicand),
    .done(done),
    .busy(busy),
    .root(root)
  );

  always #5 clk = ~clk;

  always @(posedge clk) cycle <= cycle + 1;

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

  // check each done against the oldest request
  always @(posedge clk) begin
    if (rst_n && done) begin
      checks++;
      if (due_cycle.size() == 0) begin
        errors++;
        $error("done without a request");
      end
      else begin
        int want_cycle;
        longint want_root;
        want_cycle = due_cycle.pop_front();
        want_root = due_root.pop_front();
        if (cycle != want_cycle || root !== 16'(want_root)) begin
          errors++;
          if (errors <= 10) $error("root %0d in cycle %0d, expected %0d in cycle %0d", root, cycle, want_root, want_cycle);
        end
      end
    end
    if (rst_n && due_cycle.size() > 0 && cycle > due_cycle[0]) begin
      errors++;
      $error("no done in cycle %0d", due_cycle[0]);
      void'(due_cycle.pop_front());
      void'(due_root.pop_front());
    end
    if (rst_n && due_cycle.size() > 0 && cycle < due_cycle[0] && cycle > due_cycle[0] - LATENCY && !busy) begin
      errors++;
      $error("busy low in cycle %0d", cycle);
    end
  end

  // start one root and wait until the next may start
  task automatic run(input longint value, input int gap);
    @(negedge clk);
    start <= 1'b1;
    radicand <= 32'(value);
    due_cycle.push_back(cycle + LATENCY);
    due_root.push_back(floor_root(value));
    total++;
    @(negedge clk);
    start <= 1'b0;
    radicand <= 32'($urandom);
    repeat (LATENCY - 2 + gap) @(negedge clk);
  endtask

  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    repeat (3) @(posedge clk);
    rst_n <= 1'b1;
    repeat (2) @(posedge clk);

    // run corner radicands
    $display("tb_pce_sqrt: corner radicands");
    run(0, 0);
    run(64'h40000000, 0);
    run(64'h40000001, 1);
    run(64'hffffffff, 0);
    run(64'h7fffffff, 0);
    run(64'h80000000, 2);
    for (longint k = 32768; k < 65536; k += 1531) begin
      run(k * k, 0);
      run(k * k - 1, 0);
      run(k * k + 2 * k, 0);
    end
    run(64'd65535 * 64'd65535, 0);
    run(64'd65535 * 64'd65535 - 1, 0);

    // run random radicands
    $display("tb_pce_sqrt: %0d random radicands", RANDOM_COUNT);
    for (int n = 0; n < RANDOM_COUNT; n++) begin
      run(longint'($urandom_range(32'hffffffff, 32'h40000000)), $urandom_range(3) == 0 ? $urandom_range(4) : 0);
      if (n % 5000 == 4999) $display("tb_pce_sqrt: %0d radicands applied", n + 1);
    end

    repeat (LATENCY + 2) @(posedge clk);
    if (errors == 0 && checks == total) begin
      $display("PASS: tb_pce_sqrt, %0d roots checked", checks);
    end
    else begin
      $display("FAIL: tb_pce_sqrt, %0d errors in %0d roots", errors, total);
      $fatal(1, "tb_pce_sqrt failed");
    end
    $finish;
  end

endmodule

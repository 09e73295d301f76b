// Reciprocal testbench

module tb_pce_recip;

  localparam int LATENCY = 6;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic start = 1'b0;
  logic [15:0] q = '0;
  logic done;
  logic busy;
  logic [15:0] u;

  int cycle = 0;
  int checks = 0;
  int errors = 0;
  int seed = 1;
  int total = 0;
  int due_cycle [$];
  longint due_quotient [$];

  pce_recip dut (
    .clk(clk),
    .rst_n(rst_n),
    .start(start),
    .q(q),
    .done(done),
    .busy(busy),
    .u(u)
  );

  always #5 clk = ~clk;

  always @(posedge clk) cycle <= cycle + 1;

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
        longint want_quotient;
        want_cycle = due_cycle.pop_front();
        want_quotient = due_quotient.pop_front();
        if (cycle != want_cycle || u !== 16'(want_quotient)) begin
          errors++;
          if (errors <= 10) $error("quotient %0d in cycle %0d, expected %0d in cycle %0d", u, cycle, want_quotient, want_cycle);
        end
      end
    end
    if (rst_n && due_cycle.size() > 0 && cycle > due_cycle[0]) begin
      errors++;
      $error("no done in cycle %0d", due_cycle[0]);
      void'(due_cycle.pop_front());
      void'(due_quotient.pop_front());
    end
    if (rst_n && due_cycle.size() > 0 && cycle < due_cycle[0] && cycle > due_cycle[0] - LATENCY && !busy) begin
      errors++;
      $error("busy low in cycle %0d", cycle);
    end
  end

  // start one division and wait until the next may start
  task automatic run(input longint value, input int gap);
    @(negedge clk);
    start <= 1'b1;
    q <= 16'(value);
    due_cycle.push_back(cycle + LATENCY);
    due_quotient.push_back(longint'(32'h7fffffff) / value);
    total++;
    @(negedge clk);
    start <= 1'b0;
    q <= 16'($urandom);
    repeat (LATENCY - 2 + gap) @(negedge clk);
  endtask

  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    repeat (3) @(posedge clk);
    rst_n <= 1'b1;
    repeat (2) @(posedge clk);

    // run every divisor
    $display("tb_pce_recip: every divisor from 32768 to 65535");
    for (longint value = 32768; value < 65536; value++) begin
      run(value, $urandom_range(7) == 0 ? $urandom_range(3) : 0);
      if (value % 8192 == 8191) $display("tb_pce_recip: divisors up to %0d applied", value);
    end

    repeat (LATENCY + 2) @(posedge clk);
    if (errors == 0 && checks == total) begin
      $display("PASS: tb_pce_recip, %0d quotients checked", checks);
    end
    else begin
      $display("FAIL: tb_pce_recip, %0d errors in %0d quotients", errors, total);
      $fatal(1, "tb_pce_recip failed");
    end
    $finish;
  end

endmodule

// Multiplier testbench

module tb_pce_mul;

  localparam int RANDOM_COUNT = 200000;

  logic clk = 1'b0;
  logic signed [16:0] a;
  logic signed [16:0] b;
  logic signed [33:0] product;

  logic operand_valid = 1'b0;
  longint operand_product;
  logic [1:0] stage_valid = '0;
  longint stage_product [2];
  int checks = 0;
  int errors = 0;
  int seed = 1;
  int total = 0;

  pce_mul dut (
    .clk(clk),
    .a(a),
    .b(b),
    .product(product)
  );

  always #5 clk = ~clk;

  // apply one operand pair and queue its product
  task automatic apply(input longint x, input longint y);
    @(negedge clk);
    a <= 17'(x);
    b <= 17'(y);
    operand_valid <= 1'b1;
    operand_product <= x * y;
    total++;
  endtask

  // follow the operands through both stages and compare
  always @(posedge clk) begin
    stage_valid <= {stage_valid[0], operand_valid};
    stage_product[0] <= operand_product;
    stage_product[1] <= stage_product[0];
    if (stage_valid[1]) begin
      checks++;
      if (product !== 34'(stage_product[1])) begin
        errors++;
        if (errors <= 10) $error("product %0d, expected %0d", product, stage_product[1]);
      end
    end
  end

  initial begin
    longint edges [8];
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    edges = '{-65536, -65535, -32768, -1, 0, 1, 32767, 65535};
    @(posedge clk);

    // run operand corners
    $display("tb_pce_mul: corner operands");
    for (int i = 0; i < 8; i++) begin
      for (int j = 0; j < 8; j++) begin
        apply(edges[i], edges[j]);
      end
    end

    // run every Booth digit pattern
    $display("tb_pce_mul: digit patterns");
    for (int i = 0; i < 9; i++) begin
      for (int pattern = 0; pattern < 8; pattern++) begin
        longint y;
        y = longint'(signed'(17'(pattern << (2 * i) >> 1)));
        apply(longint'($urandom_range(131071)) - 65536, y);
      end
    end

    // run random operands
    $display("tb_pce_mul: %0d random operand pairs", RANDOM_COUNT);
    for (int n = 0; n < RANDOM_COUNT; n++) begin
      apply(longint'($urandom_range(131071)) - 65536, longint'($urandom_range(131071)) - 65536);
      if (n % 50000 == 49999) $display("tb_pce_mul: %0d pairs applied", n + 1);
    end

    @(negedge clk);
    operand_valid <= 1'b0;
    repeat (4) @(posedge clk);
    if (errors == 0 && checks == total) begin
      $display("PASS: tb_pce_mul, %0d products checked", checks);
    end
    else begin
      $display("FAIL: tb_pce_mul, %0d of %0d products wrong", errors, checks);
      $fatal(1, "tb_pce_mul failed");
    end
    $finish;
  end

endmodule

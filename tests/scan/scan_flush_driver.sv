// Scan flush stimulus and check

`timescale 1ns/1ps

module scan_flush_driver #(
  parameter int CHAINS = 4
) (
  output logic              clk,
  output logic              rst_n,
  output logic              scan_en,
  output logic              test_mode,
  output logic [CHAINS-1:0] scan_in,
  input  logic [CHAINS-1:0] scan_out
);

  // Lead with more zeros than the longest chain holds, so that the marker
  // behind them is the first 1 seen at every scan_out.
  localparam int FLUSH = 2048;
  localparam int WALK = 16;
  localparam int RANDOM = 2048;
  localparam int PATTERN = FLUSH + 1 + 2 * WALK * WALK + RANDOM;
  localparam time HALF_PERIOD = 20ns;
  localparam int SHOWN = 5;

  bit pattern [CHAINS][PATTERN];
  int length [CHAINS];
  bit invert [CHAINS];
  int marker [CHAINS];
  int compared [CHAINS];
  int errors [CHAINS];
  int longest;
  int seed;
  int cycles;
  bit failed;

  // build each chain's stream
  task automatic build_patterns();
    int position;
    for (int chain = 0; chain < CHAINS; chain++) begin
      position = 0;
      for (int index = 0; index < FLUSH; index++) pattern[chain][position++] = 1'b0;
      pattern[chain][position++] = 1'b1;
      for (int word = 0; word < WALK; word++) begin
        for (int index = 0; index < WALK; index++) pattern[chain][position++] = (index == word);
      end
      for (int word = 0; word < WALK; word++) begin
        for (int index = 0; index < WALK; index++) pattern[chain][position++] = (index != word);
      end
      for (int index = 0; index < RANDOM; index++) pattern[chain][position++] = $urandom_range(1, 0);
    end
  endtask

  // compare one scan_out against the bit shifted in length cycles before
  task automatic check(int chain, int cycle, logic seen);
    int source = cycle - length[chain];
    logic expected;
    if (cycle >= FLUSH && marker[chain] < 0 && seen === (1'b1 ^ invert[chain])) begin
      marker[chain] = cycle - FLUSH;
    end
    if (source < 0 || source >= PATTERN) return;
    expected = pattern[chain][source] ^ invert[chain];
    compared[chain]++;
    if (seen !== expected) begin
      errors[chain]++;
      if (errors[chain] <= SHOWN) begin
        $display("SCAN chain %2d: cycle %0d, bit %0d expected %b, seen %b", chain, cycle, source, expected, seen);
      end
    end
  endtask

  initial begin
    clk = 1'b0;
    rst_n = 1'b0;
    scan_en = 1'b1;
    test_mode = 1'b1;
    scan_in = '0;

    // read the traced lengths
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain])) begin
        $error("SCAN no length given for chain %0d", chain);
        $display("SCAN FLUSH FAIL");
        $finish;
      end
      if (!$value$plusargs($sformatf("invert%0d=%%d", chain), invert[chain])) invert[chain] = 1'b0;
      if (length[chain] > longest) longest = length[chain];
      marker[chain] = -1;
    end
    if (longest >= FLUSH) begin
      $error("SCAN a chain of %0d flops is longer than the flush of %0d", longest, FLUSH);
      $display("SCAN FLUSH FAIL");
      $finish;
    end
    build_patterns();
    cycles = PATTERN + longest + 1;
    $display("SCAN %0d chains, longest %0d, %0d bits each, %0d shift cycles", CHAINS, longest, PATTERN, cycles);

    // reset with the clock running, so that every clock gate latches its scan enable
    repeat (4) begin
      #(HALF_PERIOD) clk = 1'b1;
      #(HALF_PERIOD) clk = 1'b0;
    end
    rst_n = 1'b1;
    #(HALF_PERIOD);

    // shift, sampling every scan_out before the next rising edge
    for (int cycle = 0; cycle < cycles; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) check(chain, cycle, scan_out[chain]);
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = cycle < PATTERN ? pattern[chain][cycle] : 1'b0;
      end
      if (cycle % 1024 == 0) begin
        automatic int total = 0;
        for (int chain = 0; chain < CHAINS; chain++) total += errors[chain];
        $display("SCAN cycle %0d of %0d, %0d mismatches so far", cycle, cycles, total);
      end
      #(HALF_PERIOD) clk = 1'b1;
      #(HALF_PERIOD) clk = 1'b0;
    end

    // report each chain
    failed = 1'b0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      automatic bit bad = errors[chain] != 0 || marker[chain] != length[chain] || compared[chain] != PATTERN;
      if (marker[chain] < 0) begin
        $display("SCAN chain %2d: length %0d, marker never seen, %0d of %0d bits wrong, FAIL",
                 chain, length[chain], errors[chain], compared[chain]);
      end else begin
        $display("SCAN chain %2d: length %0d, marker after %0d, %0d of %0d bits wrong, %s",
                 chain, length[chain], marker[chain], errors[chain], compared[chain], bad ? "FAIL" : "ok");
      end
      if (bad) failed = 1'b1;
    end
    if (failed) begin
      $error("SCAN flush failed");
      $display("SCAN FLUSH FAIL");
    end else begin
      $display("SCAN FLUSH PASS");
    end
    $finish;
  end

endmodule

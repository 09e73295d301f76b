// Top-level smoke testbench

`timescale 1ns/1ps

module tb_pce_top_smoke;
  import pce_pkg::*;

  localparam int SCALE = 2;
  localparam logic [23:0] ORDER = {3'd1, 3'd3, 3'd0, 3'd2, 3'd7, 3'd6, 3'd4, 3'd5};

  logic clk = 1'b0;
  logic aclk = 1'b0;
  logic rst_n = 1'b1;
  logic aresetn = 1'b1;
  always #3.333 clk = ~clk;
  initial begin
    #2.1ns;
    forever #6.6665 aclk = ~aclk;
  end

  logic        s_axi_awvalid = 1'b0;
  logic        s_axi_awready;
  logic [11:0] s_axi_awaddr = '0;
  logic        s_axi_wvalid = 1'b0;
  logic        s_axi_wready;
  logic [31:0] s_axi_wdata = '0;
  logic [3:0]  s_axi_wstrb = '0;
  logic        s_axi_bvalid;
  logic        s_axi_bready = 1'b0;
  logic [1:0]  s_axi_bresp;
  logic        s_axi_arvalid = 1'b0;
  logic        s_axi_arready;
  logic [11:0] s_axi_araddr = '0;
  logic        s_axi_rvalid;
  logic        s_axi_rready = 1'b0;
  logic [31:0] s_axi_rdata;
  logic [1:0]  s_axi_rresp;
  logic        irq;
  logic        est_valid = 1'b0;
  logic        est_ready;
  logic        est_first = 1'b0;
  logic        est_last = 1'b0;
  logic [63:0] est_data = '0;
  logic        coef_valid;
  logic        coef_ready = 1'b0;
  logic        coef_first;
  logic        coef_last;
  logic [127:0] coef_data;
  logic        coef_sym_strobe = 1'b0;
  logic [267:0] sym_in = '0;
  logic [267:0] sym_out;
  logic [19:0] scan_out;

  pce_top dut (
    .clk(clk), .rst_n(rst_n), .aclk(aclk), .aresetn(aresetn),
    .est_valid(est_valid), .est_ready(est_ready), .est_first(est_first), .est_last(est_last), .est_data(est_data),
    .s_axi_awvalid(s_axi_awvalid), .s_axi_awready(s_axi_awready), .s_axi_awaddr(s_axi_awaddr),
    .s_axi_wvalid(s_axi_wvalid), .s_axi_wready(s_axi_wready), .s_axi_wdata(s_axi_wdata), .s_axi_wstrb(s_axi_wstrb),
    .s_axi_bvalid(s_axi_bvalid), .s_axi_bready(s_axi_bready), .s_axi_bresp(s_axi_bresp),
    .s_axi_arvalid(s_axi_arvalid), .s_axi_arready(s_axi_arready), .s_axi_araddr(s_axi_araddr),
    .s_axi_rvalid(s_axi_rvalid), .s_axi_rready(s_axi_rready), .s_axi_rdata(s_axi_rdata), .s_axi_rresp(s_axi_rresp),
    .irq(irq),
    .coef_valid(coef_valid), .coef_ready(coef_ready), .coef_first(coef_first), .coef_last(coef_last),
    .coef_data(coef_data), .coef_sym_strobe(coef_sym_strobe),
    .sym_in(sym_in), .sym_out(sym_out),
    .scan_en(1'b0), .test_mode(1'b0), .scan_in(20'd0), .scan_out(scan_out)
  );

  string wrong = "";
  int errors = 0;
  int cycle = 0;
  always @(posedge clk) cycle <= cycle + 1;

  function automatic bit flip(string name);
    return wrong == name;
  endfunction

  task automatic fail(string what);
    errors++;
    $error("FAIL %s at cycle %0d", what, cycle);
  endtask

  task automatic expect_value(string name, longint got, longint want);
    if (got != want + (flip(name) ? 1 : 0)) begin
      fail($sformatf("%s is %0h, expected %0h", name, got, want));
    end
  endtask

  // AXI4-Lite master
  task automatic axi_write(logic [11:0] address, logic [31:0] data);
    @(posedge aclk);
    #1;
    s_axi_awvalid = 1'b1;
    s_axi_awaddr = address;
    s_axi_wvalid = 1'b1;
    s_axi_wdata = data;
    s_axi_wstrb = 4'hF;
    do @(posedge aclk); while (!s_axi_awready);
    #1;
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    s_axi_bready = 1'b1;
    do @(posedge aclk); while (!s_axi_bvalid);
    if (s_axi_bresp != 2'b00) fail($sformatf("write %h: response %b", address, s_axi_bresp));
    #1;
    s_axi_bready = 1'b0;
  endtask

  task automatic axi_read(logic [11:0] address, output logic [31:0] data);
    @(posedge aclk);
    #1;
    s_axi_arvalid = 1'b1;
    s_axi_araddr = address;
    do @(posedge aclk); while (!s_axi_arready);
    #1;
    s_axi_arvalid = 1'b0;
    s_axi_rready = 1'b1;
    do @(posedge aclk); while (!s_axi_rvalid);
    data = s_axi_rdata;
    if (s_axi_rresp != 2'b00) fail($sformatf("read %h: response %b", address, s_axi_rresp));
    #1;
    s_axi_rready = 1'b0;
  endtask

  // estimates and the checksum that a stand-in tile folds from them
  function automatic logic [31:0] element(int batch, int tone, int row, int column);
    logic [31:0] value;
    value = 32'(batch * 7919 + tone * 104729 + row * 1299709 + column * 15485863 + 12345);
    value = value ^ (value << 13);
    value = value ^ (value >> 7);
    return value ^ (value << 17);
  endfunction

  function automatic logic [31:0] rotate(logic [31:0] value);
    return {value[30:0], value[31]};
  endfunction

  function automatic logic [31:0] tone_checksum(int batch, int tone);
    logic [31:0] sum;
    int count = 0;
    for (int row = 0; row < 8; row++) begin
      for (int index = 0; index < 9 + row; index++) begin
        logic [31:0] value;
        if (index < 8) begin
          value = element(batch, tone, row, ORDER[3*index +: 3]);
        end else begin
          value = (index - 8 == row) ? 32'h1000 : 32'h0;
        end
        if (count == 0) begin
          sum = value;
        end else if (count == 99) begin
          sum = sum ^ rotate(value);
        end else begin
          sum = rotate(sum) ^ value;
        end
        count++;
      end
    end
    return sum;
  endfunction

  function automatic logic [15:0] scaled(logic [15:0] value);
    return 16'((int'($signed(value)) + (1 << (SCALE - 1))) >>> SCALE);
  endfunction

  function automatic logic [31:0] result(int batch, int tile, int tone, int half);
    logic [31:0] value;
    logic bank;
    bank = batch[0];
    if (half == 25) begin
      return {30'd0, tile == 1 && tone == 9, tile == 2 && tone == 5};
    end
    if (half == 0) begin
      return tone_checksum(batch, tone);
    end
    value = {4'(tile) ^ 4'(tone), 3'(bank), 5'(half), 4'(tile), 4'(tone), 5'(half) ^ 5'h15, 3'(tone)} * 32'h9E37_79B1;
    if (half >= 16 && half <= 24) begin
      value = {scaled(value[31:16]), scaled(value[15:0])};
    end
    return value;
  endfunction

  // send the estimate stream
  task automatic send_estimates(int noise, int batches);
    for (int index = 0; index < noise + 512 * batches; index++) begin
      int batch;
      int beat;
      int tone;
      int word;
      batch = (index - noise) / 512;
      beat = (index - noise) % 512;
      tone = beat / 32;
      word = beat % 32;
      est_valid = 1'b1;
      est_first = (index == noise);
      est_last = (index >= noise) && beat == 511;
      est_data = (index < noise) ? 64'hDEAD : {element(batch, tone, word / 4, 2 * (word % 4) + 1), element(batch, tone, word / 4, 2 * (word % 4))};
      do @(posedge clk); while (!est_ready);
      #1;
      est_valid = 1'b0;
      if (index % 7 == 3) begin
        @(posedge clk);
        #1;
      end
    end
  endtask

  // check the drained beats
  int beats = 0;
  int drains = 0;
  int strobes = 0;
  always @(posedge clk) begin
    if (coef_valid && coef_ready) begin
      int batch;
      int beat;
      int tone;
      int word;
      int pair;
      logic [127:0] want;
      batch = beats / 416;
      beat = beats % 416;
      tone = (beat / 2) / 13;
      word = (beat / 2) % 13;
      pair = beat % 2;
      want = {result(batch, 2 * pair + 1, tone, 2 * word + 1), result(batch, 2 * pair + 1, tone, 2 * word),
              result(batch, 2 * pair, tone, 2 * word + 1), result(batch, 2 * pair, tone, 2 * word)};
      if (coef_data !== (want ^ {127'd0, flip("data")})) begin
        fail($sformatf("batch %0d beat %0d: %h, expected %h", batch, beat, coef_data, want));
      end
      if (coef_first !== ((beats == 0) ^ flip("first"))) fail($sformatf("beat %0d coef_first %b", beats, coef_first));
      if (coef_last !== ((beat == 415) ^ flip("last"))) fail($sformatf("beat %0d coef_last %b", beats, coef_last));
      if (beat == 415) begin
        drains++;
        $display("smoke: batch %0d drained at cycle %0d", batch, cycle);
      end
      beats++;
    end
  end

  always @(posedge clk) begin
    #1;
    coef_ready = ($urandom % 4) != 0;
  end

  // check that DONE is set on the edge where BUSY falls
  always @(posedge clk) begin
    if (rst_n && dut.u_seq.busy === 1'b0 && $past(dut.u_seq.busy) === 1'b1 && dut.u_regs.status_done !== !flip("done_edge")) begin
      fail("STATUS.DONE not set on the edge where BUSY fell");
    end
  end

  // check the symbol bus delay
  logic [267:0] sym_history [2];
  always @(posedge clk) begin
    if (rst_n && cycle > 4 && sym_out !== (sym_history[1] ^ {267'd0, flip("sym")})) begin
      fail("sym_out is not sym_in two cycles earlier");
    end
    sym_history[1] <= sym_history[0];
    sym_history[0] <= sym_in;
    #1;
    sym_in = {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
  end

  initial begin
    logic [31:0] value;
    void'($value$plusargs("wrong=%s", wrong));
    #1ns;
    rst_n = 1'b0;
    aresetn = 1'b0;
    #100ns;
    rst_n = 1'b1;
    aresetn = 1'b1;
    repeat (4) @(posedge aclk);

    $display("smoke: configure and start a modulo update of two batches");
    axi_write(12'h014, {8'd0, ORDER});
    axi_write(12'h010, 32'd1);
    axi_write(12'h00C, 32'h2);
    axi_write(12'h004, 32'h0000_0003 | (SCALE << 8));
    axi_read(12'h008, value);
    expect_value("busy", value[0], 1);
    expect_value("mode", dut.u_tile0.cfg_mode, 1);

    fork
      send_estimates(5, 2);
      begin
        while (drains < 2 && cycle < 40000) begin
          repeat (2500) @(posedge clk);
          #1;
          coef_sym_strobe = 1'b1;
          strobes++;
          @(posedge clk);
          #1;
          coef_sym_strobe = 1'b0;
        end
      end
    join
    expect_value("beats", beats, 832);
    wait (irq === 1'b1 || cycle > 45000);
    expect_value("irq", irq, 1);

    $display("smoke: status and counters");
    axi_read(12'h008, value);
    expect_value("status", value, 32'h1A);
    axi_read(12'h018, value);
    expect_value("batches_done", value, 2);
    axi_read(12'h01C, value);
    expect_value("discards", value, 5);
    axi_read(12'h020, value);
    expect_value("strobe_misses", value, strobes - 2);
    axi_write(12'h008, 32'h1E);
    repeat (8) @(posedge aclk);
    expect_value("irq_clear", irq, 0);
    axi_read(12'h008, value);
    expect_value("status_clear", value, 0);

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL (%0d errors)", errors);
    end
    $finish;
  end

  initial begin
    #1ms;
    $display("BENCH FAIL (watchdog)");
    $finish;
  end

endmodule

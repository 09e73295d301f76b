// Top reset from unknown inputs

// Select the functional view of the kit's SRAM model. The file list puts this
// testbench ahead of the model, so the macro is defined when the model reads it.
`define FUNCTIONAL

`timescale 1ns / 1ps

module xreset_top_tb;

  localparam realtime PERIOD = 6.666;
  localparam realtime AXI_PERIOD = 13.333;
  localparam realtime AXI_PHASE = 2.9;
  localparam realtime RESET_LENGTH = 80.0;
  localparam int CHECK_CYCLES = 40;

  // Assert the resets before the first clock edge. An edge with rst_n unknown
  // is not a legal input, and the protocol assertions of pce_bnd and pce_rot
  // are not disabled by an unknown reset, so they fire there.
  realtime reset_at = 1.0;
  realtime unknown_length = 20.0;

  // Every input but the clocks starts unknown.
  logic          clk = 1'b0;
  logic          aclk = 1'b0;
  logic          rst_n;
  logic          aresetn;
  logic          est_valid;
  logic          est_ready;
  logic          est_first;
  logic          est_last;
  logic [63:0]   est_data;
  logic          s_axi_awvalid;
  logic          s_axi_awready;
  logic [11:0]   s_axi_awaddr;
  logic          s_axi_wvalid;
  logic          s_axi_wready;
  logic [31:0]   s_axi_wdata;
  logic [3:0]    s_axi_wstrb;
  logic          s_axi_bvalid;
  logic          s_axi_bready;
  logic [1:0]    s_axi_bresp;
  logic          s_axi_arvalid;
  logic          s_axi_arready;
  logic [11:0]   s_axi_araddr;
  logic          s_axi_rvalid;
  logic          s_axi_rready;
  logic [31:0]   s_axi_rdata;
  logic [1:0]    s_axi_rresp;
  logic          irq;
  logic          coef_valid;
  logic          coef_ready;
  logic          coef_first;
  logic          coef_last;
  logic [127:0]  coef_data;
  logic          coef_sym_strobe;
  logic [267:0]  sym_in;
  logic [267:0]  sym_out;
  logic          scan_en;
  logic          test_mode;
  logic [19:0]   scan_in;
  logic [19:0]   scan_out;

  pce_top dut (.*);

  always #(PERIOD / 2.0) clk = ~clk;

  initial begin
    #(AXI_PHASE);
    forever #(AXI_PERIOD / 2.0) aclk = ~aclk;
  end

  // outputs that count as control, then data outputs with their qualifier
  //   clk control:  est_ready, coef_valid, coef_first, coef_last, scan_out
  //   aclk control: s_axi_awready, s_axi_wready, s_axi_arready, s_axi_bvalid,
  //                 s_axi_bresp, s_axi_rvalid, s_axi_rresp, irq
  //   tile pins:    sts_busy, fwd_out_valid, ret_out_valid, res_valid of
  //                 every tile, because each tile is a hardened block
  //   data:         coef_data under coef_valid, s_axi_rdata under s_axi_rvalid,
  //                 sym_out (no valid, follows sym_in)
  string phase = "start";
  bit checking = 1'b0;
  int cycle = 0;
  int axi_cycle = 0;
  int release_cycle = -1;
  int failures = 0;
  int reported[string];
  int data_unknown[string];
  string data_qualifier[string];

  function automatic void control(string name, logic [267:0] value);
    if (!$isunknown(value)) return;
    failures++;
    if (reported[name]++ < 4)
      $error("XRESET ERROR %s unknown in phase '%s', clk cycle %0d, aclk cycle %0d (%s), %0.3f ns",
             name, phase, cycle, axi_cycle,
             release_cycle < 0 ? "reset held" : $sformatf("release at clk cycle %0d", release_cycle), $realtime);
  endfunction

  function automatic void data(string name, string qualifier, logic valid, logic [267:0] value);
    if (!$isunknown(value)) return;
    if (valid === 1'b0) begin
      data_unknown[name]++;
      data_qualifier[name] = qualifier;
    end
    else control({name, " with its valid high"}, value);
  endfunction

  always @(posedge clk) begin
    if (checking) begin
      cycle++;
      control("est_ready", est_ready);
      control("coef_valid", coef_valid);
      control("coef_first", coef_first);
      control("coef_last", coef_last);
      control("scan_out", scan_out);
      control("tile sts_busy", dut.tile_busy);
      control("tile fwd_out_valid", dut.fwd_valid);
      control("tile ret_out_valid", {dut.ret_valid, dut.u_tile0.ret_out_valid});
      control("tile res_valid", dut.res_valid);
      data("coef_data", "each with coef_valid low", coef_valid, coef_data);
      data("sym_out", "a bus with no valid", 1'b0, sym_out);
    end
  end

  always @(posedge aclk) begin
    if (checking) begin
      axi_cycle++;
      control("s_axi_awready", s_axi_awready);
      control("s_axi_wready", s_axi_wready);
      control("s_axi_arready", s_axi_arready);
      control("s_axi_bvalid", s_axi_bvalid);
      control("s_axi_bresp", s_axi_bresp);
      control("s_axi_rvalid", s_axi_rvalid);
      control("s_axi_rresp", s_axi_rresp);
      control("irq", irq);
      data("s_axi_rdata", "each with s_axi_rvalid low", s_axi_rvalid, s_axi_rdata);
    end
  end

  task automatic begin_phase(string name);
    phase = name;
    cycle = 0;
    axi_cycle = 0;
    release_cycle = -1;
    reported.delete();
    data_unknown.delete();
    $display("[%0.3f ns] phase '%s'", $realtime, name);
  endtask

  task automatic end_phase();
    foreach (data_unknown[name])
      $display("XRESET NOTE %s unknown in %0d samples of phase '%s', %s",
               name, data_unknown[name], phase, data_qualifier[name]);
    $display("[%0.3f ns] phase '%s' done, %0d failures so far", $realtime, phase, failures);
  endtask

  // Drive the idle values and leave data, addresses and sidebands unknown
  // under a low valid.
  task automatic drive_idle();
    est_valid = 1'b0;
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    s_axi_arvalid = 1'b0;
    s_axi_bready = 1'b1;
    s_axi_rready = 1'b1;
    coef_ready = 1'b1;
    coef_sym_strobe = 1'b0;
    scan_en = 1'b0;
    test_mode = 1'b0;
  endtask

  task automatic watch();
    repeat (CHECK_CYCLES) @(posedge clk);
    end_phase();
  endtask

  initial begin
    void'($value$plusargs("reset_at_ns=%f", reset_at));
    void'($value$plusargs("unknown_ns=%f", unknown_length));
    $display("XRESET top, resets at %0.3f ns for %0.1f ns, inputs unknown for their first %0.1f ns",
             reset_at, RESET_LENGTH, unknown_length);
    $display("XRESET control outputs: est_ready coef_valid coef_first coef_last scan_out s_axi_awready %s",
             "s_axi_wready s_axi_arready s_axi_bvalid s_axi_bresp s_axi_rvalid s_axi_rresp irq, and each tile's pins");

    // both resets from unknown inputs
    #(reset_at);
    rst_n = 1'b0;
    aresetn = 1'b0;
    #(unknown_length);
    drive_idle();
    #(RESET_LENGTH - unknown_length);
    checking = 1'b1;
    begin_phase("both resets from unknown inputs");
    rst_n = 1'b1;
    aresetn = 1'b1;
    release_cycle = 0;
    watch();

    // rst_n alone
    #1.3;
    begin_phase("rst_n alone");
    rst_n = 1'b0;
    #(RESET_LENGTH);
    rst_n = 1'b1;
    release_cycle = cycle;
    watch();

    // aresetn alone
    #2.2;
    begin_phase("aresetn alone");
    aresetn = 1'b0;
    #(RESET_LENGTH);
    aresetn = 1'b1;
    release_cycle = cycle;
    watch();

    if (failures == 0) $display("XRESET PASS");
    else $display("XRESET FAIL (%0d unknown control samples)", failures);
    $finish;
  end

endmodule

// Tile reset from unknown inputs

`timescale 1ns / 1ps

module xreset_tile_tb;

  localparam realtime PERIOD = 6.666;
  localparam realtime RESET_LENGTH = 80.0;
  localparam int CHECK_CYCLES = 40;

  // Assert rst_n before the first clock edge. An edge with rst_n unknown is
  // not a legal input, and the protocol assertions of pce_bnd and pce_rot
  // are not disabled by an unknown reset, so they fire there.
  realtime reset_at = 1.0;
  realtime unknown_length = 20.0;
  int unsigned tile = 0;

  // Every input but the clock starts unknown.
  logic        clk = 1'b0;
  logic        rst_n;
  logic        cfg_mode;
  logic [1:0]  cfg_tile;
  logic        sts_busy;
  logic        fwd_in_valid;
  logic [31:0] fwd_in_data;
  logic [9:0]  fwd_in_tag;
  logic        ret_out_valid;
  logic [31:0] ret_out_data;
  logic [9:0]  ret_out_tag;
  logic        fwd_out_valid;
  logic [31:0] fwd_out_data;
  logic [9:0]  fwd_out_tag;
  logic        ret_in_valid;
  logic [31:0] ret_in_data;
  logic [9:0]  ret_in_tag;
  logic        res_valid;
  logic [31:0] res_data;
  logic [9:0]  res_tag;
  logic        scan_en;
  logic        test_mode;
  logic [3:0]  scan_in;
  logic [3:0]  scan_out;

  pce_tile dut (.*);

  always #(PERIOD / 2.0) clk = ~clk;

  // outputs that count as control, then data outputs with their valid
  //   control: sts_busy, fwd_out_valid, ret_out_valid, res_valid, scan_out
  //   data:    fwd_out_data, fwd_out_tag under fwd_out_valid,
  //            ret_out_data, ret_out_tag under ret_out_valid,
  //            res_data, res_tag under res_valid
  string phase = "start";
  bit checking = 1'b0;
  int cycle = 0;
  int release_cycle = -1;
  int failures = 0;
  int reported[string];
  int data_unknown[string];

  function automatic void control(string name, logic [31:0] value);
    if (!$isunknown(value)) return;
    failures++;
    if (reported[name]++ < 4)
      $error("XRESET ERROR %s unknown in phase '%s', clk cycle %0d (%s), %0.3f ns",
             name, phase, cycle,
             release_cycle < 0 ? "reset held" : $sformatf("release at clk cycle %0d", release_cycle), $realtime);
  endfunction

  function automatic void data(string name, logic valid, logic [31:0] value);
    if (!$isunknown(value)) return;
    if (valid === 1'b0) data_unknown[name]++;
    else control({name, " with its valid high"}, value);
  endfunction

  always @(posedge clk) begin
    if (checking) begin
      cycle++;
      control("sts_busy", sts_busy);
      control("fwd_out_valid", fwd_out_valid);
      control("ret_out_valid", ret_out_valid);
      control("res_valid", res_valid);
      control("scan_out", scan_out);
      data("fwd_out_data", fwd_out_valid, fwd_out_data);
      data("fwd_out_tag", fwd_out_valid, fwd_out_tag);
      data("ret_out_data", ret_out_valid, ret_out_data);
      data("ret_out_tag", ret_out_valid, ret_out_tag);
      data("res_data", res_valid, res_data);
      data("res_tag", res_valid, res_tag);
    end
  end

  task automatic begin_phase(string name);
    phase = name;
    cycle = 0;
    release_cycle = -1;
    reported.delete();
    data_unknown.delete();
    $display("[%0.3f ns] phase '%s'", $realtime, name);
  endtask

  task automatic end_phase();
    foreach (data_unknown[name])
      $display("XRESET NOTE %s unknown in %0d of %0d cycles of phase '%s', each with its valid low",
               name, data_unknown[name], cycle, phase);
    $display("[%0.3f ns] phase '%s' done, %0d failures so far", $realtime, phase, failures);
  endtask

  // Release on a clock edge, as the top's reset synchronizer does.
  task automatic release_reset();
    @(posedge clk);
    #0.1;
    rst_n = 1'b1;
    release_cycle = cycle;
  endtask

  // Drive the idle values and leave data and tags unknown under a low valid.
  task automatic drive_idle();
    cfg_mode = 1'b0;
    cfg_tile = 2'(tile);
    fwd_in_valid = 1'b0;
    ret_in_valid = 1'b0;
    scan_en = 1'b0;
    test_mode = 1'b0;
  endtask

  initial begin
    void'($value$plusargs("reset_at_ns=%f", reset_at));
    void'($value$plusargs("unknown_ns=%f", unknown_length));
    void'($value$plusargs("tile=%d", tile));
    $display("XRESET tile %0d, reset at %0.3f ns for %0.1f ns, inputs unknown for its first %0.1f ns",
             tile, reset_at, RESET_LENGTH, unknown_length);
    $display("XRESET control outputs: sts_busy fwd_out_valid ret_out_valid res_valid scan_out");

    // reset from unknown inputs
    #(reset_at);
    rst_n = 1'b0;
    #(unknown_length);
    drive_idle();
    #(RESET_LENGTH - unknown_length);
    checking = 1'b1;
    begin_phase("rst_n from unknown inputs");
    release_reset();
    repeat (CHECK_CYCLES) @(posedge clk);
    end_phase();

    // second reset from a running tile
    #1.3;
    begin_phase("rst_n again");
    rst_n = 1'b0;
    #(RESET_LENGTH);
    release_reset();
    repeat (CHECK_CYCLES) @(posedge clk);
    end_phase();

    if (failures == 0) $display("XRESET PASS");
    else $display("XRESET FAIL (%0d unknown control samples)", failures);
    $finish;
  end

endmodule

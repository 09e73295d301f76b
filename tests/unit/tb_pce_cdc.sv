// Register bridge testbench, with resets in every cycle of a transfer

`timescale 1ns/1ps

module tb_pce_cdc;
  import pce_pkg::*;

  localparam time RESET_LENGTH = 80ns;
  localparam time STEP = 3.333ns;
  localparam int STEPS = 57;

  logic clk = 1'b0;
  logic aclk = 1'b0;
  logic rst_n = 1'b1;
  logic aresetn = 1'b1;
  time aclk_phase;

  always #3.333 clk = ~clk;
  initial begin
    aclk_phase = 1ns * ($urandom % 13);
    #aclk_phase;
    forever #6.6665 aclk = ~aclk;
  end

  // AXI4-Lite master side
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
  logic        est_ready;
  logic        coef_valid;
  logic        coef_first;
  logic        coef_last;
  logic [127:0] coef_data;
  logic [267:0] sym_out;
  logic [19:0] scan_out;

  pce_top dut (
    .clk(clk), .rst_n(rst_n), .aclk(aclk), .aresetn(aresetn),
    .est_valid(1'b0), .est_ready(est_ready), .est_first(1'b0), .est_last(1'b0), .est_data(64'd0),
    .s_axi_awvalid(s_axi_awvalid), .s_axi_awready(s_axi_awready), .s_axi_awaddr(s_axi_awaddr),
    .s_axi_wvalid(s_axi_wvalid), .s_axi_wready(s_axi_wready), .s_axi_wdata(s_axi_wdata), .s_axi_wstrb(s_axi_wstrb),
    .s_axi_bvalid(s_axi_bvalid), .s_axi_bready(s_axi_bready), .s_axi_bresp(s_axi_bresp),
    .s_axi_arvalid(s_axi_arvalid), .s_axi_arready(s_axi_arready), .s_axi_araddr(s_axi_araddr),
    .s_axi_rvalid(s_axi_rvalid), .s_axi_rready(s_axi_rready), .s_axi_rdata(s_axi_rdata), .s_axi_rresp(s_axi_rresp),
    .irq(irq),
    .coef_valid(coef_valid), .coef_ready(1'b1), .coef_first(coef_first), .coef_last(coef_last),
    .coef_data(coef_data), .coef_sym_strobe(1'b0),
    .sym_in(268'd0), .sym_out(sym_out),
    .scan_en(1'b0), .test_mode(1'b0), .scan_in(20'd0), .scan_out(scan_out)
  );

  string wrong = "";
  int errors = 0;

  function automatic bit flip(string name);
    return wrong == name;
  endfunction

  task automatic fail(string what);
    errors++;
    $error("FAIL %s at %0t", what, $time);
  endtask

  // the transfer under test
  bit          active = 1'b0;
  bit          active_write;
  logic [11:0] active_address;
  logic [31:0] active_data;
  int          active_accesses = 0;
  logic [31:0] access_read_value;
  time         accepted_at;
  time         responded_at;
  time         core_down_at;

  // register values that the accesses imply
  logic [7:0]  model_count = 8'h7F;
  logic [23:0] model_order = 24'hFA_C688;

  // Watch every access at the register bank. An access must belong to the
  // transfer under test and happen at most once.
  always @(posedge clk) begin
    if (dut.u_regs.access_valid) begin
      if (!active || flip("phantom") || dut.u_regs.access_write != active_write || dut.u_regs.access_address != active_address
          || (active_write && dut.u_regs.access_write_data != active_data)) begin
        fail($sformatf("phantom access write=%b address %h data %h", dut.u_regs.access_write,
                       dut.u_regs.access_address, dut.u_regs.access_write_data));
      end else begin
        active_accesses++;
        access_read_value = dut.u_regs.access_read_data;
        if (active_accesses > (flip("replay") ? 0 : 1)) begin
          fail($sformatf("replayed access to %h", active_address));
        end
      end
      if (dut.u_regs.access_write && !dut.u_regs.access_error) begin
        for (int byte_index = 0; byte_index < 4; byte_index++) begin
          if (dut.u_regs.access_strobe[byte_index]) begin
            if (dut.u_regs.access_address[11:2] == 10'h004 && byte_index == 0) begin
              model_count = dut.u_regs.access_write_data[7:0];
            end
            if (dut.u_regs.access_address[11:2] == 10'h005 && byte_index < 3) begin
              model_order[8*byte_index +: 8] = dut.u_regs.access_write_data[8*byte_index +: 8];
            end
          end
        end
      end
    end
  end

  always @(negedge dut.core_rst_n) begin
    model_count = 8'h7F;
    model_order = 24'hFA_C688;
  end

  // no transfer is accepted while the core is in reset
  always @(posedge aclk) begin
    if (aresetn && !dut.core_running && (s_axi_awready || s_axi_wready || s_axi_arready) != flip("ready")) begin
      fail("ready offered while the core is in reset");
    end
    if (dut.core_running === 1'b0 && core_down_at == 0 && active) begin
      core_down_at = $time;
    end
  end

  // Run one transfer as an AXI4-Lite master. A reset of aclk's domain
  // abandons it, with every valid low.
  task automatic transfer(bit write, logic [11:0] address, logic [31:0] data, logic [3:0] strobe,
                          output bit done, output logic [1:0] resp, output logic [31:0] read_data);
    bit address_done = 1'b0;
    bit data_done = 1'b0;
    done = 1'b0;
    resp = 2'bxx;
    read_data = 'x;
    active = 1'b1;
    active_write = write;
    active_address = address;
    active_data = data;
    active_accesses = 0;
    accepted_at = 0;
    responded_at = 0;
    core_down_at = 0;
    if (write) begin
      s_axi_awvalid = 1'b1;
      s_axi_awaddr = address;
      s_axi_wvalid = 1'b1;
      s_axi_wdata = data;
      s_axi_wstrb = strobe;
    end else begin
      s_axi_arvalid = 1'b1;
      s_axi_araddr = address;
    end
    while (!(address_done && (data_done || !write))) begin
      @(posedge aclk);
      if (!aresetn) begin
        s_axi_awvalid = 1'b0;
        s_axi_wvalid = 1'b0;
        s_axi_arvalid = 1'b0;
        return;
      end
      if (write) begin
        if (s_axi_awvalid && s_axi_awready) address_done = 1'b1;
        if (s_axi_wvalid && s_axi_wready) data_done = 1'b1;
      end else if (s_axi_arready) begin
        address_done = 1'b1;
      end
      #1;
      if (address_done) begin
        s_axi_awvalid = 1'b0;
        s_axi_arvalid = 1'b0;
      end
      if (data_done) begin
        s_axi_wvalid = 1'b0;
      end
    end
    accepted_at = $time;
    s_axi_bready = 1'b1;
    s_axi_rready = 1'b1;
    forever begin
      @(posedge aclk);
      if (!aresetn) begin
        s_axi_bready = 1'b0;
        s_axi_rready = 1'b0;
        return;
      end
      if (write && s_axi_bvalid) begin
        resp = s_axi_bresp;
        break;
      end
      if (!write && s_axi_rvalid) begin
        resp = s_axi_rresp;
        read_data = s_axi_rdata;
        break;
      end
    end
    responded_at = $time;
    done = 1'b1;
    #1;
    s_axi_bready = 1'b0;
    s_axi_rready = 1'b0;
  endtask

  // check a transfer that no reset touched
  task automatic clean_transfer(string name, bit write, logic [11:0] address, logic [31:0] data,
                                logic [3:0] strobe, logic [1:0] want_resp, logic [31:0] want_data);
    bit done;
    logic [1:0] resp;
    logic [31:0] read_data;
    transfer(write, address, data, strobe, done, resp, read_data);
    if (!done || resp !== (want_resp ^ {1'b0, flip(name)})) begin
      fail($sformatf("%s: response %b, expected %b", name, resp, want_resp));
    end
    if (!write && read_data !== want_data) begin
      fail($sformatf("%s: read %h, expected %h", name, read_data, want_data));
    end
    if (active_accesses != 1) begin
      fail($sformatf("%s: %0d accesses", name, active_accesses));
    end
    repeat (2) @(posedge clk);
    active = 1'b0;
  endtask

  task automatic check_registers(string when);
    clean_transfer({when, " COUNT"}, 1'b0, 12'h010, 32'd0, 4'd0, 2'b00, {24'd0, model_count});
    clean_transfer({when, " ORDER"}, 1'b0, 12'h014, 32'd0, 4'd0, 2'b00, {8'd0, model_order});
  endtask

  // one transfer with a reset at a given offset from its start
  int trials = 0;
  int slverr_seen = 0;
  int dropped_seen = 0;

  task automatic reset_trial(int kind, int offset, bit write);
    bit done;
    logic [1:0] resp;
    logic [31:0] read_data;
    logic [31:0] value;
    time release_at;
    value = $urandom;
    @(posedge aclk);
    #1;
    fork
      transfer(write, write ? 12'h014 : 12'h010, value, 4'b0111, done, resp, read_data);
      begin
        #(STEP * offset);
        if (kind != 1) rst_n = 1'b0;
        if (kind != 0) aresetn = 1'b0;
        #RESET_LENGTH;
        rst_n = 1'b1;
        aresetn = 1'b1;
      end
    join
    wait (rst_n && aresetn);
    trials++;

    // judge the response
    if (done) begin
      if (resp === 2'b10) begin
        slverr_seen++;
        if (kind == 1 || core_down_at == 0 || accepted_at > core_down_at) begin
          fail($sformatf("kind %0d offset %0d: SLVERR without a core reset during the transfer", kind, offset));
        end
        if (!write && read_data !== 32'd0) begin
          fail($sformatf("kind %0d offset %0d: SLVERR read data %h", kind, offset, read_data));
        end
      end else if (resp === 2'b00) begin
        if (active_accesses != 1) begin
          fail($sformatf("kind %0d offset %0d: OKAY after %0d accesses", kind, offset, active_accesses));
        end
        // The slave commits a response two aclk edges before the master
        // sees it, so a core reset seen later than that cannot change it.
        if (kind != 1 && core_down_at != 0 && accepted_at < core_down_at && core_down_at + 20ns < responded_at) begin
          fail($sformatf("kind %0d offset %0d: OKAY for a transfer cut by a core reset", kind, offset));
        end
        if (!write && read_data !== access_read_value) begin
          fail($sformatf("kind %0d offset %0d: read %h, register gave %h", kind, offset, read_data, access_read_value));
        end
      end else begin
        fail($sformatf("kind %0d offset %0d: response %b", kind, offset, resp));
      end
    end else begin
      dropped_seen++;
      if (kind == 0) begin
        fail($sformatf("kind %0d offset %0d: transfer never ended", kind, offset));
      end
    end

    // Start a transfer in the first aclk cycle after the release.
    release_at = $time;
    @(posedge aclk);
    #1;
    repeat (3) @(posedge clk);
    active = 1'b0;
    value = $urandom;
    clean_transfer("after_release", 1'b1, 12'h010, value, 4'b0001, 2'b00, 32'd0);
    clean_transfer("read back", 1'b0, 12'h010, 32'd0, 4'd0, 2'b00, {24'd0, value[7:0]});
    check_registers("registers");
  endtask

  initial begin
    bit done;
    logic [1:0] resp;
    logic [31:0] read_data;
    void'($value$plusargs("wrong=%s", wrong));
    #1ns;
    rst_n = 1'b0;
    aresetn = 1'b0;
    #100ns;
    rst_n = 1'b1;
    #30ns;
    aresetn = 1'b1;
    repeat (8) @(posedge aclk);
    #1;

    $display("bridge: aclk starts %0t after clk", aclk_phase);
    $display("bridge: register map and SLVERR");
    clean_transfer("read ID", 1'b0, 12'h000, 32'd0, 4'd0, 2'b00, 32'h5043_4501);
    clean_transfer("read_unmapped", 1'b0, 12'h024, 32'd0, 4'd0, 2'b10, 32'd0);
    clean_transfer("write unmapped", 1'b1, 12'hFFC, 32'hFFFF_FFFF, 4'hF, 2'b10, 32'd0);
    clean_transfer("write ID", 1'b1, 12'h000, 32'h0, 4'hF, 2'b00, 32'd0);
    clean_transfer("read ID again", 1'b0, 12'h000, 32'd0, 4'd0, 2'b00, 32'h5043_4501);
    clean_transfer("write ORDER byte 1", 1'b1, 12'h014, 32'h0012_3400, 4'b0010, 2'b00, 32'd0);
    clean_transfer("read ORDER", 1'b0, 12'h014, 32'd0, 4'd0, 2'b00, 32'h00FA_3488);
    check_registers("after map");

    for (int kind = 0; kind < 3; kind++) begin
      $display("bridge: %s reset at each of %0d offsets", kind == 0 ? "core" : kind == 1 ? "aclk" : "both", STEPS);
      for (int offset = 0; offset < STEPS; offset++) begin
        reset_trial(kind, offset, (offset + kind) % 2 == 0);
      end
    end
    $display("bridge: %0d trials, %0d ended with SLVERR, %0d dropped by an aclk reset", trials, slverr_seen, dropped_seen);
    if (slverr_seen == 0 || dropped_seen == 0) begin
      fail("the sweep never reached an SLVERR or a dropped transfer");
    end

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL (%0d errors)", errors);
    end
    $finish;
  end

  initial begin
    #2ms;
    $display("BENCH FAIL (watchdog)");
    $finish;
  end

endmodule

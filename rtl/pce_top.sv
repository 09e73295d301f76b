// Lehigh-PCE top level

module pce_top
  import pce_pkg::*;
(
  input  logic          clk,
  input  logic          rst_n,
  input  logic          aclk,
  input  logic          aresetn,

  // estimate stream
  input  logic          est_valid,
  output logic          est_ready,
  input  logic          est_first,
  input  logic          est_last,
  input  logic [63:0]   est_data,

  // AXI4-Lite
  input  logic          s_axi_awvalid,
  output logic          s_axi_awready,
  input  logic [11:0]   s_axi_awaddr,
  input  logic          s_axi_wvalid,
  output logic          s_axi_wready,
  input  logic [31:0]   s_axi_wdata,
  input  logic [3:0]    s_axi_wstrb,
  output logic          s_axi_bvalid,
  input  logic          s_axi_bready,
  output logic [1:0]    s_axi_bresp,
  input  logic          s_axi_arvalid,
  output logic          s_axi_arready,
  input  logic [11:0]   s_axi_araddr,
  output logic          s_axi_rvalid,
  input  logic          s_axi_rready,
  output logic [31:0]   s_axi_rdata,
  output logic [1:0]    s_axi_rresp,
  output logic          irq,

  // coefficient stream
  output logic          coef_valid,
  input  logic          coef_ready,
  output logic          coef_first,
  output logic          coef_last,
  output logic [127:0]  coef_data,
  input  logic          coef_sym_strobe,

  // symbol bus
  input  logic [267:0]  sym_in,
  output logic [267:0]  sym_out,

  // test
  input  logic          scan_en,
  input  logic          test_mode,
  input  logic [19:0]   scan_in,
  output logic [19:0]   scan_out
);

  logic core_reset_sync;
  logic axi_reset_sync;
  logic core_rst_n;
  logic axi_rst_n;
  logic core_running;
  logic axi_running;
  logic irq_level;
  logic irq_seen;

  // release each reset in its own domain
  pce_sync #(.STAGES(2)) u_core_reset_sync (
    .clk(clk),
    .rst_n(rst_n),
    .d(1'b1),
    .q(core_reset_sync)
  );

  pce_sync #(.STAGES(2)) u_axi_reset_sync (
    .clk(aclk),
    .rst_n(aresetn),
    .d(1'b1),
    .q(axi_reset_sync)
  );

  // Bypass the synchronizers in test mode so that the tester drives every
  // reset directly.
  assign core_rst_n = test_mode ? rst_n : core_reset_sync;
  assign axi_rst_n = test_mode ? aresetn : axi_reset_sync;

  // copy each reset state into the other domain
  pce_sync #(.STAGES(2)) u_core_running_sync (
    .clk(aclk),
    .rst_n(axi_rst_n),
    .d(core_rst_n),
    .q(core_running)
  );

  pce_sync #(.STAGES(2)) u_axi_running_sync (
    .clk(clk),
    .rst_n(core_rst_n),
    .d(axi_rst_n),
    .q(axi_running)
  );

  // bring the interrupt into aclk
  pce_sync #(.STAGES(2)) u_irq_sync (
    .clk(aclk),
    .rst_n(axi_rst_n),
    .d(irq_level),
    .q(irq_seen)
  );

  always_ff @(posedge aclk or negedge axi_rst_n) begin
    if (!axi_rst_n) begin
      irq <= 1'b0;
    end else begin
      irq <= irq_seen;
    end
  end

  // register path
  logic        cmd_valid;
  logic        cmd_write;
  logic [11:0] cmd_address;
  logic [31:0] cmd_write_data;
  logic [3:0]  cmd_strobe;
  logic        rsp_valid;
  logic        rsp_error;
  logic [31:0] rsp_read_data;
  logic        access_valid;
  logic        access_write;
  logic [11:0] access_address;
  logic [31:0] access_write_data;
  logic [3:0]  access_strobe;
  logic [31:0] access_read_data;
  logic        access_error;

  pce_axil u_axil (
    .aclk(aclk),
    .rst_n(axi_rst_n),
    .core_running(core_running),
    .s_axi_awvalid(s_axi_awvalid),
    .s_axi_awready(s_axi_awready),
    .s_axi_awaddr(s_axi_awaddr),
    .s_axi_wvalid(s_axi_wvalid),
    .s_axi_wready(s_axi_wready),
    .s_axi_wdata(s_axi_wdata),
    .s_axi_wstrb(s_axi_wstrb),
    .s_axi_bvalid(s_axi_bvalid),
    .s_axi_bready(s_axi_bready),
    .s_axi_bresp(s_axi_bresp),
    .s_axi_arvalid(s_axi_arvalid),
    .s_axi_arready(s_axi_arready),
    .s_axi_araddr(s_axi_araddr),
    .s_axi_rvalid(s_axi_rvalid),
    .s_axi_rready(s_axi_rready),
    .s_axi_rdata(s_axi_rdata),
    .s_axi_rresp(s_axi_rresp),
    .cmd_valid(cmd_valid),
    .cmd_write(cmd_write),
    .cmd_address(cmd_address),
    .cmd_write_data(cmd_write_data),
    .cmd_strobe(cmd_strobe),
    .rsp_valid(rsp_valid),
    .rsp_error(rsp_error),
    .rsp_read_data(rsp_read_data)
  );

  pce_cdc u_cdc (
    .scan_en(scan_en),
    .aclk(aclk),
    .axi_rst_n(axi_rst_n),
    .core_running(core_running),
    .cmd_valid(cmd_valid),
    .cmd_write(cmd_write),
    .cmd_address(cmd_address),
    .cmd_write_data(cmd_write_data),
    .cmd_strobe(cmd_strobe),
    .rsp_valid(rsp_valid),
    .rsp_error(rsp_error),
    .rsp_read_data(rsp_read_data),
    .clk(clk),
    .core_rst_n(core_rst_n),
    .axi_running(axi_running),
    .access_valid(access_valid),
    .access_write(access_write),
    .access_address(access_address),
    .access_write_data(access_write_data),
    .access_strobe(access_strobe),
    .access_read_data(access_read_data),
    .access_error(access_error)
  );

  // registers and sequencer
  logic        start;
  logic        cfg_mode;
  logic [2:0]  cfg_scale;
  logic [7:0]  cfg_count;
  logic [23:0] cfg_order;
  logic        busy;
  logic        done;
  logic        frame_error;
  logic        flag_sat;
  logic        flag_singular;
  logic [8:0]  batches_done;
  logic [31:0] discards;
  logic [31:0] strobe_misses;
  logic        update_start;
  logic        mode;
  logic [2:0]  scale;
  logic [7:0]  batch_last;
  logic [23:0] order;
  logic        batch_start;
  logic        batch_bank;
  logic        batch_first;
  logic        tone_start;
  logic        tone_bank;
  logic [3:0]  tone_index;
  logic [1:0]  feeder_bank_ready;
  logic [1:0]  output_bank_free;
  logic        bank_complete;
  logic [3:0]  tile_busy;

  pce_regs u_regs (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .access_valid(access_valid),
    .access_write(access_write),
    .access_address(access_address),
    .access_write_data(access_write_data),
    .access_strobe(access_strobe),
    .access_read_data(access_read_data),
    .access_error(access_error),
    .busy(busy),
    .done(done),
    .frame_error(frame_error),
    .flag_sat(flag_sat),
    .flag_singular(flag_singular),
    .batches_done(batches_done),
    .discards(discards),
    .strobe_misses(strobe_misses),
    .start(start),
    .mode(cfg_mode),
    .scale(cfg_scale),
    .count(cfg_count),
    .order(cfg_order),
    .irq_level(irq_level)
  );

  pce_seq u_seq (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .start(start),
    .cfg_mode(cfg_mode),
    .cfg_scale(cfg_scale),
    .cfg_count(cfg_count),
    .cfg_order(cfg_order),
    .axi_running(axi_running),
    .feeder_bank_ready(feeder_bank_ready),
    .output_bank_free(output_bank_free),
    .frame_error(frame_error),
    .bank_complete(bank_complete),
    .tiles_busy(|tile_busy),
    .update_start(update_start),
    .mode(mode),
    .scale(scale),
    .batch_last(batch_last),
    .order(order),
    .batch_start(batch_start),
    .batch_bank(batch_bank),
    .batch_first(batch_first),
    .tone_start(tone_start),
    .tone_bank(tone_bank),
    .tone_index(tone_index),
    .busy(busy),
    .done(done),
    .batches_done(batches_done)
  );

  // feeder and its banks
  logic [1:0][1:0]       fbank_enable;
  logic [1:0][1:0]       fbank_write;
  logic [1:0][1:0][7:0]  fbank_address;
  logic [1:0][1:0][63:0] fbank_write_data;
  logic [1:0][1:0][63:0] fbank_read_data;
  logic                  feed_valid;
  logic [31:0]           feed_data;
  link_tag_t             feed_tag;

  pce_feeder u_feeder (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .update_start(update_start),
    .batch_last(batch_last),
    .order(order),
    .est_valid(est_valid),
    .est_ready(est_ready),
    .est_first(est_first),
    .est_last(est_last),
    .est_data(est_data),
    .batch_start(batch_start),
    .batch_bank(batch_bank),
    .tone_start(tone_start),
    .tone_bank(tone_bank),
    .tone_index(tone_index),
    .ram_enable(fbank_enable),
    .ram_write(fbank_write),
    .ram_address(fbank_address),
    .ram_write_data(fbank_write_data),
    .ram_read_data(fbank_read_data),
    .fwd_valid(feed_valid),
    .fwd_data(feed_data),
    .fwd_tag(feed_tag),
    .bank_ready(feeder_bank_ready),
    .frame_error(frame_error),
    .discards(discards)
  );

  pce_sram #(.MASKED(1'b0), .MASK_GROUPS(1)) u_fbank0_ram0 (
    .clk(clk),
    .rst_n(core_rst_n),
    .enable(fbank_enable[0][0]),
    .write(fbank_write[0][0]),
    .address(fbank_address[0][0]),
    .write_data(fbank_write_data[0][0]),
    .write_mask(1'b1),
    .read_data(fbank_read_data[0][0])
  );

  pce_sram #(.MASKED(1'b0), .MASK_GROUPS(1)) u_fbank0_ram1 (
    .clk(clk),
    .rst_n(core_rst_n),
    .enable(fbank_enable[0][1]),
    .write(fbank_write[0][1]),
    .address(fbank_address[0][1]),
    .write_data(fbank_write_data[0][1]),
    .write_mask(1'b1),
    .read_data(fbank_read_data[0][1])
  );

  pce_sram #(.MASKED(1'b0), .MASK_GROUPS(1)) u_fbank1_ram0 (
    .clk(clk),
    .rst_n(core_rst_n),
    .enable(fbank_enable[1][0]),
    .write(fbank_write[1][0]),
    .address(fbank_address[1][0]),
    .write_data(fbank_write_data[1][0]),
    .write_mask(1'b1),
    .read_data(fbank_read_data[1][0])
  );

  pce_sram #(.MASKED(1'b0), .MASK_GROUPS(1)) u_fbank1_ram1 (
    .clk(clk),
    .rst_n(core_rst_n),
    .enable(fbank_enable[1][1]),
    .write(fbank_write[1][1]),
    .address(fbank_address[1][1]),
    .write_data(fbank_write_data[1][1]),
    .write_mask(1'b1),
    .read_data(fbank_read_data[1][1])
  );

  // tile chain
  logic [3:0]           fwd_valid;
  logic [3:0][31:0]     fwd_data;
  link_tag_t [3:0]      fwd_tag;
  logic [3:1]           ret_valid;
  logic [3:1][31:0]     ret_data;
  link_tag_t [3:1]      ret_tag;
  logic [3:0]           res_valid;
  logic [3:0][31:0]     res_data;
  result_tag_t [3:0]    res_tag;

  // Tile 0 takes the feeder's rows, and its return output stays open.
  pce_tile u_tile0 (
    .clk(clk),
    .rst_n(core_rst_n),
    .cfg_mode(mode),
    .cfg_tile(2'd0),
    .sts_busy(tile_busy[0]),
    .fwd_in_valid(feed_valid),
    .fwd_in_data(feed_data),
    .fwd_in_tag(feed_tag),
    .ret_out_valid(),
    .ret_out_data(),
    .ret_out_tag(),
    .fwd_out_valid(fwd_valid[0]),
    .fwd_out_data(fwd_data[0]),
    .fwd_out_tag(fwd_tag[0]),
    .ret_in_valid(ret_valid[1]),
    .ret_in_data(ret_data[1]),
    .ret_in_tag(ret_tag[1]),
    .res_valid(res_valid[0]),
    .res_data(res_data[0]),
    .res_tag(res_tag[0]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[7:4]),
    .scan_out(scan_out[7:4])
  );

  pce_tile u_tile1 (
    .clk(clk),
    .rst_n(core_rst_n),
    .cfg_mode(mode),
    .cfg_tile(2'd1),
    .sts_busy(tile_busy[1]),
    .fwd_in_valid(fwd_valid[0]),
    .fwd_in_data(fwd_data[0]),
    .fwd_in_tag(fwd_tag[0]),
    .ret_out_valid(ret_valid[1]),
    .ret_out_data(ret_data[1]),
    .ret_out_tag(ret_tag[1]),
    .fwd_out_valid(fwd_valid[1]),
    .fwd_out_data(fwd_data[1]),
    .fwd_out_tag(fwd_tag[1]),
    .ret_in_valid(ret_valid[2]),
    .ret_in_data(ret_data[2]),
    .ret_in_tag(ret_tag[2]),
    .res_valid(res_valid[1]),
    .res_data(res_data[1]),
    .res_tag(res_tag[1]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[11:8]),
    .scan_out(scan_out[11:8])
  );

  pce_tile u_tile2 (
    .clk(clk),
    .rst_n(core_rst_n),
    .cfg_mode(mode),
    .cfg_tile(2'd2),
    .sts_busy(tile_busy[2]),
    .fwd_in_valid(fwd_valid[1]),
    .fwd_in_data(fwd_data[1]),
    .fwd_in_tag(fwd_tag[1]),
    .ret_out_valid(ret_valid[2]),
    .ret_out_data(ret_data[2]),
    .ret_out_tag(ret_tag[2]),
    .fwd_out_valid(fwd_valid[2]),
    .fwd_out_data(fwd_data[2]),
    .fwd_out_tag(fwd_tag[2]),
    .ret_in_valid(ret_valid[3]),
    .ret_in_data(ret_data[3]),
    .ret_in_tag(ret_tag[3]),
    .res_valid(res_valid[2]),
    .res_data(res_data[2]),
    .res_tag(res_tag[2]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[15:12]),
    .scan_out(scan_out[15:12])
  );

  // Tile 3 turns its own forward output back into its return input.
  pce_tile u_tile3 (
    .clk(clk),
    .rst_n(core_rst_n),
    .cfg_mode(mode),
    .cfg_tile(2'd3),
    .sts_busy(tile_busy[3]),
    .fwd_in_valid(fwd_valid[2]),
    .fwd_in_data(fwd_data[2]),
    .fwd_in_tag(fwd_tag[2]),
    .ret_out_valid(ret_valid[3]),
    .ret_out_data(ret_data[3]),
    .ret_out_tag(ret_tag[3]),
    .fwd_out_valid(fwd_valid[3]),
    .fwd_out_data(fwd_data[3]),
    .fwd_out_tag(fwd_tag[3]),
    .ret_in_valid(fwd_valid[3]),
    .ret_in_data(fwd_data[3]),
    .ret_in_tag(fwd_tag[3]),
    .res_valid(res_valid[3]),
    .res_data(res_data[3]),
    .res_tag(res_tag[3]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[19:16]),
    .scan_out(scan_out[19:16])
  );

  // scan ports of the top's own chains, driven once they are stitched
  assign scan_out[3:0] = 4'd0;

  // output scaler, writer and banks
  logic [3:0]              scaled_valid;
  logic [3:0][31:0]        scaled_data;
  result_tag_t [3:0]       scaled_tag;
  logic [1:0][3:0]         obank_enable;
  logic [1:0][3:0]         obank_write;
  logic [1:0][3:0][7:0]    obank_address;
  logic [1:0][3:0][63:0]   obank_write_data;
  logic [1:0][3:0][1:0]    obank_write_mask;
  logic [1:0][3:0][63:0]   obank_read_data;

  pce_scaler u_scaler (
    .clk(clk),
    .rst_n(core_rst_n),
    .scale(scale),
    .in_valid(res_valid),
    .in_data(res_data),
    .in_tag(res_tag),
    .out_valid(scaled_valid),
    .out_data(scaled_data),
    .out_tag(scaled_tag)
  );

  pce_writer u_writer (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .batch_start(batch_start),
    .batch_bank(batch_bank),
    .batch_first(batch_first),
    .res_valid(scaled_valid),
    .res_data(scaled_data),
    .res_tag(scaled_tag),
    .ram_enable(obank_enable),
    .ram_write(obank_write),
    .ram_address(obank_address),
    .ram_write_data(obank_write_data),
    .ram_write_mask(obank_write_mask),
    .ram_read_data(obank_read_data),
    .coef_sym_strobe(coef_sym_strobe),
    .coef_valid(coef_valid),
    .coef_ready(coef_ready),
    .coef_first(coef_first),
    .coef_last(coef_last),
    .coef_data(coef_data),
    .bank_free(output_bank_free),
    .bank_complete(bank_complete),
    .flag_sat(flag_sat),
    .flag_singular(flag_singular),
    .strobe_misses(strobe_misses)
  );

  pce_sram #(.MASK_GROUPS(2)) u_obank0_ram0 (
    .clk(clk),
    .rst_n(core_rst_n),
    .enable(obank_enable[0][0]),
    .write(obank_write[0][0]),
    .address(obank_address[0][0]),
    .write_data(obank_write_data[0][0]),
    .write_mask(obank_write_mask[0][0]),
    .read_data(obank_read_data[0][0])
  );

  pce_sram #(.MASK_GROUPS(2)) u_obank0_ram1 (
    .clk(clk),
    .rst_n(core_rst_n),
    .enable(obank_enable[0][1]),
    .write(obank_write[0][1]),
    .address(obank_address[0][1]),
    .write_data(obank_write_data[0][1]),
    .write_mask(obank_write_mask[0][1]),
    .read_data(obank_read_data[0][1])
  );

  pce_sram #(.MASK_GROUPS(2)) u_obank0_ram2 (
    .clk(clk),
    .rst_n(core_rst_n),
    .enable(obank_enable[0][2]),
    .write(obank_write[0][2]),
    .address(obank_address[0][2]),
    .write_data(obank_write_data[0][2]),
    .write_mask(obank_write_mask[0][2]),
    .read_data(obank_read_data[0][2])
  );

  pce_sram #(.MASK_GROUPS(2)) u_obank0_ram3 (
    .clk(clk),
    .rst_n(core_rst_n),
    .enable(obank_enable[0][3]),
    .write(obank_write[0][3]),
    .address(obank_address[0][3]),
    .write_data(obank_write_data[0][3]),
    .write_mask(obank_write_mask[0][3]),
    .read_data(obank_read_data[0][3])
  );

  pce_sram #(.MASK_GROUPS(2)) u_obank1_ram0 (
    .clk(clk),
    .rst_n(core_rst_n),
    .enable(obank_enable[1][0]),
    .write(obank_write[1][0]),
    .address(obank_address[1][0]),
    .write_data(obank_write_data[1][0]),
    .write_mask(obank_write_mask[1][0]),
    .read_data(obank_read_data[1][0])
  );

  pce_sram #(.MASK_GROUPS(2)) u_obank1_ram1 (
    .clk(clk),
    .rst_n(core_rst_n),
    .enable(obank_enable[1][1]),
    .write(obank_write[1][1]),
    .address(obank_address[1][1]),
    .write_data(obank_write_data[1][1]),
    .write_mask(obank_write_mask[1][1]),
    .read_data(obank_read_data[1][1])
  );

  pce_sram #(.MASK_GROUPS(2)) u_obank1_ram2 (
    .clk(clk),
    .rst_n(core_rst_n),
    .enable(obank_enable[1][2]),
    .write(obank_write[1][2]),
    .address(obank_address[1][2]),
    .write_data(obank_write_data[1][2]),
    .write_mask(obank_write_mask[1][2]),
    .read_data(obank_read_data[1][2])
  );

  pce_sram #(.MASK_GROUPS(2)) u_obank1_ram3 (
    .clk(clk),
    .rst_n(core_rst_n),
    .enable(obank_enable[1][3]),
    .write(obank_write[1][3]),
    .address(obank_address[1][3]),
    .write_data(obank_write_data[1][3]),
    .write_mask(obank_write_mask[1][3]),
    .read_data(obank_read_data[1][3])
  );

  // symbol bus
  pce_pass u_pass (
    .clk(clk),
    .sym_in(sym_in),
    .sym_out(sym_out)
  );

endmodule

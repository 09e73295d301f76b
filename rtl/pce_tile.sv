// Array tile

module pce_tile
  import pce_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        cfg_mode,
  input  logic [1:0]  cfg_tile,
  output logic        sts_busy,

  input  logic        fwd_in_valid,
  input  logic [31:0] fwd_in_data,
  input  logic [9:0]  fwd_in_tag,
  output logic        ret_out_valid,
  output logic [31:0] ret_out_data,
  output logic [9:0]  ret_out_tag,
  output logic        fwd_out_valid,
  output logic [31:0] fwd_out_data,
  output logic [9:0]  fwd_out_tag,
  input  logic        ret_in_valid,
  input  logic [31:0] ret_in_data,
  input  logic [9:0]  ret_in_tag,

  output logic        res_valid,
  output logic [31:0] res_data,
  output logic [9:0]  res_tag,

  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [3:0]  scan_in,
  output logic [3:0]  scan_out
);

  // Latencies of pce_rot from in_valid to out_valid, by operation. The
  // control asserts that every unit output falls in the slot it reserved.
  localparam int ROT_LATENCY = PAIR_CYCLES + 4;
  localparam int ABS_LATENCY = (4 + M - 1) / M + 4;
  localparam int USC_LATENCY = (2 + M - 1) / M + 4;
  localparam int MAC_LATENCY = (4 + M - 1) / M + 4;

  // link buffers
  logic        fwd_link_valid;
  logic [31:0] fwd_link_data;
  logic [9:0]  fwd_link_tag;
  logic [2:0]  fwd_pivot_count;
  logic [31:0] fwd_pivot_data;
  logic [7:0]  fwd_pivot_tag;
  logic        fwd_pivot_pop;
  logic [4:0]  fwd_row_count;
  logic [31:0] fwd_row_data;
  logic        fwd_row_pop;
  logic [4:0]  fwd_vector_count;
  logic [31:0] fwd_vector_data;
  logic [7:0]  fwd_vector_tag;
  logic        fwd_vector_pop;
  logic        ret_link_valid;
  logic [31:0] ret_link_data;
  logic [9:0]  ret_link_tag;
  logic [2:0]  ret_pivot_count;
  logic [31:0] ret_pivot_data;
  logic [7:0]  ret_pivot_tag;
  logic        ret_pivot_pop;
  logic [4:0]  ret_row_count;
  logic [31:0] ret_row_data;
  logic        ret_row_pop;
  logic [4:0]  ret_vector_count;
  logic [31:0] ret_vector_data;
  logic [7:0]  ret_vector_tag;
  logic        ret_vector_pop;

  // boundary unit
  logic        bnd_in_valid;
  logic        bnd_in_absorb;
  logic        bnd_in_final;
  logic [31:0] bnd_in_x;
  logic [15:0] bnd_in_ctx;
  logic        bnd_out_valid;
  logic [15:0] bnd_out_c;
  logic [31:0] bnd_out_s;
  logic [15:0] bnd_out_n;
  logic [15:0] bnd_out_rq;
  logic [15:0] bnd_out_u;
  logic [3:0]  bnd_out_z;
  logic        bnd_out_sat;
  logic [15:0] bnd_out_ctx;
  logic        bnd_busy;

  // rotation units
  logic        rot0_in_valid;
  logic        rot1_in_valid;
  logic [1:0]  rot_in_op;
  logic        rot_in_first;
  logic        rot_in_last;
  logic [31:0] rot_in_incoming;
  logic [15:0] rot_in_c;
  logic [31:0] rot_in_s;
  logic [15:0] rot_in_u;
  logic [3:0]  rot_in_z;
  logic [15:0] rot_in_ctx;
  logic        rot0_in_ready;
  logic        rot0_out_valid;
  logic [1:0]  rot0_out_op;
  logic [31:0] rot0_out_stored;
  logic [31:0] rot0_out_passed;
  logic        rot0_out_sat;
  logic [15:0] rot0_out_ctx;
  logic        rot1_in_ready;
  logic        rot1_out_valid;
  logic [1:0]  rot1_out_op;
  logic [31:0] rot1_out_stored;
  logic [31:0] rot1_out_passed;
  logic        rot1_out_sat;
  logic [15:0] rot1_out_ctx;

  // register file
  logic        rot0_write_valid;
  logic [4:0]  rot0_write_address;
  logic        rot1_write_valid;
  logic [4:0]  rot1_write_address;
  logic        bnd_write_valid;
  logic [4:0]  bnd_write_address;
  logic [31:0] bnd_write_data;
  logic [4:0]  rot0_read_address;
  logic [31:0] rot0_read_data;
  logic [4:0]  rot1_read_address;
  logic [31:0] rot1_read_data;
  logic [4:0]  bnd_read_address;
  logic [31:0] bnd_read_data;
  logic [4:0]  result_read_address;
  logic [31:0] result_read_data;

  // Drive the scan outputs low until the chains are stitched after synthesis.
  assign scan_out = '0;

  pce_tctl #(
    .ROT_LATENCY(ROT_LATENCY),
    .ABS_LATENCY(ABS_LATENCY),
    .USC_LATENCY(USC_LATENCY),
    .MAC_LATENCY(MAC_LATENCY)
  ) u_tctl (
    .clk(clk),
    .rst_n(rst_n),
    .cfg_mode(cfg_mode),
    .cfg_tile(cfg_tile),
    .sts_busy(sts_busy),
    .fwd_in_valid(fwd_in_valid),
    .fwd_in_data(fwd_in_data),
    .fwd_in_tag(fwd_in_tag),
    .ret_in_valid(ret_in_valid),
    .ret_in_data(ret_in_data),
    .ret_in_tag(ret_in_tag),
    .fwd_out_valid(fwd_out_valid),
    .fwd_out_data(fwd_out_data),
    .fwd_out_tag(fwd_out_tag),
    .ret_out_valid(ret_out_valid),
    .ret_out_data(ret_out_data),
    .ret_out_tag(ret_out_tag),
    .res_valid(res_valid),
    .res_data(res_data),
    .res_tag(res_tag),
    .fwd_link_valid(fwd_link_valid),
    .fwd_link_data(fwd_link_data),
    .fwd_link_tag(fwd_link_tag),
    .fwd_pivot_count(fwd_pivot_count),
    .fwd_pivot_data(fwd_pivot_data),
    .fwd_pivot_tag(fwd_pivot_tag),
    .fwd_pivot_pop(fwd_pivot_pop),
    .fwd_row_count(fwd_row_count),
    .fwd_row_data(fwd_row_data),
    .fwd_row_pop(fwd_row_pop),
    .fwd_vector_count(fwd_vector_count),
    .fwd_vector_data(fwd_vector_data),
    .fwd_vector_tag(fwd_vector_tag),
    .fwd_vector_pop(fwd_vector_pop),
    .ret_link_valid(ret_link_valid),
    .ret_link_data(ret_link_data),
    .ret_link_tag(ret_link_tag),
    .ret_pivot_count(ret_pivot_count),
    .ret_pivot_data(ret_pivot_data),
    .ret_pivot_tag(ret_pivot_tag),
    .ret_pivot_pop(ret_pivot_pop),
    .ret_row_count(ret_row_count),
    .ret_row_data(ret_row_data),
    .ret_row_pop(ret_row_pop),
    .ret_vector_count(ret_vector_count),
    .ret_vector_data(ret_vector_data),
    .ret_vector_tag(ret_vector_tag),
    .ret_vector_pop(ret_vector_pop),
    .bnd_in_valid(bnd_in_valid),
    .bnd_in_absorb(bnd_in_absorb),
    .bnd_in_final(bnd_in_final),
    .bnd_in_x(bnd_in_x),
    .bnd_in_ctx(bnd_in_ctx),
    .bnd_out_valid(bnd_out_valid),
    .bnd_out_c(bnd_out_c),
    .bnd_out_s(bnd_out_s),
    .bnd_out_n(bnd_out_n),
    .bnd_out_rq(bnd_out_rq),
    .bnd_out_u(bnd_out_u),
    .bnd_out_z(bnd_out_z),
    .bnd_out_sat(bnd_out_sat),
    .bnd_out_ctx(bnd_out_ctx),
    .bnd_busy(bnd_busy),
    .rot0_in_valid(rot0_in_valid),
    .rot1_in_valid(rot1_in_valid),
    .rot_in_op(rot_in_op),
    .rot_in_first(rot_in_first),
    .rot_in_last(rot_in_last),
    .rot_in_incoming(rot_in_incoming),
    .rot_in_c(rot_in_c),
    .rot_in_s(rot_in_s),
    .rot_in_u(rot_in_u),
    .rot_in_z(rot_in_z),
    .rot_in_ctx(rot_in_ctx),
    .rot0_in_ready(rot0_in_ready),
    .rot0_out_valid(rot0_out_valid),
    .rot0_out_op(rot0_out_op),
    .rot0_out_stored(rot0_out_stored),
    .rot0_out_passed(rot0_out_passed),
    .rot0_out_sat(rot0_out_sat),
    .rot0_out_ctx(rot0_out_ctx),
    .rot1_in_ready(rot1_in_ready),
    .rot1_out_valid(rot1_out_valid),
    .rot1_out_op(rot1_out_op),
    .rot1_out_stored(rot1_out_stored),
    .rot1_out_passed(rot1_out_passed),
    .rot1_out_sat(rot1_out_sat),
    .rot1_out_ctx(rot1_out_ctx),
    .rot0_write_valid(rot0_write_valid),
    .rot0_write_address(rot0_write_address),
    .rot1_write_valid(rot1_write_valid),
    .rot1_write_address(rot1_write_address),
    .bnd_write_valid(bnd_write_valid),
    .bnd_write_address(bnd_write_address),
    .bnd_write_data(bnd_write_data),
    .rot0_read_address(rot0_read_address),
    .rot1_read_address(rot1_read_address),
    .bnd_read_address(bnd_read_address),
    .result_read_address(result_read_address),
    .result_read_data(result_read_data)
  );

  pce_lbuf u_lbuf_fwd (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .link_valid(fwd_link_valid),
    .link_data(fwd_link_data),
    .link_tag(fwd_link_tag),
    .pivot_count(fwd_pivot_count),
    .pivot_data(fwd_pivot_data),
    .pivot_tag(fwd_pivot_tag),
    .pivot_pop(fwd_pivot_pop),
    .row_count(fwd_row_count),
    .row_data(fwd_row_data),
    .row_pop(fwd_row_pop),
    .vector_count(fwd_vector_count),
    .vector_data(fwd_vector_data),
    .vector_tag(fwd_vector_tag),
    .vector_pop(fwd_vector_pop)
  );

  pce_lbuf u_lbuf_ret (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .link_valid(ret_link_valid),
    .link_data(ret_link_data),
    .link_tag(ret_link_tag),
    .pivot_count(ret_pivot_count),
    .pivot_data(ret_pivot_data),
    .pivot_tag(ret_pivot_tag),
    .pivot_pop(ret_pivot_pop),
    .row_count(ret_row_count),
    .row_data(ret_row_data),
    .row_pop(ret_row_pop),
    .vector_count(ret_vector_count),
    .vector_data(ret_vector_data),
    .vector_tag(ret_vector_tag),
    .vector_pop(ret_vector_pop)
  );

  pce_bnd u_bnd (
    .clk(clk),
    .rst_n(rst_n),
    .in_valid(bnd_in_valid),
    .in_absorb(bnd_in_absorb),
    .in_final(bnd_in_final),
    .in_r(bnd_read_data[15:0]),
    .in_x(bnd_in_x),
    .in_ctx(bnd_in_ctx),
    .out_valid(bnd_out_valid),
    .out_c(bnd_out_c),
    .out_s(bnd_out_s),
    .out_n(bnd_out_n),
    .out_rq(bnd_out_rq),
    .out_u(bnd_out_u),
    .out_z(bnd_out_z),
    .out_sat(bnd_out_sat),
    .out_ctx(bnd_out_ctx),
    .busy(bnd_busy)
  );

  pce_rot u_rot0 (
    .clk(clk),
    .rst_n(rst_n),
    .in_valid(rot0_in_valid),
    .in_op(rot_in_op),
    .in_first(rot_in_first),
    .in_last(rot_in_last),
    .in_stored(rot0_read_data),
    .in_incoming(rot_in_incoming),
    .in_c(rot_in_c),
    .in_s(rot_in_s),
    .in_u(rot_in_u),
    .in_z(rot_in_z),
    .in_ctx(rot_in_ctx),
    .out_valid(rot0_out_valid),
    .out_op(rot0_out_op),
    .out_stored(rot0_out_stored),
    .out_passed(rot0_out_passed),
    .out_sat(rot0_out_sat),
    .out_ctx(rot0_out_ctx),
    .in_ready(rot0_in_ready)
  );

  pce_rf u_rf (
    .clk(clk),
    .scan_en(scan_en),
    .rot0_write_valid(rot0_write_valid),
    .rot0_write_address(rot0_write_address),
    .rot0_write_data(rot0_out_stored),
    .rot1_write_valid(rot1_write_valid),
    .rot1_write_address(rot1_write_address),
    .rot1_write_data(rot1_out_stored),
    .bnd_write_valid(bnd_write_valid),
    .bnd_write_address(bnd_write_address),
    .bnd_write_data(bnd_write_data),
    .rot0_read_address(rot0_read_address),
    .rot0_read_data(rot0_read_data),
    .rot1_read_address(rot1_read_address),
    .rot1_read_data(rot1_read_data),
    .bnd_read_address(bnd_read_address),
    .bnd_read_data(bnd_read_data),
    .result_read_address(result_read_address),
    .result_read_data(result_read_data)
  );

  pce_rot u_rot1 (
    .clk(clk),
    .rst_n(rst_n),
    .in_valid(rot1_in_valid),
    .in_op(rot_in_op),
    .in_first(rot_in_first),
    .in_last(rot_in_last),
    .in_stored(rot1_read_data),
    .in_incoming(rot_in_incoming),
    .in_c(rot_in_c),
    .in_s(rot_in_s),
    .in_u(rot_in_u),
    .in_z(rot_in_z),
    .in_ctx(rot_in_ctx),
    .out_valid(rot1_out_valid),
    .out_op(rot1_out_op),
    .out_stored(rot1_out_stored),
    .out_passed(rot1_out_passed),
    .out_sat(rot1_out_sat),
    .out_ctx(rot1_out_ctx),
    .in_ready(rot1_in_ready)
  );

endmodule

// Tile control

module pce_tctl
  import pce_pkg::*;
#(
  parameter int ROT_LATENCY = 6,
  parameter int ABS_LATENCY = 4,
  parameter int USC_LATENCY = 4,
  parameter int MAC_LATENCY = 4
) (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        cfg_mode,
  input  logic [1:0]  cfg_tile,
  output logic        sts_busy,

  input  logic        fwd_in_valid,
  input  logic [31:0] fwd_in_data,
  input  logic [9:0]  fwd_in_tag,
  input  logic        ret_in_valid,
  input  logic [31:0] ret_in_data,
  input  logic [9:0]  ret_in_tag,
  output logic        fwd_out_valid,
  output logic [31:0] fwd_out_data,
  output logic [9:0]  fwd_out_tag,
  output logic        ret_out_valid,
  output logic [31:0] ret_out_data,
  output logic [9:0]  ret_out_tag,
  output logic        res_valid,
  output logic [31:0] res_data,
  output logic [9:0]  res_tag,

  output logic        fwd_link_valid,
  output logic [31:0] fwd_link_data,
  output logic [9:0]  fwd_link_tag,
  input  logic [2:0]  fwd_pivot_count,
  input  logic [31:0] fwd_pivot_data,
  input  logic [7:0]  fwd_pivot_tag,
  output logic        fwd_pivot_pop,
  input  logic [4:0]  fwd_row_count,
  input  logic [31:0] fwd_row_data,
  output logic        fwd_row_pop,
  input  logic [4:0]  fwd_vector_count,
  input  logic [31:0] fwd_vector_data,
  input  logic [7:0]  fwd_vector_tag,
  output logic        fwd_vector_pop,

  output logic        ret_link_valid,
  output logic [31:0] ret_link_data,
  output logic [9:0]  ret_link_tag,
  input  logic [2:0]  ret_pivot_count,
  input  logic [31:0] ret_pivot_data,
  input  logic [7:0]  ret_pivot_tag,
  output logic        ret_pivot_pop,
  input  logic [4:0]  ret_row_count,
  input  logic [31:0] ret_row_data,
  output logic        ret_row_pop,
  input  logic [4:0]  ret_vector_count,
  input  logic [31:0] ret_vector_data,
  input  logic [7:0]  ret_vector_tag,
  output logic        ret_vector_pop,

  output logic        bnd_in_valid,
  output logic        bnd_in_absorb,
  output logic        bnd_in_final,
  output logic [31:0] bnd_in_x,
  output logic [15:0] bnd_in_ctx,
  input  logic        bnd_out_valid,
  input  logic [15:0] bnd_out_c,
  input  logic [31:0] bnd_out_s,
  input  logic [15:0] bnd_out_n,
  input  logic [15:0] bnd_out_rq,
  input  logic [15:0] bnd_out_u,
  input  logic [3:0]  bnd_out_z,
  input  logic        bnd_out_sat,
  input  logic [15:0] bnd_out_ctx,
  input  logic        bnd_busy,

  output logic        rot0_in_valid,
  output logic        rot1_in_valid,
  output logic [1:0]  rot_in_op,
  output logic        rot_in_first,
  output logic        rot_in_last,
  output logic [31:0] rot_in_incoming,
  output logic [15:0] rot_in_c,
  output logic [31:0] rot_in_s,
  output logic [15:0] rot_in_u,
  output logic [3:0]  rot_in_z,
  output logic [15:0] rot_in_ctx,
  input  logic        rot0_in_ready,
  input  logic        rot0_out_valid,
  input  logic [1:0]  rot0_out_op,
  input  logic [31:0] rot0_out_stored,
  input  logic [31:0] rot0_out_passed,
  input  logic        rot0_out_sat,
  input  logic [15:0] rot0_out_ctx,
  input  logic        rot1_in_ready,
  input  logic        rot1_out_valid,
  input  logic [1:0]  rot1_out_op,
  input  logic [31:0] rot1_out_stored,
  input  logic [31:0] rot1_out_passed,
  input  logic        rot1_out_sat,
  input  logic [15:0] rot1_out_ctx,

  output logic        rot0_write_valid,
  output logic [4:0]  rot0_write_address,
  output logic        rot1_write_valid,
  output logic [4:0]  rot1_write_address,
  output logic        bnd_write_valid,
  output logic [4:0]  bnd_write_address,
  output logic [31:0] bnd_write_data,
  output logic [4:0]  rot0_read_address,
  output logic [4:0]  rot1_read_address,
  output logic [4:0]  bnd_read_address,
  output logic [4:0]  result_read_address,
  input  logic [31:0] result_read_data
);

  // rotation unit operations
  localparam logic [1:0] OP_ROT = 2'd0;
  localparam logic [1:0] OP_ABS = 2'd1;
  localparam logic [1:0] OP_USC = 2'd2;
  localparam logic [1:0] OP_MAC = 2'd3;

  localparam int ROT_CYCLES = PAIR_CYCLES;
  localparam int ABS_CYCLES = (4 + M - 1) / M;
  localparam int USC_CYCLES = (2 + M - 1) / M;
  localparam int MAC_CYCLES = (4 + M - 1) / M;

  localparam int MASK_BITS = 32;
  localparam int PASS_STAGES = MAC_LATENCY - 1;
  localparam int COEF_DEPTH = 4;
  localparam logic [4:0] ZERO_ENTRY = 5'd31;
  localparam logic [4:0] TONE_RESULTS = 5'd25;

  // job states
  typedef enum logic [2:0] {
    JOB_IDLE,
    JOB_VISIT,
    JOB_SCALE,
    JOB_BACK,
    JOB_RELEASE
  } job_state_t;

  // incoming operand sources
  localparam logic [1:0] SOURCE_FWD_ROW = 2'd0;
  localparam logic [1:0] SOURCE_RET_ROW = 2'd1;
  localparam logic [1:0] SOURCE_FWD_VECTOR = 2'd2;
  localparam logic [1:0] SOURCE_RET_VECTOR = 2'd3;

  // coefficient set
  typedef struct packed {
    logic high;
    logic [2:0] j;
    logic [4:0] tone;
    logic [15:0] c;
    logic [31:0] s;
    logic [15:0] u;
    logic [3:0] z;
  } coef_t;

  // Unit context, carried through the rotation units: destination entry or
  // result half, result flag, tone, index j, first element or vector send, row.
  typedef struct packed {
    logic high;
    logic flag;
    logic [2:0] j;
    logic [4:0] tone;
    logic result;
    logic [4:0] dest;
  } unit_ctx_t;

  // boundary context
  typedef struct packed {
    logic spare;
    logic final_visit;
    logic high;
    logic [2:0] j;
    logic [4:0] tone;
    logic [4:0] diag;
  } bnd_ctx_t;

  // settings
  logic mode_q;
  logic [1:0] tile_q;
  logic tile3;
  logic [2:0] index_low;
  logic [2:0] index_high;
  logic [4:0] base_low_r [2];
  logic [4:0] base_low_q;
  logic [4:0] base_high_r;
  logic [4:0] base_high_q;
  logic [4:0] half_low_r;
  logic [4:0] half_high_r;

  // link input
  logic [9:0] fwd_tag_q;
  logic [9:0] ret_tag_q;
  logic fwd_pivot_push;
  logic fwd_row_push;
  logic fwd_vector_push;
  logic ret_pivot_push;
  logic ret_row_push;
  logic ret_vector_push;
  logic [4:0] fwd_row_available;
  logic [4:0] ret_row_available;
  logic [4:0] fwd_vector_available;
  logic [4:0] ret_vector_available;

  // coefficient queue
  coef_t coef_entry [COEF_DEPTH];
  coef_t coef_head;
  logic [1:0] coef_write;
  logic [1:0] coef_read;
  logic [2:0] coef_count;
  logic [2:0] coef_credit;
  logic coef_push;
  logic coef_pop;

  // boundary issue
  logic bnd_choose;
  logic bnd_choose_high;
  logic [7:0] bnd_pivot_tag;
  logic [2:0] bnd_row_index;
  logic bnd_issue_q;
  logic bnd_source_q;
  bnd_ctx_t bnd_ctx_next;
  bnd_ctx_t bnd_ctx_q;
  bnd_ctx_t bnd_done_ctx;
  logic bnd_absorb_q;
  logic [4:0] bnd_read_next;
  logic shared_q;
  logic low_absorb;
  logic high_final_owed;

  // job
  job_state_t job_state;
  logic job_high;
  logic [2:0] job_index;
  logic [2:0] job_j;
  logic [4:0] job_tone;
  logic job_absorb;
  logic job_final;
  logic [3:0] job_count;
  logic [3:0] job_element;
  logic [2:0] job_column;
  logic job_back;

  // job decision
  logic issue;
  logic issue_unit;
  logic [1:0] issue_op;
  logic issue_first;
  logic issue_last;
  logic issue_pop;
  logic [1:0] issue_source;
  logic issue_pass;
  logic issue_output;
  logic issue_read_last;
  logic [4:0] issue_read_address;
  unit_ctx_t issue_ctx;
  logic [4:0] issue_latency;
  logic [3:0] issue_cycles;
  logic element_r_part;
  logic [2:0] element_column;
  logic [2:0] scale_column;
  logic [2:0] back_column;
  logic [4:0] element_entry;
  logic [4:0] scale_entry;
  logic [4:0] back_entry;
  logic back_ready_low;
  logic back_ready_high;
  logic unit_free [2];
  logic [2:0] back_hold [2];
  logic [2:0] vector_hold [2];
  logic units_empty;
  logic [3:0] back_need_low;
  logic [3:0] back_need_high;

  // issue stage
  logic rot_issue_q [2];
  logic rot_pop_q;
  logic [1:0] rot_source_q;
  logic rot_pass_q;
  logic rot_read_last_q [2];
  unit_ctx_t rot_ctx_q;

  // unit bookkeeping
  logic [3:0] unit_busy [2];
  logic [MASK_BITS-1:0] output_mask;
  logic [4:0] inflight [2];

  // results and flags
  logic drain_pending [2];
  logic [4:0] drain_tone [2];
  logic drain_allowed [2];
  logic drain_choose;
  logic drain_choose_high;
  logic drain_issue_q;
  logic drain_high_q;
  logic [4:0] drain_tone_q;
  logic flags_choose;
  logic flags_parity;
  logic flags_issue_q;
  logic [1:0] flags_data_q;
  logic [4:0] flags_tone_q;
  logic back_pending [2];
  logic [4:0] back_tone [2];
  logic [2:0] back_next [2];
  logic [1:0] tone_flags [2];
  logic [1:0] tone_flags_next [2];
  logic [4:0] result_count [2];
  logic [4:0] result_tone [2];
  logic tone_active [2];

  // output selection
  unit_ctx_t out_ctx [2];
  logic out_valid [2];
  logic [1:0] out_op [2];
  logic [31:0] out_stored [2];
  logic [31:0] out_passed [2];
  logic out_sat [2];
  logic out_link [2];
  logic out_east [2];
  logic [9:0] out_link_tag [2];
  logic out_result [2];
  logic [31:0] out_result_data [2];
  logic pass_valid;
  logic pass_high;
  logic [31:0] pass_data;
  logic pass_valid_q [PASS_STAGES];
  logic pass_high_q [PASS_STAGES];
  logic [9:0] pass_tag_q [PASS_STAGES];
  logic [31:0] pass_data_q [PASS_STAGES];
  logic [9:0] vector_tag_out;
  logic [9:0] drain_vector_tag;
  logic drain_vector;
  logic [4:0] drain_half;
  logic [31:0] drain_data;
  logic fwd_out_next_valid;
  logic [31:0] fwd_out_next_data;
  logic [9:0] fwd_out_next_tag;
  logic ret_out_next_valid;
  logic [31:0] ret_out_next_data;
  logic [9:0] ret_out_next_tag;
  logic res_next_valid;
  logic [31:0] res_next_data;
  logic [9:0] res_next_tag;
  logic res_next_flags;
  logic busy_next;

  // register the settings and the link inputs
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mode_q <= 1'b0;
      tile_q <= '0;
      fwd_link_valid <= 1'b0;
      ret_link_valid <= 1'b0;
      fwd_tag_q <= '0;
      ret_tag_q <= '0;
    end
    else begin
      mode_q <= cfg_mode;
      tile_q <= cfg_tile;
      fwd_link_valid <= fwd_in_valid;
      ret_link_valid <= ret_in_valid;
      fwd_tag_q <= fwd_in_tag;
      ret_tag_q <= ret_in_tag;
    end
  end

  always_ff @(posedge clk) begin
    fwd_link_data <= fwd_in_data;
    ret_link_data <= ret_in_data;
  end

  assign fwd_link_tag = fwd_tag_q;
  assign ret_link_tag = ret_tag_q;

  // derive the entry map of this tile
  assign tile3 = tile_q == 2'd3;
  assign index_low = {1'b0, tile_q};
  assign index_high = {1'b1, ~tile_q};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      base_low_r[0] <= '0;
      base_low_r[1] <= '0;
      base_low_q <= '0;
      base_high_r <= '0;
      base_high_q <= '0;
      half_low_r <= '0;
      half_high_r <= '0;
    end
    else begin
      base_low_r[0] <= tile3 ? 5'd29 : 5'd0 - 5'(tile_q);
      base_low_r[1] <= tile3 ? 5'd29 : 5'd8 - 5'({tile_q, 1'b0});
      base_low_q <= tile3 ? 5'd5 : 5'd16 - 5'({tile_q, 1'b0});
      base_high_r <= tile3 ? 5'd9 : 5'd17 - 5'(tile_q);
      base_high_q <= tile3 ? 5'd17 : 5'd16 - 5'({tile_q, 1'b0});
      half_low_r <= 5'd16 - 5'(tile_q);
      half_high_r <= 5'd17;
    end
  end

  // file the link elements
  assign fwd_pivot_push = fwd_link_valid && fwd_tag_q[9:8] == KIND_PIVOT;
  assign fwd_row_push = fwd_link_valid && fwd_tag_q[9:8] == KIND_ROW;
  assign fwd_vector_push = fwd_link_valid && fwd_tag_q[9:8] == KIND_VECTOR;
  assign ret_pivot_push = ret_link_valid && ret_tag_q[9:8] == KIND_PIVOT;
  assign ret_row_push = ret_link_valid && ret_tag_q[9:8] == KIND_ROW;
  assign ret_vector_push = ret_link_valid && ret_tag_q[9:8] == KIND_VECTOR;

  // count what the next cycle can read
  assign fwd_row_available = fwd_row_count + 5'(fwd_row_push) - 5'(fwd_row_pop);
  assign ret_row_available = ret_row_count + 5'(ret_row_push) - 5'(ret_row_pop);
  assign fwd_vector_available = fwd_vector_count + 5'(fwd_vector_push) - 5'(fwd_vector_pop);
  assign ret_vector_available = ret_vector_count + 5'(ret_vector_push) - 5'(ret_vector_pop);

  // choose the next boundary visit
  always_comb begin
    logic high_ready;
    logic low_ready;
    logic [7:0] low_tag;
    low_tag = fwd_pivot_count != '0 ? fwd_pivot_tag : fwd_tag_q[7:0];
    low_absorb = low_tag[2:0] == index_low;
    high_ready = ret_pivot_count != '0 || ret_pivot_push;
    low_ready = (fwd_pivot_count != '0 || fwd_pivot_push) && !(shared_q && low_absorb && high_final_owed);
    bnd_choose = !bnd_busy && !bnd_issue_q && coef_credit != '0 && (high_ready || low_ready);
    bnd_choose_high = high_ready;
    if (high_ready) begin
      bnd_pivot_tag = ret_pivot_count != '0 ? ret_pivot_tag : ret_tag_q[7:0];
    end
    else begin
      bnd_pivot_tag = fwd_pivot_count != '0 ? fwd_pivot_tag : fwd_tag_q[7:0];
    end
    bnd_row_index = bnd_choose_high ? index_high : index_low;
    bnd_ctx_next.spare = 1'b0;
    bnd_ctx_next.final_visit = bnd_pivot_tag[2:0] == 3'd7;
    bnd_ctx_next.high = bnd_choose_high;
    bnd_ctx_next.j = bnd_pivot_tag[2:0];
    bnd_ctx_next.tone = bnd_pivot_tag[7:3];
    if (bnd_choose_high) begin
      bnd_ctx_next.diag = base_high_r + 5'(index_high);
    end
    else begin
      bnd_ctx_next.diag = base_low_r[bnd_pivot_tag[3]] + 5'(index_low);
    end
    bnd_read_next = bnd_ctx_next.diag;
  end

  // In tiles 1 and 2 the rows share one Q set. Hold the low row's absorb of a
  // tone until the high row's final visit of the tone before has started, so
  // that the absorb's Q writes queue behind that visit's Q reads.
  assign shared_q = tile_q == 2'd1 || tile_q == 2'd2;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      high_final_owed <= 1'b0;
    end
    else if (bnd_choose) begin
      if (bnd_choose_high && bnd_ctx_next.final_visit) begin
        high_final_owed <= 1'b0;
      end
      else if (!bnd_choose_high && low_absorb) begin
        high_final_owed <= 1'b1;
      end
    end
  end

  // issue the boundary visit
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bnd_issue_q <= 1'b0;
      bnd_source_q <= 1'b0;
      bnd_absorb_q <= 1'b0;
      bnd_ctx_q <= '0;
      bnd_read_address <= ZERO_ENTRY;
    end
    else begin
      bnd_issue_q <= bnd_choose;
      if (bnd_choose) begin
        bnd_source_q <= bnd_choose_high;
        bnd_absorb_q <= bnd_pivot_tag[2:0] == bnd_row_index;
        bnd_ctx_q <= bnd_ctx_next;
        bnd_read_address <= bnd_read_next;
      end
    end
  end

  assign bnd_in_valid = bnd_issue_q;
  assign bnd_in_absorb = bnd_absorb_q;
  assign bnd_in_final = bnd_ctx_q.final_visit;
  assign bnd_in_ctx = bnd_ctx_q;
  assign bnd_in_x = bnd_source_q ? ret_pivot_data : fwd_pivot_data;
  assign fwd_pivot_pop = bnd_issue_q && !bnd_source_q;
  assign ret_pivot_pop = bnd_issue_q && bnd_source_q;

  // write back the diagonal
  assign bnd_done_ctx = bnd_ctx_t'(bnd_out_ctx);
  assign bnd_write_valid = bnd_out_valid;
  assign bnd_write_address = bnd_done_ctx.diag;
  assign bnd_write_data = {bnd_out_rq, bnd_out_n};

  // keep the coefficient queue
  assign coef_push = bnd_out_valid;
  assign coef_head = coef_entry[coef_read];

  always_ff @(posedge clk) begin
    if (coef_push) begin
      coef_entry[coef_write] <= '{
        high: bnd_done_ctx.high,
        j: bnd_done_ctx.j,
        tone: bnd_done_ctx.tone,
        c: bnd_out_c,
        s: bnd_out_s,
        u: bnd_out_u,
        z: bnd_out_z
      };
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      coef_write <= '0;
      coef_read <= '0;
      coef_count <= '0;
      coef_credit <= 3'(COEF_DEPTH);
    end
    else begin
      if (coef_push) begin
        coef_write <= coef_write + 2'd1;
      end
      if (coef_pop) begin
        coef_read <= coef_read + 2'd1;
      end
      coef_count <= coef_count + 3'(coef_push) - 3'(coef_pop);
      coef_credit <= coef_credit - 3'(bnd_choose) + 3'(coef_pop);
    end
  end

  // find the operands of the current element
  always_comb begin
    logic [2:0] r_columns;
    r_columns = 3'd7 - job_index;
    element_r_part = job_element < 4'(r_columns);
    if (element_r_part) begin
      element_column = job_index + 3'd1 + 3'(job_element);
    end
    else begin
      element_column = 3'(job_element - 4'(r_columns));
    end
    scale_column = job_index + 3'd1 + 3'(job_element);
    back_column = job_column - 3'(job_element);
    if (job_high) begin
      element_entry = (element_r_part ? base_high_r : base_high_q) + 5'(element_column);
      scale_entry = base_high_r + 5'(scale_column);
      back_entry = base_high_r + 5'(back_column);
    end
    else begin
      element_entry = (element_r_part ? base_low_r[job_tone[0]] : base_low_q) + 5'(element_column);
      scale_entry = base_low_r[job_tone[0]] + 5'(scale_column);
      back_entry = base_low_r[job_tone[0]] + 5'(back_column);
    end
  end

  // see which back-substitution column can start
  assign units_empty = inflight[0] == '0 && inflight[1] == '0;
  assign back_need_low = 4'(back_next[0] - index_low);
  assign back_need_high = 4'(back_next[1] - index_high);
  assign back_ready_low = back_pending[0] && !drain_pending[0] && back_hold[0] == '0 && ret_vector_available != '0;
  assign back_ready_high = back_pending[1] && !drain_pending[1] && back_hold[1] == '0 && fwd_vector_available != '0;

  assign unit_free[0] = unit_busy[0] == '0;
  assign unit_free[1] = unit_busy[1] == '0;

  // decide the next rotation unit operation
  always_comb begin
    logic [4:0] available;
    logic elements_ready;
    logic slot_free;
    issue = 1'b0;
    issue_unit = 1'b0;
    issue_op = OP_ROT;
    issue_first = 1'b0;
    issue_last = 1'b0;
    issue_pop = 1'b0;
    issue_source = SOURCE_FWD_ROW;
    issue_pass = 1'b0;
    issue_output = 1'b1;
    issue_read_last = 1'b0;
    issue_read_address = ZERO_ENTRY;
    issue_latency = 5'(1 + ROT_LATENCY);
    issue_cycles = 4'(ROT_CYCLES);
    issue_ctx = '0;
    issue_ctx.high = job_high;
    issue_ctx.j = job_j;
    issue_ctx.tone = job_tone;
    available = job_high ? ret_row_available : fwd_row_available;
    elements_ready = available != '0;
    slot_free = 1'b0;

    case (job_state)
      JOB_VISIT: begin
        issue_unit = job_element[0];
        issue_op = job_absorb ? OP_ABS : OP_ROT;
        issue_latency = job_absorb ? 5'(1 + ABS_LATENCY) : 5'(1 + ROT_LATENCY);
        issue_cycles = job_absorb ? 4'(ABS_CYCLES) : 4'(ROT_CYCLES);
        issue_pop = 1'b1;
        issue_source = job_high ? SOURCE_RET_ROW : SOURCE_FWD_ROW;
        issue_ctx.flag = job_element == '0;
        if (job_final && !element_r_part) begin
          issue_ctx.result = 1'b1;
          issue_ctx.dest = {1'b0, job_high, element_column};
        end
        else begin
          issue_ctx.dest = element_entry;
        end
        if (!job_absorb && !(!element_r_part && element_column == job_j)) begin
          issue_read_address = element_entry;
          issue_read_last = job_final && !element_r_part;
        end
        slot_free = !output_mask[issue_latency];
        issue = unit_free[issue_unit] && elements_ready && slot_free;
      end

      JOB_SCALE: begin
        issue_unit = job_element[0];
        issue_op = OP_USC;
        issue_latency = 5'(1 + USC_LATENCY);
        issue_cycles = 4'(USC_CYCLES);
        issue_read_address = scale_entry;
        issue_read_last = mode_q;
        if (mode_q) begin
          issue_ctx.result = 1'b1;
          issue_ctx.dest = (job_high ? half_high_r : half_low_r) + 5'(scale_column);
        end
        else begin
          issue_ctx.dest = scale_entry;
        end
        slot_free = !output_mask[issue_latency];
        issue = unit_free[issue_unit] && slot_free;
      end

      JOB_BACK: begin
        available = 5'(job_high ? fwd_vector_available : ret_vector_available);
        elements_ready = available != '0;
        issue_unit = 1'b0;
        issue_op = OP_MAC;
        issue_latency = 5'(1 + MAC_LATENCY);
        issue_cycles = 4'(MAC_CYCLES);
        issue_first = job_element == '0;
        issue_last = job_element == job_count - 4'd1;
        issue_pop = 1'b1;
        issue_source = job_high ? SOURCE_FWD_VECTOR : SOURCE_RET_VECTOR;
        issue_pass = job_index != '0;
        issue_output = issue_last;
        issue_read_address = back_entry;
        issue_read_last = job_column == 3'd7;
        issue_ctx.j = job_column;
        issue_ctx.flag = job_index != '0;
        issue_ctx.result = 1'b1;
        issue_ctx.dest = (job_high ? half_high_r : half_low_r) + 5'(job_column);
        slot_free = (!issue_last || !output_mask[issue_latency]) && (!issue_pass || !output_mask[MAC_LATENCY]);
        issue = unit_free[0] && elements_ready && slot_free;
      end

      default: begin
        issue = 1'b0;
      end
    endcase
  end

  // step the job
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      job_state <= JOB_IDLE;
      job_high <= 1'b0;
      job_index <= '0;
      job_j <= '0;
      job_tone <= '0;
      job_absorb <= 1'b0;
      job_final <= 1'b0;
      job_count <= '0;
      job_element <= '0;
      job_column <= '0;
      job_back <= 1'b0;
    end
    else begin
      case (job_state)
        JOB_IDLE: begin
          job_element <= '0;
          if (coef_count != '0) begin
            job_state <= JOB_VISIT;
            job_back <= 1'b0;
            job_high <= coef_head.high;
            job_index <= coef_head.high ? index_high : index_low;
            job_j <= coef_head.j;
            job_tone <= coef_head.tone;
            job_absorb <= coef_head.j == (coef_head.high ? index_high : index_low);
            job_final <= coef_head.j == 3'd7;
            job_count <= 4'd8 - 4'(coef_head.high ? index_high : index_low) + 4'(coef_head.j);
          end
          else if (!mode_q && (back_ready_high || back_ready_low)) begin
            job_state <= JOB_BACK;
            job_back <= 1'b1;
            job_high <= back_ready_high;
            job_index <= back_ready_high ? index_high : index_low;
            job_tone <= back_ready_high ? back_tone[1] : back_tone[0];
            job_column <= back_ready_high ? back_next[1] : back_next[0];
            job_count <= back_ready_high ? 4'(back_next[1] - index_high) : 4'(back_next[0] - index_low);
          end
        end

        JOB_VISIT: begin
          if (issue) begin
            job_element <= job_element + 4'd1;
            if (job_element == job_count - 4'd1) begin
              job_element <= '0;
              job_state <= (job_final && job_index != 3'd7) ? JOB_SCALE : JOB_RELEASE;
            end
          end
        end

        JOB_SCALE: begin
          if (issue) begin
            job_element <= job_element + 4'd1;
            if (4'(job_index) + job_element == 4'd6) begin
              job_element <= '0;
              job_state <= JOB_RELEASE;
            end
          end
        end

        JOB_BACK: begin
          if (issue) begin
            job_element <= job_element + 4'd1;
            if (issue_last) begin
              job_element <= '0;
              job_state <= JOB_RELEASE;
            end
          end
        end

        default: begin
          job_state <= JOB_IDLE;
        end
      endcase
    end
  end

  // The coefficient set stays at the queue head until the job's last element
  // has left the issue stage, because the units read c, s, u and z from it.
  assign coef_pop = job_state == JOB_RELEASE && !job_back;

  // follow the back-substitution columns
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      back_pending[0] <= 1'b0;
      back_pending[1] <= 1'b0;
      back_tone[0] <= '0;
      back_tone[1] <= '0;
      back_next[0] <= '0;
      back_next[1] <= '0;
    end
    else if (job_state == JOB_RELEASE) begin
      if (job_back) begin
        back_next[job_high] <= job_column + 3'd1;
        if (job_column == 3'd7) begin
          back_pending[job_high] <= 1'b0;
        end
      end
      else if (job_final && !mode_q && job_index != 3'd7) begin
        back_pending[job_high] <= 1'b1;
        back_tone[job_high] <= job_tone;
        back_next[job_high] <= job_index + 3'd1;
      end
    end
  end

  // The first column reads U only after the last scaling has been written, and
  // a diagonal leaves only after the row's last vector element of the tone before.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int r = 0; r < 2; r++) begin
        back_hold[r] <= '0;
        vector_hold[r] <= '0;
      end
    end
    else begin
      for (int r = 0; r < 2; r++) begin
        if (job_state == JOB_RELEASE && job_high == 1'(r) && job_final && !job_back) begin
          back_hold[r] <= 3'(USC_LATENCY + 1);
        end
        else if (back_hold[r] != '0) begin
          back_hold[r] <= back_hold[r] - 3'd1;
        end
        if (job_state == JOB_RELEASE && job_high == 1'(r) && job_back) begin
          vector_hold[r] <= 3'(MAC_LATENCY + 1);
        end
        else if (vector_hold[r] != '0) begin
          vector_hold[r] <= vector_hold[r] - 3'd1;
        end
      end
    end
  end

  // register the issue
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rot_issue_q[0] <= 1'b0;
      rot_issue_q[1] <= 1'b0;
      rot_pop_q <= 1'b0;
      rot_source_q <= '0;
      rot_pass_q <= 1'b0;
      rot_ctx_q <= '0;
      rot_in_op <= OP_ROT;
      rot_in_first <= 1'b0;
      rot_in_last <= 1'b0;
      rot0_read_address <= ZERO_ENTRY;
      rot1_read_address <= ZERO_ENTRY;
      rot_read_last_q[0] <= 1'b0;
      rot_read_last_q[1] <= 1'b0;
    end
    else begin
      rot_issue_q[0] <= issue && !issue_unit;
      rot_issue_q[1] <= issue && issue_unit;
      rot_pop_q <= issue && issue_pop;
      if (issue) begin
        rot_source_q <= issue_source;
        rot_pass_q <= issue_pass;
        rot_ctx_q <= issue_ctx;
        rot_in_op <= issue_op;
        rot_in_first <= issue_first;
        rot_in_last <= issue_last;
      end
      if (issue && !issue_unit) begin
        rot0_read_address <= issue_read_address;
        rot_read_last_q[0] <= issue_read_last;
      end
      if (issue && issue_unit) begin
        rot1_read_address <= issue_read_address;
        rot_read_last_q[1] <= issue_read_last;
      end
    end
  end

  assign rot0_in_valid = rot_issue_q[0];
  assign rot1_in_valid = rot_issue_q[1];
  assign rot_in_ctx = rot_ctx_q;
  assign rot_in_c = coef_head.c;
  assign rot_in_s = coef_head.s;
  assign rot_in_u = coef_head.u;
  assign rot_in_z = coef_head.z;

  // take the incoming operand from its queue
  always_comb begin
    case (rot_source_q)
      SOURCE_FWD_ROW: rot_in_incoming = fwd_row_data;
      SOURCE_RET_ROW: rot_in_incoming = ret_row_data;
      SOURCE_FWD_VECTOR: rot_in_incoming = fwd_vector_data;
      default: rot_in_incoming = ret_vector_data;
    endcase
  end

  assign fwd_row_pop = rot_pop_q && rot_source_q == SOURCE_FWD_ROW;
  assign ret_row_pop = rot_pop_q && rot_source_q == SOURCE_RET_ROW;
  assign fwd_vector_pop = rot_pop_q && rot_source_q == SOURCE_FWD_VECTOR;
  assign ret_vector_pop = rot_pop_q && rot_source_q == SOURCE_RET_VECTOR;

  // track unit occupancy, output slots and operations in flight
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      unit_busy[0] <= '0;
      unit_busy[1] <= '0;
      output_mask <= '0;
      inflight[0] <= '0;
      inflight[1] <= '0;
    end
    else begin
      for (int u = 0; u < 2; u++) begin
        if (issue && issue_unit == 1'(u)) begin
          unit_busy[u] <= issue_cycles - 4'd1;
        end
        else if (unit_busy[u] != '0) begin
          unit_busy[u] <= unit_busy[u] - 4'd1;
        end
      end
      output_mask <= (output_mask
                      | ((issue && issue_output) ? (MASK_BITS'(1) << issue_latency) : '0)
                      | ((issue && issue_pass) ? (MASK_BITS'(1) << MAC_LATENCY) : '0)) >> 1;
      for (int r = 0; r < 2; r++) begin
        inflight[r] <= inflight[r]
                       + 5'((rot_issue_q[0] || rot_issue_q[1]) && rot_in_op != OP_MAC && rot_ctx_q.high == 1'(r))
                       - 5'(rot0_out_valid && rot0_out_op != OP_MAC && out_ctx[0].high == 1'(r))
                       - 5'(rot1_out_valid && rot1_out_op != OP_MAC && out_ctx[1].high == 1'(r));
      end
    end
  end

  // choose a direct result, a diagonal or the flags word
  always_comb begin
    logic slot_taken;
    slot_taken = output_mask[1];
    for (int r = 0; r < 2; r++) begin
      logic sends_vector;
      sends_vector = !mode_q && (r == 1 || index_low != '0);
      drain_allowed[r] = drain_pending[r]
                         && (!sends_vector || ((!back_pending[r] || back_tone[r] == drain_tone[r])
                                               && vector_hold[r] == '0));
    end
    drain_choose = !slot_taken && (drain_allowed[0] || drain_allowed[1]);
    drain_choose_high = drain_allowed[1];
    flags_choose = !slot_taken && !drain_choose
                   && (result_count[0] == TONE_RESULTS || result_count[1] == TONE_RESULTS);
    flags_parity = result_count[1] == TONE_RESULTS;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drain_issue_q <= 1'b0;
      drain_high_q <= 1'b0;
      drain_tone_q <= '0;
      result_read_address <= ZERO_ENTRY;
      flags_issue_q <= 1'b0;
      flags_data_q <= '0;
      flags_tone_q <= '0;
    end
    else begin
      drain_issue_q <= drain_choose;
      flags_issue_q <= flags_choose;
      if (drain_choose) begin
        drain_high_q <= drain_choose_high;
        drain_tone_q <= drain_tone[drain_choose_high];
        if (drain_choose_high) begin
          result_read_address <= base_high_r + 5'(index_high);
        end
        else begin
          result_read_address <= base_low_r[drain_tone[0][0]] + 5'(index_low);
        end
      end
      if (flags_choose) begin
        flags_data_q <= tone_flags_next[flags_parity];
        flags_tone_q <= result_tone[flags_parity];
      end
    end
  end

  // collect the tone flags and count the results
  always_comb begin
    for (int p = 0; p < 2; p++) begin
      tone_flags_next[p] = tone_flags[p];
      if (rot0_out_valid && rot0_out_sat && out_ctx[0].tone[0] == 1'(p)) begin
        tone_flags_next[p][0] = 1'b1;
      end
      if (rot1_out_valid && rot1_out_sat && out_ctx[1].tone[0] == 1'(p)) begin
        tone_flags_next[p][0] = 1'b1;
      end
      if (bnd_out_valid && bnd_done_ctx.tone[0] == 1'(p)) begin
        if (bnd_out_sat) begin
          tone_flags_next[p][0] = 1'b1;
        end
        if (bnd_done_ctx.final_visit && bnd_out_n == '0) begin
          tone_flags_next[p][1] = 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int p = 0; p < 2; p++) begin
        tone_flags[p] <= '0;
        result_count[p] <= '0;
        result_tone[p] <= '0;
        tone_active[p] <= 1'b0;
        drain_pending[p] <= 1'b0;
        drain_tone[p] <= '0;
      end
    end
    else begin
      for (int p = 0; p < 2; p++) begin
        tone_flags[p] <= tone_flags_next[p];
        if (flags_choose && flags_parity == 1'(p)) begin
          tone_flags[p] <= '0;
          result_count[p] <= '0;
          tone_active[p] <= 1'b0;
        end
        else if (res_next_valid && !res_next_flags && res_next_tag[5] == 1'(p)) begin
          result_count[p] <= result_count[p] + 5'd1;
          result_tone[p] <= res_next_tag[9:5];
        end
        if ((fwd_pivot_push && fwd_tag_q[3] == 1'(p)) || (ret_pivot_push && ret_tag_q[3] == 1'(p))) begin
          tone_active[p] <= 1'b1;
        end
        if (drain_choose && drain_choose_high == 1'(p)) begin
          drain_pending[p] <= 1'b0;
        end
        if (bnd_out_valid && bnd_done_ctx.final_visit && bnd_done_ctx.high == 1'(p)) begin
          drain_pending[p] <= 1'b1;
          drain_tone[p] <= bnd_done_ctx.tone;
        end
      end
    end
  end

  // decode the unit outputs
  assign out_valid[0] = rot0_out_valid;
  assign out_valid[1] = rot1_out_valid;
  assign out_op[0] = rot0_out_op;
  assign out_op[1] = rot1_out_op;
  assign out_ctx[0] = unit_ctx_t'(rot0_out_ctx);
  assign out_ctx[1] = unit_ctx_t'(rot1_out_ctx);
  assign out_stored[0] = rot0_out_stored;
  assign out_stored[1] = rot1_out_stored;
  assign out_passed[0] = rot0_out_passed;
  assign out_passed[1] = rot1_out_passed;
  assign out_sat[0] = rot0_out_sat;
  assign out_sat[1] = rot1_out_sat;

  always_comb begin
    for (int u = 0; u < 2; u++) begin
      logic [1:0] kind;
      out_link[u] = out_valid[u] && (out_op[u] == OP_ROT || (out_op[u] == OP_MAC && out_ctx[u].flag));
      out_east[u] = out_op[u] == OP_ROT ? !out_ctx[u].high : out_ctx[u].high;
      if (out_op[u] == OP_ROT) begin
        kind = out_ctx[u].flag ? KIND_PIVOT : KIND_ROW;
      end
      else begin
        kind = KIND_VECTOR;
      end
      out_link_tag[u] = {kind, out_ctx[u].tone, out_ctx[u].j};
      out_result[u] = out_valid[u] && out_ctx[u].result;
      out_result_data[u] = out_op[u] == OP_MAC ? out_passed[u] : out_stored[u];
    end
  end

  // write the stored elements back
  assign rot0_write_valid = rot0_out_valid && rot0_out_op != OP_MAC && !out_ctx[0].result;
  assign rot0_write_address = out_ctx[0].dest;
  assign rot1_write_valid = rot1_out_valid && rot1_out_op != OP_MAC && !out_ctx[1].result;
  assign rot1_write_address = out_ctx[1].dest;

  // Delay each passed vector element so that it leaves in the slot before its
  // own product's result. The column's X then leaves after all of its
  // elements, and the next column can start without waiting for it.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int d = 0; d < PASS_STAGES; d++) begin
        pass_valid_q[d] <= 1'b0;
        pass_high_q[d] <= 1'b0;
        pass_tag_q[d] <= '0;
      end
    end
    else begin
      pass_valid_q[0] <= rot_issue_q[0] && rot_pass_q;
      pass_high_q[0] <= rot_ctx_q.high;
      pass_tag_q[0] <= {KIND_VECTOR, rot_ctx_q.tone, rot_ctx_q.j};
      for (int d = 1; d < PASS_STAGES; d++) begin
        pass_valid_q[d] <= pass_valid_q[d-1];
        pass_high_q[d] <= pass_high_q[d-1];
        pass_tag_q[d] <= pass_tag_q[d-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    pass_data_q[0] <= rot_in_incoming;
    for (int d = 1; d < PASS_STAGES; d++) begin
      pass_data_q[d] <= pass_data_q[d-1];
    end
  end

  assign pass_valid = pass_valid_q[PASS_STAGES-1];
  assign pass_high = pass_high_q[PASS_STAGES-1];
  assign pass_data = pass_data_q[PASS_STAGES-1];
  assign vector_tag_out = pass_tag_q[PASS_STAGES-1];

  // form the direct link and result elements
  assign drain_vector = drain_issue_q && !mode_q && (drain_high_q || index_low != '0);
  assign drain_vector_tag = {KIND_VECTOR, drain_tone_q, drain_high_q ? index_high : index_low};
  assign drain_half = drain_high_q ? half_high_r + 5'(index_high) : half_low_r + 5'(index_low);
  assign drain_data = {16'h0000, result_read_data[31:16]};

  // merge the sources of each output
  always_comb begin
    fwd_out_next_valid = 1'b0;
    fwd_out_next_data = '0;
    fwd_out_next_tag = '0;
    ret_out_next_valid = 1'b0;
    ret_out_next_data = '0;
    ret_out_next_tag = '0;
    res_next_valid = 1'b0;
    res_next_data = '0;
    res_next_tag = '0;
    for (int u = 0; u < 2; u++) begin
      if (out_link[u] && out_east[u]) begin
        fwd_out_next_valid = 1'b1;
        fwd_out_next_data = fwd_out_next_data | out_passed[u];
        fwd_out_next_tag = fwd_out_next_tag | out_link_tag[u];
      end
      if (out_link[u] && !out_east[u]) begin
        ret_out_next_valid = 1'b1;
        ret_out_next_data = ret_out_next_data | out_passed[u];
        ret_out_next_tag = ret_out_next_tag | out_link_tag[u];
      end
      if (out_result[u]) begin
        res_next_valid = 1'b1;
        res_next_data = res_next_data | out_result_data[u];
        res_next_tag = res_next_tag | {out_ctx[u].tone, out_ctx[u].dest};
      end
    end
    if (pass_valid && pass_high) begin
      fwd_out_next_valid = 1'b1;
      fwd_out_next_data = fwd_out_next_data | pass_data;
      fwd_out_next_tag = fwd_out_next_tag | vector_tag_out;
    end
    if (pass_valid && !pass_high) begin
      ret_out_next_valid = 1'b1;
      ret_out_next_data = ret_out_next_data | pass_data;
      ret_out_next_tag = ret_out_next_tag | vector_tag_out;
    end
    if (drain_vector && drain_high_q) begin
      fwd_out_next_valid = 1'b1;
      fwd_out_next_data = fwd_out_next_data | drain_data;
      fwd_out_next_tag = fwd_out_next_tag | drain_vector_tag;
    end
    if (drain_vector && !drain_high_q) begin
      ret_out_next_valid = 1'b1;
      ret_out_next_data = ret_out_next_data | drain_data;
      ret_out_next_tag = ret_out_next_tag | drain_vector_tag;
    end
    if (drain_issue_q) begin
      res_next_valid = 1'b1;
      res_next_data = res_next_data | drain_data;
      res_next_tag = res_next_tag | {drain_tone_q, drain_half};
    end
    if (flags_issue_q) begin
      res_next_valid = 1'b1;
      res_next_data = res_next_data | {30'd0, flags_data_q};
      res_next_tag = res_next_tag | {flags_tone_q, FLAGS_HALF};
    end
  end

  assign res_next_flags = flags_issue_q;

  // register the outputs
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fwd_out_valid <= 1'b0;
      fwd_out_tag <= '0;
      ret_out_valid <= 1'b0;
      ret_out_tag <= '0;
      res_valid <= 1'b0;
      res_tag <= '0;
      sts_busy <= 1'b0;
    end
    else begin
      fwd_out_valid <= fwd_out_next_valid;
      fwd_out_tag <= fwd_out_next_tag;
      ret_out_valid <= ret_out_next_valid;
      ret_out_tag <= ret_out_next_tag;
      res_valid <= res_next_valid;
      res_tag <= res_next_tag;
      sts_busy <= busy_next;
    end
  end

  always_ff @(posedge clk) begin
    fwd_out_data <= fwd_out_next_data;
    ret_out_data <= ret_out_next_data;
    res_data <= res_next_data;
  end

  // report a tone in the tile
  assign busy_next = tone_active[0] || tone_active[1]
                     || fwd_link_valid || ret_link_valid
                     || fwd_pivot_count != '0 || fwd_row_count != '0 || fwd_vector_count != '0
                     || ret_pivot_count != '0 || ret_row_count != '0 || ret_vector_count != '0
                     || coef_count != '0 || bnd_busy || bnd_issue_q || job_state != JOB_IDLE
                     || inflight[0] != '0 || inflight[1] != '0
                     || drain_pending[0] || drain_pending[1]
                     || back_pending[0] || back_pending[1];

  // Track the owner of every register-file entry for the checks below. Nothing
  // else reads these registers, so synthesis removes them.
  localparam int ENTRIES = 25;

  logic [4:0] entry_owner [ENTRIES];
  logic entry_live [ENTRIES];
  logic [2:0] expected_j [2];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int e = 0; e < ENTRIES; e++) begin
        entry_owner[e] <= '0;
        entry_live[e] <= 1'b0;
      end
    end
    else begin
      if (rot_issue_q[0] && rot0_read_address < 5'(ENTRIES)) begin
        assert (entry_live[rot0_read_address] && entry_owner[rot0_read_address] == rot_ctx_q.tone)
          else $error("pce_tctl: entry %0d read for tone %0d holds tone %0d", rot0_read_address, rot_ctx_q.tone, entry_owner[rot0_read_address]);
        if (rot_read_last_q[0]) begin
          entry_live[rot0_read_address] <= 1'b0;
        end
      end
      if (rot_issue_q[1] && rot1_read_address < 5'(ENTRIES)) begin
        assert (entry_live[rot1_read_address] && entry_owner[rot1_read_address] == rot_ctx_q.tone)
          else $error("pce_tctl: entry %0d read for tone %0d holds tone %0d", rot1_read_address, rot_ctx_q.tone, entry_owner[rot1_read_address]);
        if (rot_read_last_q[1]) begin
          entry_live[rot1_read_address] <= 1'b0;
        end
      end
      if (bnd_issue_q && !bnd_absorb_q) begin
        assert (entry_live[bnd_read_address] && entry_owner[bnd_read_address] == bnd_ctx_q.tone)
          else $error("pce_tctl: diagonal %0d read for tone %0d holds tone %0d", bnd_read_address, bnd_ctx_q.tone, entry_owner[bnd_read_address]);
      end
      if (drain_issue_q) begin
        assert (entry_live[result_read_address] && entry_owner[result_read_address] == drain_tone_q)
          else $error("pce_tctl: diagonal %0d drained for tone %0d holds tone %0d", result_read_address, drain_tone_q, entry_owner[result_read_address]);
        entry_live[result_read_address] <= 1'b0;
      end
      if (rot0_write_valid) begin
        assert (!(entry_live[rot0_write_address] && entry_owner[rot0_write_address] != out_ctx[0].tone))
          else $error("pce_tctl: entry %0d written by tone %0d while tone %0d needs it", rot0_write_address, out_ctx[0].tone, entry_owner[rot0_write_address]);
        entry_owner[rot0_write_address] <= out_ctx[0].tone;
        entry_live[rot0_write_address] <= 1'b1;
      end
      if (rot1_write_valid) begin
        assert (!(entry_live[rot1_write_address] && entry_owner[rot1_write_address] != out_ctx[1].tone))
          else $error("pce_tctl: entry %0d written by tone %0d while tone %0d needs it", rot1_write_address, out_ctx[1].tone, entry_owner[rot1_write_address]);
        entry_owner[rot1_write_address] <= out_ctx[1].tone;
        entry_live[rot1_write_address] <= 1'b1;
      end
      if (bnd_write_valid) begin
        assert (!(entry_live[bnd_write_address] && entry_owner[bnd_write_address] != bnd_done_ctx.tone))
          else $error("pce_tctl: diagonal %0d written by tone %0d while tone %0d needs it", bnd_write_address, bnd_done_ctx.tone, entry_owner[bnd_write_address]);
        entry_owner[bnd_write_address] <= bnd_done_ctx.tone;
        entry_live[bnd_write_address] <= 1'b1;
      end
    end
  end

  // check the visit order of each row
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      expected_j[0] <= '0;
      expected_j[1] <= '0;
    end
    else if (bnd_issue_q) begin
      if (bnd_absorb_q) begin
        expected_j[bnd_ctx_q.high] <= bnd_ctx_q.j + 3'd1;
      end
      else begin
        assert (bnd_ctx_q.j == expected_j[bnd_ctx_q.high])
          else $error("pce_tctl: row %0d visited by row %0d out of order", bnd_ctx_q.high, bnd_ctx_q.j);
        expected_j[bnd_ctx_q.high] <= bnd_ctx_q.j + 3'd1;
      end
    end
  end

  // check queues, ports and units
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(coef_push && !coef_pop && coef_count == 3'(COEF_DEPTH)))
        else $error("pce_tctl: coefficient queue overflow");
      assert (!(bnd_in_valid && bnd_busy))
        else $error("pce_tctl: boundary visit started while busy");
      assert (!(rot0_in_valid && !rot0_in_ready))
        else $error("pce_tctl: rotation unit 0 started while not ready");
      assert (!(rot1_in_valid && !rot1_in_ready))
        else $error("pce_tctl: rotation unit 1 started while not ready");
      assert (!((rot0_out_valid || rot1_out_valid || pass_valid) && !output_mask[0]))
        else $error("pce_tctl: unit output outside its reserved slot");
      assert (32'(out_link[0] && out_east[0]) + 32'(out_link[1] && out_east[1])
              + 32'(pass_valid && pass_high) + 32'(drain_vector && drain_high_q) <= 1)
        else $error("pce_tctl: two drivers of fwd_out in one cycle");
      assert (32'(out_link[0] && !out_east[0]) + 32'(out_link[1] && !out_east[1])
              + 32'(pass_valid && !pass_high) + 32'(drain_vector && !drain_high_q) <= 1)
        else $error("pce_tctl: two drivers of ret_out in one cycle");
      assert (32'(out_result[0]) + 32'(out_result[1]) + 32'(drain_issue_q) + 32'(flags_issue_q) <= 1)
        else $error("pce_tctl: two drivers of the result port in one cycle");
      assert (!(fwd_link_valid && index_low == '0 && fwd_tag_q[9:8] == KIND_VECTOR))
        else $error("pce_tctl: vector element for row 7 on fwd_in");
      assert (!(rot_issue_q[0] && rot_in_op == OP_MAC && rot_pop_q
                && (rot_source_q == SOURCE_FWD_VECTOR ? fwd_vector_tag : ret_vector_tag) != {rot_ctx_q.tone, rot_ctx_q.j}))
        else $error("pce_tctl: vector element of another tone or column");
      assert (!(bnd_out_valid && bnd_done_ctx.final_visit && drain_pending[bnd_done_ctx.high]))
        else $error("pce_tctl: final diagonal of row %0d before the last was drained", bnd_done_ctx.high);
      assert (!(job_state == JOB_RELEASE && !job_back && job_final && !mode_q && job_index != 3'd7 && back_pending[job_high]))
        else $error("pce_tctl: back-substitution of row %0d still running at the next final visit", job_high);
      for (int p = 0; p < 2; p++) begin
        assert (!(res_next_valid && !res_next_flags && res_next_tag[5] == 1'(p)
                  && result_count[p] != '0 && res_next_tag[9:5] != result_tone[p]))
          else $error("pce_tctl: results of two tones of one parity in the tile");
        assert (!(inflight[p] == '0 && ((rot0_out_valid && rot0_out_op != OP_MAC && out_ctx[0].high == 1'(p))
                                        || (rot1_out_valid && rot1_out_op != OP_MAC && out_ctx[1].high == 1'(p)))))
          else $error("pce_tctl: unit output of row %0d without an operation in flight", p);
      end
    end
  end

endmodule

// Boundary unit

module pce_bnd (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        in_valid,
  input  logic        in_absorb,
  input  logic        in_final,
  input  logic [15:0] in_r,
  input  logic [31:0] in_x,
  input  logic [15:0] in_ctx,
  output logic        out_valid,
  output logic [15:0] out_c,
  output logic [31:0] out_s,
  output logic [15:0] out_n,
  output logic [15:0] out_rq,
  output logic [15:0] out_u,
  output logic [3:0]  out_z,
  output logic        out_sat,
  output logic [15:0] out_ctx,
  output logic        busy
);

  localparam int BND_LATENCY = 20;

  localparam logic [15:0] ONE_Q14 = 16'd16384;
  localparam logic [15:0] MAX_Q12 = 16'd32767;

  logic signed [16:0] r_q;
  logic signed [16:0] re_q;
  logic signed [16:0] im_q;
  logic absorb_q;
  logic final_q;
  logic [15:0] ctx_q;

  logic [4:0] stage_valid;
  logic [1:0] coefficient_valid;

  logic signed [16:0] mul_a [3];
  logic signed [16:0] mul_b [3];
  logic signed [33:0] product [3];

  logic [31:0] energy_q;
  logic [31:0] radicand_q;
  logic [3:0] z_q;
  logic zero_q;
  logic [3:0] shift;
  logic [31:0] radicand;

  logic sqrt_done;
  logic [15:0] root;
  logic recip_done;
  logic [15:0] quotient;

  logic [15:0] norm;
  logic [15:0] norm_q;
  logic norm_sat_q;
  logic [15:0] u_value;
  logic [16:0] u_exact;
  logic [24:0] rq_wide;
  logic [15:0] rq_q;
  logic rq_sat_q;
  logic [15:0] u_q;
  logic [15:0] rounded [3];

  // capture the visit
  always_ff @(posedge clk) begin
    if (in_valid) begin
      // Force r to zero for an absorb, so the energy and c ignore the read data.
      r_q <= in_absorb ? '0 : 17'(signed'(in_r));
      re_q <= 17'(signed'(in_x[15:0]));
      im_q <= 17'(signed'(in_x[31:16]));
      absorb_q <= in_absorb;
      final_q <= in_final;
      ctx_q <= in_ctx;
    end
    else if (stage_valid[0]) begin
      // Negate x.im in place once its square has entered the multiplier. The
      // coefficient phase then forms -x.im * u directly.
      im_q <= -im_q;
    end
  end

  // step the pipeline
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid <= '0;
      coefficient_valid <= '0;
      out_valid <= 1'b0;
      busy <= 1'b0;
    end
    else begin
      stage_valid <= {stage_valid[3:0], in_valid};
      coefficient_valid <= {coefficient_valid[0], recip_done};
      out_valid <= coefficient_valid[1];
      if (in_valid) begin
        busy <= 1'b1;
      end
      else if (coefficient_valid[1]) begin
        busy <= 1'b0;
      end
    end
  end

  // share the multipliers between energy and coefficients
  assign mul_a[0] = r_q;
  assign mul_a[1] = re_q;
  assign mul_a[2] = im_q;

  for (genvar i = 0; i < 3; i++) begin : g_mul
    assign mul_b[i] = recip_done ? signed'({1'b0, quotient}) : mul_a[i];
    pce_mul u_mul (
      .clk(clk),
      .a(mul_a[i]),
      .b(mul_b[i]),
      .product(product[i])
    );
  end

  // sum the energy
  always_ff @(posedge clk) begin
    energy_q <= product[0][31:0] + product[1][31:0] + product[2][31:0];
  end

  // find the pair shift
  always_comb begin
    shift = 4'd15;
    for (int k = 14; k >= 0; k--) begin
      if (energy_q[31-2*k -: 2] != 2'b00) begin
        shift = 4'(k);
      end
    end
  end

  assign radicand = energy_q << {shift, 1'b0};

  // normalize the energy
  always_ff @(posedge clk) begin
    if (stage_valid[3]) begin
      radicand_q <= radicand;
      z_q <= shift;
      zero_q <= energy_q == '0;
    end
  end

  // take the root and its reciprocal
  pce_sqrt u_sqrt (
    .clk(clk),
    .rst_n(rst_n),
    .start(stage_valid[4]),
    .radicand(radicand_q),
    .done(sqrt_done),
    .busy(),
    .root(root)
  );

  pce_recip u_recip (
    .clk(clk),
    .rst_n(rst_n),
    .start(sqrt_done),
    .q(root),
    .done(recip_done),
    .busy(),
    .u(quotient)
  );

  // form the norm
  assign norm = root >> z_q;

  always_ff @(posedge clk) begin
    if (sqrt_done) begin
      norm_q <= norm[15] ? MAX_Q12 : norm;
      norm_sat_q <= norm[15];
    end
  end

  // form the Q3.12 reciprocal
  assign u_value = zero_q ? 16'hffff : quotient;

  // Use 2^16 for a root of exactly 2^15, where the truncated quotient is one
  // LSB short, so that a diagonal of 1.0 returns a reciprocal of 4096.
  assign u_exact = (root == 16'h8000) ? 17'h10000 : {1'b0, u_value};
  assign rq_wide = {u_exact, 8'h00} >> (4'd15 - z_q);

  always_ff @(posedge clk) begin
    if (recip_done) begin
      u_q <= u_value;
      rq_q <= (rq_wide[24:15] != '0) ? MAX_Q12 : rq_wide[15:0];
      rq_sat_q <= rq_wide[24:15] != '0;
    end
  end

  // round the coefficient products by 17 - z
  always_comb begin
    for (int i = 0; i < 3; i++) begin
      logic [33:0] shifted;
      logic [16:0] halved;
      shifted = 34'(product[i] >>> (5'd16 - 5'(z_q)));
      halved = shifted[16:0] + 17'd1;
      rounded[i] = halved[16:1];
    end
  end

  // register the results
  always_ff @(posedge clk) begin
    if (coefficient_valid[1]) begin
      out_c <= zero_q ? ONE_Q14 : rounded[0];
      out_s[15:0] <= zero_q ? (absorb_q ? ONE_Q14 : '0) : rounded[1];
      out_s[31:16] <= zero_q ? '0 : rounded[2];
      out_n <= norm_q;
      out_rq <= rq_q;
      out_u <= u_q;
      out_z <= z_q;
      out_sat <= norm_sat_q || (rq_sat_q && final_q);
      out_ctx <= ctx_q;
    end
  end

  // check the protocol
  assert property (@(posedge clk) disable iff (!rst_n) !(in_valid && busy))
    else $error("pce_bnd: in_valid while busy");

endmodule

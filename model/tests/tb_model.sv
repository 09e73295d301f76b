// Reference model self-test

module tb_model;
  import pce_model_pkg::*;

  localparam real LSB = 1.0 / 4096.0;

  // tolerances in LSB of Q3.12
  localparam real ORTHO_TOL = 16.0;
  localparam real FACTOR_TOL = 16.0;
  localparam real INVERSE_TOL = 24.0;

  int failures = 0;
  int checks = 0;
  int unsigned seed = 32'h2f6e_91c3;

  real hp_re[8][8];
  real hp_im[8][8];
  real qh_re[8][8];
  real qh_im[8][8];
  real side_re[8][8];
  real side_im[8][8];
  real prod_re[8][8];
  real prod_im[8][8];

  function automatic int unsigned next_random();
    seed = seed * 32'd1664525 + 32'd1013904223;
    return seed;
  endfunction

  // uniform integer in -span..span
  function automatic int random_span(int span);
    return int'((next_random() >> 8) % (2 * span + 1)) - span;
  endfunction

  function automatic real half_re(logic [31:0] half);
    return real'($signed(half[15:0])) * LSB;
  endfunction

  function automatic real half_im(logic [31:0] half);
    return real'($signed(half[31:16])) * LSB;
  endfunction

  function automatic logic [31:0] qh_half(tone_result_t result, int row, int col);
    if (row < 4) return result.halves[row][col];
    return result.halves[7 - row][8 + col];
  endfunction

  function automatic logic [31:0] side_half(tone_result_t result, int row, int m);
    if (row < 4) return result.halves[row][16 + m];
    return result.halves[7 - row][17 + row + m];
  endfunction

  function automatic real magnitude(real value_re, real value_im);
    return $sqrt(value_re * value_re + value_im * value_im);
  endfunction

  function automatic void check(bit condition, string message);
    checks++;
    if (!condition) begin
      failures++;
      $display("FAIL: %s", message);
    end
  endfunction

  function automatic cplx_t element(real value_re, real value_im);
    cplx_t value;
    value.re = 16'($rtoi(value_re * 4096.0));
    value.im = 16'($rtoi(value_im * 4096.0));
    return value;
  endfunction

  function automatic order_t identity_order();
    order_t order;
    for (int col = 0; col < 8; col++) order[col] = 3'(col);
    return order;
  endfunction

  function automatic matrix_t scaled_identity(real diagonal);
    matrix_t h;
    h = '0;
    for (int i = 0; i < 8; i++) h[i][i] = element(diagonal, 0.0);
    return h;
  endfunction

  // unpack Hp, Q^H and the R side of a result into the real arrays
  function automatic void unpack_result(matrix_t h, order_t order, tone_result_t result);
    for (int i = 0; i < 8; i++)
      for (int col = 0; col < 8; col++) begin
        hp_re[i][col] = real'($signed(h[i][order[col]].re)) * LSB;
        hp_im[i][col] = real'($signed(h[i][order[col]].im)) * LSB;
        qh_re[i][col] = half_re(qh_half(result, i, col));
        qh_im[i][col] = half_im(qh_half(result, i, col));
        side_re[i][col] = (col >= i) ? half_re(side_half(result, i, col - i)) : 0.0;
        side_im[i][col] = (col >= i) ? half_im(side_half(result, i, col - i)) : 0.0;
      end
  endfunction

  // prod = Q^H * Hp
  function automatic void project();
    for (int i = 0; i < 8; i++)
      for (int col = 0; col < 8; col++) begin
        prod_re[i][col] = 0.0;
        prod_im[i][col] = 0.0;
        for (int k = 0; k < 8; k++) begin
          prod_re[i][col] += qh_re[i][k] * hp_re[k][col] - qh_im[i][k] * hp_im[k][col];
          prod_im[i][col] += qh_re[i][k] * hp_im[k][col] + qh_im[i][k] * hp_re[k][col];
        end
      end
  endfunction

  // largest error of Q^H * Q against I, in LSB
  function automatic real ortho_error();
    real worst;
    real dot_re;
    real dot_im;
    worst = 0.0;
    for (int a = 0; a < 8; a++)
      for (int b = 0; b < 8; b++) begin
        dot_re = 0.0;
        dot_im = 0.0;
        for (int col = 0; col < 8; col++) begin
          dot_re += qh_re[a][col] * qh_re[b][col] + qh_im[a][col] * qh_im[b][col];
          dot_im += qh_im[a][col] * qh_re[b][col] - qh_re[a][col] * qh_im[b][col];
        end
        if (a == b) dot_re -= 1.0;
        worst = (magnitude(dot_re, dot_im) > worst) ? magnitude(dot_re, dot_im) : worst;
      end
    return worst / LSB;
  endfunction

  // largest error of D^-1 * Q^H * Hp against the unit triangle, in LSB (modulo results)
  function automatic real factor_error();
    real worst;
    real err_re;
    real err_im;
    worst = 0.0;
    project();
    for (int i = 0; i < 8; i++)
      for (int col = 0; col < 8; col++) begin
        err_re = side_re[i][i] * prod_re[i][col];
        err_im = side_re[i][i] * prod_im[i][col];
        if (col == i) err_re -= 1.0;
        if (col > i) begin
          err_re -= side_re[i][col];
          err_im -= side_im[i][col];
        end
        worst = (magnitude(err_re, err_im) > worst) ? magnitude(err_re, err_im) : worst;
      end
    return worst / LSB;
  endfunction

  // largest error of X * Q^H * Hp against I, in LSB (linear results)
  function automatic real inverse_error();
    real worst;
    real sum_re;
    real sum_im;
    worst = 0.0;
    project();
    for (int i = 0; i < 8; i++)
      for (int col = 0; col < 8; col++) begin
        sum_re = (i == col) ? -1.0 : 0.0;
        sum_im = 0.0;
        for (int k = i; k < 8; k++) begin
          sum_re += side_re[i][k] * prod_re[k][col] - side_im[i][k] * prod_im[k][col];
          sum_im += side_re[i][k] * prod_im[k][col] + side_im[i][k] * prod_re[k][col];
        end
        worst = (magnitude(sum_re, sum_im) > worst) ? magnitude(sum_re, sum_im) : worst;
      end
    return worst / LSB;
  endfunction

  function automatic matrix_t random_matrix();
    matrix_t h;
    for (int i = 0; i < 8; i++)
      for (int col = 0; col < 8; col++) begin
        h[i][col].re = 16'(random_span(1024));
        h[i][col].im = 16'(random_span(1024));
      end
    for (int i = 0; i < 8; i++) h[i][i].re = 16'(8192 + random_span(1024));
    return h;
  endfunction

  function automatic order_t random_order();
    order_t order;
    int pick;
    logic [2:0] keep;
    order = identity_order();
    for (int col = 7; col > 0; col--) begin
      pick = int'((next_random() >> 8) % (col + 1));
      keep = order[col];
      order[col] = order[pick];
      order[pick] = keep;
    end
    return order;
  endfunction

  initial begin
    matrix_t h;
    order_t order;
    tone_result_t linear;
    tone_result_t modulo;
    tone_result_t scaled;
    coef_beats_t beats;
    ram_words_t words;
    real worst_ortho;
    real worst_factor;
    real worst_inverse;
    real error;
    real norm;
    int scale;
    bit agree;

    // check factorization and inverse on well-conditioned channels
    $display("random channels: Q^H Q = I, Q^H Hp = R, X R = I");
    worst_ortho = 0.0;
    worst_factor = 0.0;
    worst_inverse = 0.0;
    for (int trial = 0; trial < 40; trial++) begin
      order = random_order();
      h = random_matrix();
      linear = tone(h, order, 1'b0, 0);
      modulo = tone(h, order, 1'b1, 0);
      unpack_result(h, order, modulo);
      error = ortho_error();
      worst_ortho = (error > worst_ortho) ? error : worst_ortho;
      check(error <= ORTHO_TOL, $sformatf("trial %0d: Q^H Q off by %.1f LSB", trial, error));
      error = factor_error();
      worst_factor = (error > worst_factor) ? error : worst_factor;
      check(error <= FACTOR_TOL, $sformatf("trial %0d: Q^H Hp off U by %.1f LSB", trial, error));
      unpack_result(h, order, linear);
      error = inverse_error();
      worst_inverse = (error > worst_inverse) ? error : worst_inverse;
      check(error <= INVERSE_TOL, $sformatf("trial %0d: X R off I by %.1f LSB", trial, error));
      check(linear.flags == 2'b00 && modulo.flags == 2'b00,
            $sformatf("trial %0d: flags %b %b on a well-conditioned channel", trial, linear.flags,
                      modulo.flags));
      for (int k = 0; k < 4; k++)
        check(linear.halves[k][15:0] == modulo.halves[k][15:0],
              $sformatf("trial %0d: Q^H of tile %0d depends on the mode", trial, k));
    end
    $display("  worst errors: Q^H Q %.1f LSB, factor %.1f LSB, inverse %.1f LSB", worst_ortho,
             worst_factor, worst_inverse);

    // check output scaling against the unscaled results
    $display("output scaling");
    order = random_order();
    h = random_matrix();
    linear = tone(h, order, 1'b0, 0);
    for (scale = 1; scale < 8; scale++) begin
      scaled = tone(h, order, 1'b0, scale);
      agree = 1'b1;
      for (int k = 0; k < 4; k++)
        for (int half = 0; half < 26; half++) begin
          if (half < 16 || half == 25) begin
            if (scaled.halves[k][half] != linear.halves[k][half]) agree = 1'b0;
          end else begin
            error = half_re(scaled.halves[k][half]) * (2.0 ** scale) - half_re(linear.halves[k][half]);
            if (error > 0.5 * (2.0 ** scale) * LSB || error < -0.5 * (2.0 ** scale) * LSB) agree = 1'b0;
            error = half_im(scaled.halves[k][half]) * (2.0 ** scale) - half_im(linear.halves[k][half]);
            if (error > 0.5 * (2.0 ** scale) * LSB || error < -0.5 * (2.0 ** scale) * LSB) agree = 1'b0;
          end
        end
      check(agree, $sformatf("SCALE %0d does not divide only the R side by 2^SCALE", scale));
    end

    // check the ordered identity
    $display("ordered identity, columns 0 and 1 swapped");
    h = scaled_identity(1.0);
    order = identity_order();
    order[0] = 3'd1;
    order[1] = 3'd0;
    linear = tone(h, order, 1'b0, 0);
    modulo = tone(h, order, 1'b1, 0);
    check(modulo.flags == 2'b00 && linear.flags == 2'b00,
          $sformatf("ordered identity flags %b %b, expected clear", modulo.flags, linear.flags));
    unpack_result(h, order, modulo);
    project();
    for (int i = 0; i < 8; i++)
      for (int col = 0; col < 8; col++) begin
        check(prod_re[i][col] == ((i == col) ? 1.0 : 0.0) && prod_im[i][col] == 0.0,
              $sformatf("ordered identity: R[%0d][%0d] = %f, %f", i, col, prod_re[i][col],
                        prod_im[i][col]));
        if (col > i)
          check(side_re[i][col] == 0.0 && side_im[i][col] == 0.0,
                $sformatf("ordered identity: U[%0d][%0d] not zero", i, col));
      end
    for (int i = 0; i < 8; i++)
      check(side_re[i][i] > 1.0 - 1.5 * LSB && side_re[i][i] <= 1.0,
            $sformatf("ordered identity: 1/r[%0d] = %f", i, side_re[i][i]));

    // check a small diagonal in modulo mode
    $display("small diagonal, modulo mode");
    h = scaled_identity(1.0);
    h[3][3] = element(0.1, 0.0);
    modulo = tone(h, identity_order(), 1'b1, 0);
    check(modulo.flags == 2'b01, $sformatf("small diagonal flags %b, expected SAT", modulo.flags));
    check(modulo.halves[3][25][1:0] == 2'b01 && modulo.halves[0][25][1:0] == 2'b00,
          "small diagonal: SAT not in tile 3 alone");
    check(modulo.halves[3][16] == 32'h0000_7fff,
          $sformatf("small diagonal: 1/r[3] = %h, expected 7fff", modulo.halves[3][16]));

    // check a column of norm above 8
    $display("column of four elements 4+4j");
    h = scaled_identity(1.0);
    for (int i = 0; i < 4; i++) h[i][0] = element(4.0, 4.0);
    modulo = tone(h, identity_order(), 1'b1, 0);
    check(modulo.flags[FLAG_SAT], $sformatf("4+4j column flags %b, expected SAT", modulo.flags));
    check(modulo.halves[0][25][FLAG_SAT], "4+4j column: SAT not in tile 0");

    // check the zero channel
    $display("zero channel");
    h = '0;
    linear = tone(h, identity_order(), 1'b0, 0);
    check(linear.flags[FLAG_SINGULAR], $sformatf("zero channel flags %b, expected SINGULAR",
                                                linear.flags));
    for (int k = 0; k < 4; k++)
      check(linear.halves[k][25][FLAG_SINGULAR], $sformatf("zero channel: tile %0d not SINGULAR", k));

    // check a tiny first pivot: every Q^H row keeps unit norm
    $display("near-diagonal channel with column 1 first, pivot 1+1j LSB");
    h = scaled_identity(1.0);
    h[0][1].re = 16'sd1;
    h[0][1].im = 16'sd1;
    order = identity_order();
    order[0] = 3'd1;
    order[1] = 3'd0;
    modulo = tone(h, order, 1'b1, 0);
    unpack_result(h, order, modulo);
    for (int i = 0; i < 8; i++) begin
      norm = 0.0;
      for (int col = 0; col < 8; col++)
        norm += qh_re[i][col] * qh_re[i][col] + qh_im[i][col] * qh_im[i][col];
      norm = $sqrt(norm);
      if (i == 0) $display("  norm of Q^H row 0 = %.8f (Q^H[0][0] = %h, Q^H[0][1] = %h)", norm,
                           qh_half(modulo, 0, 0), qh_half(modulo, 0, 1));
      check(norm > 1.0 - 4.0 * LSB && norm < 1.0 + 4.0 * LSB,
            $sformatf("tiny pivot: Q^H row %0d norm %.6f", i, norm));
    end
    error = factor_error();
    $display("  Q^H Hp off U by %.1f LSB", error);
    check(error <= FACTOR_TOL, $sformatf("tiny pivot: Q^H Hp off U by %.1f LSB", error));

    // check one off-diagonal inverse: r00 = 4, r01 = 6, r11 = 0.5
    $display("triangle r00 = 4, r01 = 6, r11 = 0.5");
    h = scaled_identity(1.0);
    h[0][0] = element(4.0, 0.0);
    h[0][1] = element(6.0, 0.0);
    h[1][1] = element(0.5, 0.0);
    linear = tone(h, identity_order(), 1'b0, 0);
    $display("  X01 = %.6f, X11 = %.6f, X00 = %.6f", half_re(linear.halves[0][17]),
             half_re(linear.halves[1][16]), half_re(linear.halves[0][16]));
    check(half_re(linear.halves[0][17]) > -3.0 - 4.0 * LSB && half_re(linear.halves[0][17]) < -3.0 + 4.0 * LSB,
          $sformatf("X01 = %f, expected -3.0", half_re(linear.halves[0][17])));
    check(linear.flags == 2'b00, $sformatf("triangle flags %b", linear.flags));

    // check the RAM words and beats against the half layout
    $display("RAM words and coefficient beats");
    order = random_order();
    h = random_matrix();
    linear = tone(h, order, 1'b0, 3);
    words = ram_words(linear);
    beats = coef_beats(linear);
    agree = 1'b1;
    for (int k = 0; k < 4; k++)
      for (int half = 0; half < 26; half++)
        if (words[k][half / 2][32 * (half % 2) +: 32] != linear.halves[k][half]) agree = 1'b0;
    for (int w = 0; w < 13; w++)
      for (int k = 0; k < 4; k++)
        if (beats[2 * w + k / 2][64 * (k % 2) +: 64] != words[k][w]) agree = 1'b0;
    check(agree, "RAM words or beats do not follow the half layout");
    check(beats[25][127:96] == linear.halves[3][25] && beats[24][31:0] == linear.halves[0][24],
          "last beats do not hold the last halves of tiles 0 and 3");

    $display("%0d checks, %0d failures", checks, failures);
    if (failures != 0) $fatal(1, "MODEL SELF-TEST FAIL");
    $display("MODEL SELF-TEST PASS");
    $finish;
  end

endmodule

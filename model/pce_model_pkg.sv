// Lehigh-PCE reference model

package pce_model_pkg;

  // complex Q3.12 element, I in bits 15:0 and Q in bits 31:16
  typedef struct packed {
    logic signed [15:0] im;
    logic signed [15:0] re;
  } cplx_t;

  // estimate H[row][column] and ORDER (bits 3c+2:3c hold the source of column c)
  typedef cplx_t [7:0][7:0] matrix_t;
  typedef logic [7:0][2:0] order_t;

  // results of one tone: halves[tile][half], flags bit 0 SAT and bit 1 SINGULAR
  typedef struct packed {
    logic [3:0][25:0][31:0] halves;
    logic [1:0] flags;
  } tone_result_t;

  // output RAM words[ram][word] and coefficient beats of one tone
  typedef logic [3:0][12:0][63:0] ram_words_t;
  typedef logic [25:0][127:0] coef_beats_t;

  localparam longint ONE = 4096;
  localparam int FLAG_SAT = 0;
  localparam int FLAG_SINGULAR = 1;

  // round to nearest, ties toward plus infinity
  function automatic longint rnd(longint value, int shift);
    if (shift <= 0) return value;
    return (value + (longint'(1) <<< (shift - 1))) >>> shift;
  endfunction

  // clamp to 16 bits and note the clamp
  function automatic longint sat(longint value, inout bit flag);
    if (value > 32767) begin
      flag = 1'b1;
      return 32767;
    end
    if (value < -32768) begin
      flag = 1'b1;
      return -32768;
    end
    return value;
  endfunction

  // truncated square root of a value below 2^32
  function automatic longint isqrt(longint value);
    longint root;
    longint trial;
    root = 0;
    for (int b = 15; b >= 0; b--) begin
      trial = root | (longint'(1) << b);
      if (trial * trial <= value) root = trial;
    end
    return root;
  endfunction

  // boundary unit: one visit from stored diagonal r and pivot x
  function automatic void boundary(input longint r, input longint x_re, input longint x_im,
                                   output longint c, output longint s_re, output longint s_im,
                                   output longint p_re, output longint p_im, output longint n,
                                   output longint rq, output longint u, output int z,
                                   output bit n_sat, output bit rq_sat);
    longint energy;
    longint scaled;
    longint q;
    int k;

    energy = r * r + x_re * x_re + x_im * x_im;
    n_sat = 1'b0;
    rq_sat = 1'b0;

    // zero energy gives the identity rotation and a saturated reciprocal
    if (energy == 0) begin
      c = 16384;
      s_re = 0;
      s_im = 0;
      p_re = 16384;
      p_im = 0;
      n = 0;
      u = 65535;
      z = 15;
      rq = 32767;
      rq_sat = 1'b1;
      return;
    end

    // normalize by an even shift
    z = 0;
    while (z < 15 && (energy << (2 * (z + 1))) < (longint'(1) << 32)) z++;
    scaled = energy << (2 * z);

    // root and reciprocal
    q = isqrt(scaled);
    u = ((longint'(1) << 31) - 1) / q;

    // norm and Q3.12 reciprocal
    n = q >> z;
    if (n > 32767) begin
      n = 32767;
      n_sat = 1'b1;
    end
    rq = (longint'(1) << (24 + z)) / q;
    if (rq > 32767) begin
      rq = 32767;
      rq_sat = 1'b1;
    end

    // coefficients, the absorb phase taking the same form as s
    k = 17 - z;
    c = rnd(r * u, k);
    s_re = rnd(x_re * u, k);
    s_im = rnd(-x_im * u, k);
    p_re = s_re;
    p_im = s_im;
  endfunction

  // rotate stored element e and incoming element x by (c, s)
  function automatic void rotate(input longint c, input longint s_re, input longint s_im,
                                 inout longint e_re, inout longint e_im,
                                 inout longint x_re, inout longint x_im, inout bit flag);
    longint r_re;
    longint r_im;
    longint y_re;
    longint y_im;

    r_re = sat(rnd(c * e_re + s_re * x_re - s_im * x_im, 14), flag);
    r_im = sat(rnd(c * e_im + s_re * x_im + s_im * x_re, 14), flag);
    y_re = sat(rnd(c * x_re - s_re * e_re - s_im * e_im, 14), flag);
    y_im = sat(rnd(c * x_im - s_re * e_im + s_im * e_re, 14), flag);
    e_re = r_re;
    e_im = r_im;
    x_re = y_re;
    x_im = y_im;
  endfunction

  // scale element y by phase p
  function automatic void absorb(input longint p_re, input longint p_im,
                                 inout longint y_re, inout longint y_im, inout bit flag);
    longint a_re;
    longint a_im;

    a_re = sat(rnd(p_re * y_re - p_im * y_im, 14), flag);
    a_im = sat(rnd(p_re * y_im + p_im * y_re, 14), flag);
    y_re = a_re;
    y_im = a_im;
  endfunction

  function automatic logic [31:0] pack(longint value_re, longint value_im);
    cplx_t element;
    element.re = value_re[15:0];
    element.im = value_im[15:0];
    return element;
  endfunction

  // output scaling of one R-side result
  function automatic logic [31:0] pack_scaled(longint value_re, longint value_im, int scale);
    return pack(rnd(value_re, scale), rnd(value_im, scale));
  endfunction

  // one tone of the engine
  function automatic tone_result_t tone(matrix_t h, order_t order, bit mode, int scale);
    longint r_re[8][8];
    longint r_im[8][8];
    longint q_re[8][8];
    longint q_im[8][8];
    longint x_re[8][8];
    longint x_im[8][8];
    longint n_row[8];
    longint rq_row[8];
    longint u_row[8];
    int z_row[8];
    bit sat_row[8];
    longint in_re[16];
    longint in_im[16];
    longint zero_re;
    longint zero_im;
    longint c;
    longint s_re;
    longint s_im;
    longint p_re;
    longint p_im;
    longint n;
    longint rq;
    longint u;
    int z;
    bit n_sat;
    bit rq_sat;
    longint sum_re;
    longint sum_im;
    int low;
    int high;
    tone_result_t result;

    for (int i = 0; i < 8; i++) begin
      sat_row[i] = 1'b0;
      for (int col = 0; col < 8; col++) begin
        r_re[i][col] = 0;
        r_im[i][col] = 0;
        q_re[i][col] = 0;
        q_im[i][col] = 0;
        x_re[i][col] = 0;
        x_im[i][col] = 0;
      end
    end

    // insert the rows of [Hp | I]
    for (int j = 0; j < 8; j++) begin

      // form incoming row j: R columns at 0..7, Q columns at 8..15
      for (int col = 0; col < 8; col++) begin
        in_re[col] = longint'($signed(h[j][order[col]].re));
        in_im[col] = longint'($signed(h[j][order[col]].im));
        in_re[8 + col] = (col == j) ? ONE : 0;
        in_im[8 + col] = 0;
      end

      // rotate against rows 0 to j-1
      for (int i = 0; i < j; i++) begin
        boundary(r_re[i][i], in_re[i], in_im[i], c, s_re, s_im, p_re, p_im, n, rq, u, z, n_sat, rq_sat);
        sat_row[i] |= n_sat | (rq_sat && j == 7);
        for (int col = i + 1; col < 8; col++)
          rotate(c, s_re, s_im, r_re[i][col], r_im[i][col], in_re[col], in_im[col], sat_row[i]);

        // Q column j of the stored row is a structural zero
        for (int col = 0; col <= j; col++) begin
          if (col == j) begin
            q_re[i][col] = 0;
            q_im[i][col] = 0;
          end
          rotate(c, s_re, s_im, q_re[i][col], q_im[i][col], in_re[8 + col], in_im[8 + col],
                 sat_row[i]);
        end
        r_re[i][i] = n;
        r_im[i][i] = rq;
        u_row[i] = u;
        z_row[i] = z;
      end

      // absorb at row j
      boundary(0, in_re[j], in_im[j], c, s_re, s_im, p_re, p_im, n, rq, u, z, n_sat, rq_sat);
      sat_row[j] |= n_sat | (rq_sat && j == 7);
      for (int col = j + 1; col < 8; col++) begin
        absorb(p_re, p_im, in_re[col], in_im[col], sat_row[j]);
        r_re[j][col] = in_re[col];
        r_im[j][col] = in_im[col];
      end
      for (int col = 0; col <= j; col++) begin
        absorb(p_re, p_im, in_re[8 + col], in_im[8 + col], sat_row[j]);
        q_re[j][col] = in_re[8 + col];
        q_im[j][col] = in_im[8 + col];
      end
      r_re[j][j] = n;
      r_im[j][j] = rq;
      u_row[j] = u;
      z_row[j] = z;
    end

    // scale final rows to U
    for (int i = 0; i < 8; i++) begin
      n_row[i] = r_re[i][i];
      rq_row[i] = r_im[i][i];
      for (int col = i + 1; col < 8; col++) begin
        r_re[i][col] = sat(rnd(r_re[i][col] * u_row[i], 19 - z_row[i]), sat_row[i]);
        r_im[i][col] = sat(rnd(r_im[i][col] * u_row[i], 19 - z_row[i]), sat_row[i]);
      end
    end

    // back-substitute X from U
    if (!mode) begin
      for (int i = 7; i >= 0; i--) begin
        x_re[i][i] = rq_row[i];
        x_im[i][i] = 0;
        for (int j = i + 1; j < 8; j++) begin
          sum_re = 0;
          sum_im = 0;
          for (int k = i + 1; k <= j; k++) begin
            sum_re += r_re[i][k] * x_re[k][j] - r_im[i][k] * x_im[k][j];
            sum_im += r_re[i][k] * x_im[k][j] + r_im[i][k] * x_re[k][j];
          end
          x_re[i][j] = sat(rnd(-sum_re, 12), sat_row[i]);
          x_im[i][j] = sat(rnd(-sum_im, 12), sat_row[i]);
        end
      end
    end

    // place the results of each tile
    result = '0;
    for (int k = 0; k < 4; k++) begin
      low = k;
      high = 7 - k;
      for (int col = 0; col < 8; col++) begin
        result.halves[k][col] = pack(q_re[low][col], q_im[low][col]);
        result.halves[k][8 + col] = pack(q_re[high][col], q_im[high][col]);
      end
      for (int m = 0; m <= 7 - low; m++) begin
        if (m == 0) result.halves[k][16] = pack_scaled(rq_row[low], 0, scale);
        else if (mode) result.halves[k][16 + m] = pack_scaled(r_re[low][low + m], r_im[low][low + m], scale);
        else result.halves[k][16 + m] = pack_scaled(x_re[low][low + m], x_im[low][low + m], scale);
      end
      for (int m = 0; m <= 7 - high; m++) begin
        if (m == 0) result.halves[k][24 - k] = pack_scaled(rq_row[high], 0, scale);
        else if (mode) result.halves[k][24 - k + m] = pack_scaled(r_re[high][high + m], r_im[high][high + m], scale);
        else result.halves[k][24 - k + m] = pack_scaled(x_re[high][high + m], x_im[high][high + m], scale);
      end
      result.halves[k][25][FLAG_SAT] = sat_row[low] | sat_row[high];
      result.halves[k][25][FLAG_SINGULAR] = (n_row[low] == 0) || (n_row[high] == 0);
      result.flags |= result.halves[k][25][1:0];
    end
    return result;
  endfunction

  // output RAM words of one tone: word w holds halves 2w and 2w+1
  function automatic ram_words_t ram_words(tone_result_t result);
    ram_words_t words;
    for (int k = 0; k < 4; k++)
      for (int w = 0; w < 13; w++)
        words[k][w] = {result.halves[k][2 * w + 1], result.halves[k][2 * w]};
    return words;
  endfunction

  // coefficient beats of one tone: {ram1, ram0} then {ram3, ram2} for each word
  function automatic coef_beats_t coef_beats(tone_result_t result);
    ram_words_t words;
    coef_beats_t beats;
    words = ram_words(result);
    for (int w = 0; w < 13; w++) begin
      beats[2 * w] = {words[1][w], words[0][w]};
      beats[2 * w + 1] = {words[3][w], words[2][w]};
    end
    return beats;
  endfunction

  // estimate matrix from the 32 beats of a tone
  function automatic matrix_t matrix_from_beats(logic [31:0][63:0] beats);
    matrix_t h;
    for (int b = 0; b < 32; b++) begin
      h[b / 4][2 * (b % 4)] = beats[b][31:0];
      h[b / 4][2 * (b % 4) + 1] = beats[b][63:32];
    end
    return h;
  endfunction

endpackage

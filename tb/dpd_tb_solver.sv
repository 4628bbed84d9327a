// Fixed-point fold, back-substitution and update of the testbench.
`timescale 1ns/1ps

// The rows of one band are folded into R with the QR numerics of the
// specification, then solved and applied to a coefficient set. A class keeps
// the long loops compiled once.
class dpd_tb_solver;

  localparam int TERMS = 20;
  localparam int COLUMNS = 21;
  localparam longint ROTATION_ONE = 65536;

  longint r_re [TERMS][COLUMNS];
  longint r_im [TERMS][COLUMNS];
  longint row_i [COLUMNS];
  longint row_q [COLUMNS];
  longint seed [256];
  longint square [256];
  logic [31:0] updated [40];
  int terms;

  // Seeds with equal relative error at both ends of each interval
  function new();
    real low;
    real high;
    terms = TERMS;
    for (int index = 64; index < 256; index++) begin
      low = index / 256.0;
      high = (index + 1) / 256.0;
      seed[index] = longint'($rtoi(2.0 / ($sqrt(low) + $sqrt(high)) * 65536.0 + 0.5));
      square[index] = rnd(seed[index] * seed[index], 14);
    end
  endfunction

  function longint rnd(input longint value, input int shift);
    return (value + (longint'(1) << (shift - 1))) >>> shift;
  endfunction

  function longint clamp(input longint value, input int bits);
    longint high;
    high = (longint'(1) << (bits - 1)) - 1;
    return (value > high) ? high : (value < -high - 1) ? -high - 1 : value;
  endfunction

  function longint uclamp(input longint value, input int bits);
    longint high;
    high = (longint'(1) << bits) - 1;
    return (value > high) ? high : (value < 0) ? 0 : value;
  endfunction

  function void clear();
    for (int k = 0; k < terms; k++) begin
      for (int j = 0; j <= terms; j++) begin
        r_re[k][j] = 0;
        r_im[k][j] = 0;
      end
    end
  endfunction

  // ROW FORMING
  // taps[m] is the reference word at position 2n - m, error is {e_i, e_q}.
  function void form_row(input int band, input logic [63:0] taps [4], input logic [35:0] error);
    longint x_i, x_q, o_i, o_q, own, other;
    longint envelopes [5];
    for (int tap = 0; tap < 4; tap++) begin
      x_i = longint'($signed(taps[tap][32 * band + 16 +: 16]));
      x_q = longint'($signed(taps[tap][32 * band +: 16]));
      o_i = longint'($signed(taps[tap][32 * (1 - band) + 16 +: 16]));
      o_q = longint'($signed(taps[tap][32 * (1 - band) +: 16]));
      own = uclamp(rnd(x_i * x_i + x_q * x_q, 13), 18);
      other = uclamp(rnd(o_i * o_i + o_q * o_q, 13), 18);
      envelopes[1] = own;
      envelopes[2] = other;
      envelopes[3] = uclamp(rnd(own * own, 17), 18);
      envelopes[4] = uclamp(rnd(own * other, 17), 18);
      row_i[5 * tap] = 4 * x_i;
      row_q[5 * tap] = 4 * x_q;
      for (int k = 1; k < 5; k++) begin
        row_i[5 * tap + k] = clamp(rnd(4 * x_i * envelopes[k], 17), 18);
        row_q[5 * tap + k] = clamp(rnd(4 * x_q * envelopes[k], 17), 18);
      end
    end
    row_i[TERMS] = longint'($signed(error[35:18]));
    row_q[TERMS] = longint'($signed(error[17:0]));
  endfunction

  // Damping row k, 4 LAMBDA on the diagonal
  function void form_damping(input int k, input int lambda);
    for (int j = 0; j <= terms; j++) begin
      row_i[j] = 0;
      row_q[j] = 0;
    end
    row_i[k] = clamp(4 * longint'(lambda), 18);
  endfunction

  // BOUNDARY AND INTERNAL CELLS
  function void boundary(input int k, output longint c, output longint s_i, output longint s_q);
    longint r, r_coarse, total, normal, mantissa, newton;
    longint r_top, x_top_i, x_top_q, a, b_i, b_q;
    int shift;
    int half;
    int index;
    if (row_i[k] == 0 && row_q[k] == 0) begin
      c = ROTATION_ONE;
      s_i = 0;
      s_q = 0;
      return;
    end
    r = r_re[k][k];
    r_coarse = rnd(r, 8);
    total = r_coarse * r_coarse + row_i[k] * row_i[k] + row_q[k] * row_q[k];
    shift = 0;
    while (shift < 48 && !total[47 - shift]) begin
      shift++;
    end
    shift = shift & ~1;
    half = shift / 2;
    normal = total << shift;
    index = int'(normal >>> 40);
    mantissa = normal >>> 28;
    r_top = rnd(r_coarse << half, 5);
    x_top_i = rnd(row_i[k] << half, 5);
    x_top_q = rnd(row_q[k] << half, 5);
    newton = rnd((longint'(3) << 38) - mantissa * square[index], 20) + 1;
    a = rnd(r_top * seed[index], 17);
    b_i = rnd(x_top_i * seed[index], 17);
    b_q = rnd(x_top_q * seed[index], 17);
    c = clamp(rnd(a * newton, 21), 18);
    s_i = clamp(rnd(b_i * newton, 21), 18);
    s_q = clamp(rnd(b_q * newton, 21), 18);
    r_re[k][k] = clamp(rnd(c * r + ((s_i * row_i[k] + s_q * row_q[k]) << 8), 16), 32);
    r_im[k][k] = 0;
  endfunction

  function void rotate(input int k, input int j, input longint c, input longint s_i,
                       input longint s_q);
    longint re, im, short_re, short_im, x_i, x_q;
    re = r_re[k][j];
    im = r_im[k][j];
    x_i = row_i[j];
    x_q = row_q[j];
    short_re = rnd(re, 6);
    short_im = rnd(im, 6);
    r_re[k][j] = clamp(rnd(c * re + ((s_i * x_i + s_q * x_q) << 8), 16), 32);
    r_im[k][j] = clamp(rnd(c * im + ((s_i * x_q - s_q * x_i) << 8), 16), 32);
    row_i[j] = clamp(rnd(((c * x_i) << 2) - (s_i * short_re - s_q * short_im), 18), 18);
    row_q[j] = clamp(rnd(((c * x_q) << 2) - (s_i * short_im + s_q * short_re), 18), 18);
  endfunction

  // Steps before first are identities, since the row is zero there.
  function void fold(input int first);
    longint c, s_i, s_q;
    for (int k = first; k < terms; k++) begin
      boundary(k, c, s_i, s_q);
      for (int j = k + 1; j <= terms; j++) begin
        rotate(k, j, c, s_i, s_q);
      end
    end
  endfunction

  // BACK-SUBSTITUTION AND UPDATE
  function logic signed [127:0] wide(input longint value);
    logic signed [127:0] result;
    result = value;
    return result;
  endfunction

  function longint quotient(input logic signed [127:0] numerator, input longint denominator);
    logic [127:0] magnitude;
    logic signed [127:0] divisor;
    logic signed [127:0] result;
    divisor = wide(denominator < 0 ? -denominator : denominator);
    magnitude = (numerator < 0 ? -numerator : numerator) / divisor;
    result = ((numerator < 0) != (denominator < 0)) ? -$signed(magnitude) : $signed(magnitude);
    if (result > 128'sh7FFF_FFFF) begin
      return 64'sh7FFF_FFFF;
    end else if (result < -128'sh8000_0000) begin
      return -64'sh8000_0000;
    end
    return longint'(result);
  endfunction

  // Solves R d = z and writes band's terms of updated from the old set.
  function void apply_step(input int band, input int mu, input logic [31:0] old_set [40]);
    logic signed [127:0] numerator_re, numerator_im;
    longint d_re [TERMS];
    longint d_im [TERMS];
    longint c_i, c_q;
    for (int k = terms - 1; k >= 0; k--) begin
      numerator_re = wide(r_re[k][TERMS]) <<< 24;
      numerator_im = wide(r_im[k][TERMS]) <<< 24;
      for (int j = k + 1; j < terms; j++) begin
        numerator_re -= wide(r_re[k][j]) * wide(d_re[j]) - wide(r_im[k][j]) * wide(d_im[j]);
        numerator_im -= wide(r_re[k][j]) * wide(d_im[j]) + wide(r_im[k][j]) * wide(d_re[j]);
      end
      if (r_re[k][k] == 0) begin
        d_re[k] = 0;
        d_im[k] = 0;
      end else begin
        d_re[k] = quotient(numerator_re, r_re[k][k]);
        d_im[k] = quotient(numerator_im, r_re[k][k]);
      end
    end
    for (int term = 0; term < terms; term++) begin
      c_i = longint'($signed(old_set[20 * band + term][31:16]));
      c_q = longint'($signed(old_set[20 * band + term][15:0]));
      c_i = clamp(c_i - rnd(longint'(mu) * d_re[term], 25), 16);
      c_q = clamp(c_q - rnd(longint'(mu) * d_im[term], 25), 16);
      updated[20 * band + term] = {c_i[15:0], c_q[15:0]};
    end
  endfunction

endclass

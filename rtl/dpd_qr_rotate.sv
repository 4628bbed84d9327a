// Internal rotation cell of the Givens QR array.
module dpd_qr_rotate (
  input  logic               clk,
  input  logic signed [17:0] c,        // LSB 2^-16
  input  logic signed [17:0] s_i,
  input  logic signed [17:0] s_q,
  input  logic signed [31:0] r_re,     // LSB 2^-25
  input  logic signed [31:0] r_im,
  input  logic signed [17:0] x_i,      // LSB 2^-17
  input  logic signed [17:0] x_q,
  output logic signed [31:0] r_new_re, // six cycles after the inputs
  output logic signed [31:0] r_new_im,
  output logic signed [17:0] x_new_i,
  output logic signed [17:0] x_new_q
);

  // OPERANDS AND PRE-ADDS
  // The complex products s r and conj(s) x take three real multipliers
  // each, k1 = a (c + d), k2 = c (b - a), k3 = d (a + b), which give the
  // same integers as the four-multiplier form.
  logic signed [26:0] r_re_short;
  logic signed [26:0] r_im_short;

  assign r_re_short = 27'((33'(r_re) + 33'sd32) >>> 6);
  assign r_im_short = 27'((33'(r_im) + 33'sd32) >>> 6);

  logic signed [17:0] c_q;
  logic signed [17:0] s_i_q;
  logic signed [17:0] s_q_q;
  logic signed [31:0] r_re_q;
  logic signed [31:0] r_im_q;
  logic signed [17:0] x_i_q;
  logic signed [17:0] x_q_q;
  logic signed [26:0] short_re_q;      // r rounded to LSB 2^-19, for x' only
  logic signed [18:0] s_sum_q;         // s_i + s_q
  logic signed [27:0] short_diff_q;    // im - re
  logic signed [27:0] short_sum_q;     // re + im
  logic signed [18:0] s_diff_q;        // s_i - s_q
  logic signed [18:0] x_diff_q;        // x_q - x_i
  logic signed [18:0] x_sum_q;         // x_i + x_q

  always_ff @(posedge clk) begin
    c_q <= c;
    s_i_q <= s_i;
    s_q_q <= s_q;
    r_re_q <= r_re;
    r_im_q <= r_im;
    x_i_q <= x_i;
    x_q_q <= x_q;
    short_re_q <= r_re_short;
    s_sum_q <= 19'(s_i) + 19'(s_q);
    short_diff_q <= 28'(r_im_short) - 28'(r_re_short);
    short_sum_q <= 28'(r_re_short) + 28'(r_im_short);
    s_diff_q <= 19'(s_i) - 19'(s_q);
    x_diff_q <= 19'(x_q) - 19'(x_i);
    x_sum_q <= 19'(x_i) + 19'(x_q);
  end

  // OPERAND HALVES
  logic signed [15:0] r_re_high;
  logic signed [16:0] r_re_low;
  logic signed [15:0] r_im_high;
  logic signed [16:0] r_im_low;
  logic signed [13:0] short_re_high;
  logic signed [13:0] short_re_low;
  logic signed [14:0] short_diff_high;
  logic signed [13:0] short_diff_low;
  logic signed [14:0] short_sum_high;
  logic signed [13:0] short_sum_low;
  logic signed [8:0]  x_i_high;
  logic signed [9:0]  x_i_low;
  logic signed [8:0]  x_q_high;
  logic signed [9:0]  x_q_low;
  logic signed [9:0]  x_diff_high;
  logic signed [9:0]  x_diff_low;
  logic signed [9:0]  x_sum_high;
  logic signed [9:0]  x_sum_low;

  assign r_re_high = r_re_q[31:16];
  assign r_re_low = {1'b0, r_re_q[15:0]};
  assign r_im_high = r_im_q[31:16];
  assign r_im_low = {1'b0, r_im_q[15:0]};
  assign short_re_high = short_re_q[26:13];
  assign short_re_low = {1'b0, short_re_q[12:0]};
  assign short_diff_high = short_diff_q[27:13];
  assign short_diff_low = {1'b0, short_diff_q[12:0]};
  assign short_sum_high = short_sum_q[27:13];
  assign short_sum_low = {1'b0, short_sum_q[12:0]};
  assign x_i_high = x_i_q[17:9];
  assign x_i_low = {1'b0, x_i_q[8:0]};
  assign x_q_high = x_q_q[17:9];
  assign x_q_low = {1'b0, x_q_q[8:0]};
  assign x_diff_high = x_diff_q[18:9];
  assign x_diff_low = {1'b0, x_diff_q[8:0]};
  assign x_sum_high = x_sum_q[18:9];
  assign x_sum_low = {1'b0, x_sum_q[8:0]};

  // PARTIAL PRODUCTS
  logic signed [33:0] c_r_re_high;
  logic signed [34:0] c_r_re_low;
  logic signed [33:0] c_r_im_high;
  logic signed [34:0] c_r_im_low;
  logic signed [26:0] c_x_i_high;
  logic signed [27:0] c_x_i_low;
  logic signed [26:0] c_x_q_high;
  logic signed [27:0] c_x_q_low;
  logic signed [32:0] sr_k1_high;      // re (s_i + s_q)
  logic signed [32:0] sr_k1_low;
  logic signed [32:0] sr_k2_high;      // s_i (im - re)
  logic signed [31:0] sr_k2_low;
  logic signed [32:0] sr_k3_high;      // s_q (re + im)
  logic signed [31:0] sr_k3_low;
  logic signed [27:0] sx_k1_high;      // x_i (s_i - s_q)
  logic signed [28:0] sx_k1_low;
  logic signed [27:0] sx_k2_high;      // s_i (x_q - x_i)
  logic signed [27:0] sx_k2_low;
  logic signed [27:0] sx_k3_high;      // s_q (x_i + x_q)
  logic signed [27:0] sx_k3_low;

  always_ff @(posedge clk) begin
    c_r_re_high <= c_q * r_re_high;
    c_r_re_low <= c_q * r_re_low;
    c_r_im_high <= c_q * r_im_high;
    c_r_im_low <= c_q * r_im_low;
    c_x_i_high <= c_q * x_i_high;
    c_x_i_low <= c_q * x_i_low;
    c_x_q_high <= c_q * x_q_high;
    c_x_q_low <= c_q * x_q_low;
    sr_k1_high <= s_sum_q * short_re_high;
    sr_k1_low <= s_sum_q * short_re_low;
    sr_k2_high <= s_i_q * short_diff_high;
    sr_k2_low <= s_i_q * short_diff_low;
    sr_k3_high <= s_q_q * short_sum_high;
    sr_k3_low <= s_q_q * short_sum_low;
    sx_k1_high <= s_diff_q * x_i_high;
    sx_k1_low <= s_diff_q * x_i_low;
    sx_k2_high <= s_i_q * x_diff_high;
    sx_k2_low <= s_i_q * x_diff_low;
    sx_k3_high <= s_q_q * x_sum_high;
    sx_k3_low <= s_q_q * x_sum_low;
  end

  // ROTATION SUMS, LSB 2^-41 for r' and 2^-35 for x'
  // conj(s) x = (k1 + k3) + j (k1 + k2), s r = (k1 - k3) + j (k1 + k2)
  logic signed [51:0] r_re_sum;
  logic signed [51:0] r_im_sum;
  logic signed [45:0] x_i_sum;
  logic signed [45:0] x_q_sum;

  always_ff @(posedge clk) begin
    r_re_sum <= (52'(c_r_re_high) <<< 16) + 52'(c_r_re_low) + (52'(sx_k1_high) <<< 17) + (52'(sx_k1_low) <<< 8) + (52'(sx_k3_high) <<< 17) + (52'(sx_k3_low) <<< 8);
    r_im_sum <= (52'(c_r_im_high) <<< 16) + 52'(c_r_im_low) + (52'(sx_k1_high) <<< 17) + (52'(sx_k1_low) <<< 8) + (52'(sx_k2_high) <<< 17) + (52'(sx_k2_low) <<< 8);
    x_i_sum <= (46'(c_x_i_high) <<< 11) + (46'(c_x_i_low) <<< 2) - (46'(sr_k1_high) <<< 13) - 46'(sr_k1_low) + (46'(sr_k3_high) <<< 13) + 46'(sr_k3_low);
    x_q_sum <= (46'(c_x_q_high) <<< 11) + (46'(c_x_q_low) <<< 2) - (46'(sr_k1_high) <<< 13) - 46'(sr_k1_low) - (46'(sr_k2_high) <<< 13) - 46'(sr_k2_low);
  end

  // ROUNDING
  logic signed [35:0] r_re_round;
  logic signed [35:0] r_im_round;
  logic signed [27:0] x_i_round;
  logic signed [27:0] x_q_round;

  always_ff @(posedge clk) begin
    r_re_round <= 36'((r_re_sum + 52'sd32768) >>> 16);
    r_im_round <= 36'((r_im_sum + 52'sd32768) >>> 16);
    x_i_round <= 28'((x_i_sum + 46'sd131072) >>> 18);
    x_q_round <= 28'((x_q_sum + 46'sd131072) >>> 18);
  end

  // SATURATION
  function automatic logic signed [31:0] clamp_r(input logic signed [35:0] value);
    if (value > 36'sd2147483647) begin
      clamp_r = 32'sh7FFF_FFFF;
    end else if (value < -36'sd2147483648) begin
      clamp_r = 32'sh8000_0000;
    end else begin
      clamp_r = value[31:0];
    end
  endfunction

  function automatic logic signed [17:0] clamp_x(input logic signed [27:0] value);
    if (value > 28'sd131071) begin
      clamp_x = 18'sh1FFFF;
    end else if (value < -28'sd131072) begin
      clamp_x = 18'sh20000;
    end else begin
      clamp_x = value[17:0];
    end
  endfunction

  logic signed [31:0] r_re_clamp;
  logic signed [31:0] r_im_clamp;
  logic signed [17:0] x_i_clamp;
  logic signed [17:0] x_q_clamp;

  always_ff @(posedge clk) begin
    r_re_clamp <= clamp_r(r_re_round);
    r_im_clamp <= clamp_r(r_im_round);
    x_i_clamp <= clamp_x(x_i_round);
    x_q_clamp <= clamp_x(x_q_round);
  end

  // OUTPUT REGISTER
  always_ff @(posedge clk) begin
    r_new_re <= r_re_clamp;
    r_new_im <= r_im_clamp;
    x_new_i <= x_i_clamp;
    x_new_q <= x_q_clamp;
  end

endmodule

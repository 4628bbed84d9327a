// Boundary cell of the Givens QR array, giving c, s and the new diagonal.
module dpd_qr_boundary (
  input  logic               clk,
  input  logic        [31:0] r,        // diagonal, LSB 2^-25, never negative
  input  logic signed [17:0] x_i,      // LSB 2^-17
  input  logic signed [17:0] x_q,
  output logic signed [17:0] c,        // LSB 2^-16, nine cycles after the inputs
  output logic signed [17:0] s_i,
  output logic signed [17:0] s_q,
  output logic        [31:0] r_new     // ten cycles after the inputs
);

  localparam logic signed [17:0] ONE = 18'sd65536;

  // OPERAND PIPELINE
  logic        [30:0] r_pipe [1:8];
  logic signed [17:0] x_i_pipe [1:8];
  logic signed [17:0] x_q_pipe [1:8];
  logic               identity_pipe [1:7];

  always_ff @(posedge clk) begin
    r_pipe[1] <= r[30:0];
    x_i_pipe[1] <= x_i;
    x_q_pipe[1] <= x_q;
    identity_pipe[1] <= (x_i == 18'sd0) && (x_q == 18'sd0);
    for (int stage = 2; stage <= 8; stage++) begin
      r_pipe[stage] <= r_pipe[stage - 1];
      x_i_pipe[stage] <= x_i_pipe[stage - 1];
      x_q_pipe[stage] <= x_q_pipe[stage - 1];
    end
    for (int stage = 2; stage <= 7; stage++) begin
      identity_pipe[stage] <= identity_pipe[stage - 1];
    end
  end

  // SQUARES, PARTIAL PRODUCTS
  // r is rounded to the grid of x, rnd(r, 8) = r[30:8] + r[7], and its
  // square is taken as r[30:8]^2 + r[7] (2 r[30:8] + 1) to keep the adder
  // out of the multiplier stage.
  logic [23:0]        r_high_high;
  logic [22:0]        r_high_low;
  logic [21:0]        r_low_low;
  logic [23:0]        r_carry;
  logic signed [26:0] x_i_x_i_high;
  logic signed [27:0] x_i_x_i_low;
  logic signed [26:0] x_q_x_q_high;
  logic signed [27:0] x_q_x_q_low;

  always_ff @(posedge clk) begin
    r_high_high <= r[30:19] * r[30:19];
    r_high_low <= r[30:19] * r[18:8];
    r_low_low <= r[18:8] * r[18:8];
    r_carry <= r[7] ? {r[30:8], 1'b1} : 24'd0;
    x_i_x_i_high <= x_i * signed'(x_i[17:9]);
    x_i_x_i_low <= x_i * signed'({1'b0, x_i[8:0]});
    x_q_x_q_high <= x_q * signed'(x_q[17:9]);
    x_q_x_q_low <= x_q * signed'({1'b0, x_q[8:0]});
  end

  // SUM OF SQUARES, LSB 2^-34
  logic signed [47:0] total;
  logic signed [47:0] magnitude;
  logic        [23:0] r_coarse [2:3];

  assign magnitude = (48'(x_i_x_i_high) <<< 9) + 48'(x_i_x_i_low) + (48'(x_q_x_q_high) <<< 9) + 48'(x_q_x_q_low);

  always_ff @(posedge clk) begin
    total <= (48'(r_high_high) << 22) + (48'(r_high_low) << 12) + 48'(r_low_low) + 48'(r_carry) + magnitude;
    r_coarse[2] <= 24'(r_pipe[1][30:8]) + 24'(r_pipe[1][7]);
    r_coarse[3] <= r_coarse[2];
  end

  // EVEN NORMALIZE
  logic [4:0]  pairs;
  logic [47:0] normal;
  logic [19:0] mantissa;
  logic [4:0]  half;

  always_comb begin
    pairs = 5'd23;
    for (int pair = 0; pair < 24; pair++) begin
      if (total[2 * pair +: 2] != 2'b00) begin
        pairs = 5'(23 - pair);
      end
    end
  end

  assign normal = total << {pairs, 1'b0};

  always_ff @(posedge clk) begin
    mantissa <= normal[47:28];
    half <= pairs;
  end

  // TABLE SEED AND NORMALIZED OPERANDS
  logic        [16:0] table_seed;
  logic        [19:0] table_square;
  logic        [23:0] r_normal;
  logic signed [24:0] x_i_normal;
  logic signed [24:0] x_q_normal;
  logic        [16:0] seed;
  logic        [19:0] square;
  logic        [19:0] mantissa_q;
  logic        [19:0] r_top;
  logic signed [20:0] x_i_top;
  logic signed [20:0] x_q_top;

  dpd_qr_rsqrt_table u_table (
    .index  (mantissa[19:12]),
    .seed   (table_seed),
    .square (table_square)
  );

  assign r_normal = r_coarse[3] << half;
  assign x_i_normal = 25'(x_i_pipe[3]) <<< half;
  assign x_q_normal = 25'(x_q_pipe[3]) <<< half;

  always_ff @(posedge clk) begin
    seed <= table_seed;
    square <= table_square;
    mantissa_q <= mantissa;
    r_top <= 20'((25'(r_normal) + 25'd16) >> 5);
    x_i_top <= 21'((26'(x_i_normal) + 26'sd16) >>> 5);
    x_q_top <= 21'((26'(x_q_normal) + 26'sd16) >>> 5);
  end

  // NEWTON PARTIAL PRODUCTS
  logic        [29:0] t_high;
  logic        [29:0] t_low;
  logic        [28:0] a_high;
  logic        [27:0] a_low;
  logic signed [30:0] b_i_high;
  logic signed [29:0] b_i_low;
  logic signed [30:0] b_q_high;
  logic signed [29:0] b_q_low;

  always_ff @(posedge clk) begin
    t_high <= mantissa_q * square[19:10];
    t_low <= mantissa_q * square[9:0];
    a_high <= r_top * seed[16:8];
    a_low <= r_top * seed[7:0];
    b_i_high <= x_i_top * signed'({1'b0, seed[16:8]});
    b_i_low <= x_i_top * signed'({1'b0, seed[7:0]});
    b_q_high <= x_q_top * signed'({1'b0, seed[16:8]});
    b_q_low <= x_q_top * signed'({1'b0, seed[7:0]});
  end

  // NEWTON FACTOR AND SEEDED PRODUCTS, LSB 2^-18
  localparam logic signed [41:0] THREE = 42'sd3 <<< 38;

  logic signed [41:0] newton_sum;
  logic        [19:0] newton;
  logic        [19:0] a;
  logic signed [20:0] b_i;
  logic signed [20:0] b_q;

  assign newton_sum = THREE - (42'(t_high) << 10) - 42'(t_low) + 42'sd524288;

  // One LSB is added to h because the Newton step always lands low; this
  // cancels the mean error of c and s.
  always_ff @(posedge clk) begin
    newton <= 20'(newton_sum >>> 20) + 20'd1;
    a <= 20'(((38'(a_high) << 8) + 38'(a_low) + 38'd65536) >> 17);
    b_i <= 21'(((40'(b_i_high) <<< 8) + 40'(b_i_low) + 40'sd65536) >>> 17);
    b_q <= 21'(((40'(b_q_high) <<< 8) + 40'(b_q_low) + 40'sd65536) >>> 17);
  end

  // ROTATION PARTIAL PRODUCTS
  logic        [29:0] c_high;
  logic        [29:0] c_low;
  logic signed [30:0] s_i_high;
  logic signed [30:0] s_i_low;
  logic signed [30:0] s_q_high;
  logic signed [30:0] s_q_low;

  always_ff @(posedge clk) begin
    c_high <= a * newton[19:10];
    c_low <= a * newton[9:0];
    s_i_high <= b_i * signed'({1'b0, newton[19:10]});
    s_i_low <= b_i * signed'({1'b0, newton[9:0]});
    s_q_high <= b_q * signed'({1'b0, newton[19:10]});
    s_q_low <= b_q * signed'({1'b0, newton[9:0]});
  end

  // ROTATION, LSB 2^-16
  function automatic logic signed [17:0] clamp(input logic signed [22:0] value);
    if (value > 23'sd131071) begin
      clamp = 18'sh1FFFF;
    end else if (value < -23'sd131072) begin
      clamp = 18'sh20000;
    end else begin
      clamp = value[17:0];
    end
  endfunction

  logic signed [43:0] c_sum;
  logic signed [43:0] s_i_sum;
  logic signed [43:0] s_q_sum;
  logic signed [17:0] c_value;
  logic signed [17:0] s_i_value;
  logic signed [17:0] s_q_value;

  assign c_sum = (44'(c_high) << 10) + 44'(c_low) + 44'sd1048576;
  assign s_i_sum = (44'(s_i_high) <<< 10) + 44'(s_i_low) + 44'sd1048576;
  assign s_q_sum = (44'(s_q_high) <<< 10) + 44'(s_q_low) + 44'sd1048576;

  always_ff @(posedge clk) begin
    if (identity_pipe[7]) begin
      c_value <= ONE;
      s_i_value <= 18'sd0;
      s_q_value <= 18'sd0;
    end else begin
      c_value <= clamp(23'(c_sum >>> 21));
      s_i_value <= clamp(23'(s_i_sum >>> 21));
      s_q_value <= clamp(23'(s_q_sum >>> 21));
    end
  end

  // BROADCAST AND DIAGONAL PARTIAL PRODUCTS
  logic signed [32:0] c_r_high;
  logic signed [33:0] c_r_low;
  logic signed [26:0] s_i_x_i_high;
  logic signed [27:0] s_i_x_i_low;
  logic signed [26:0] s_q_x_q_high;
  logic signed [27:0] s_q_x_q_low;

  always_ff @(posedge clk) begin
    c <= c_value;
    s_i <= s_i_value;
    s_q <= s_q_value;
    c_r_high <= c_value * signed'({1'b0, r_pipe[8][30:16]});
    c_r_low <= c_value * signed'({1'b0, r_pipe[8][15:0]});
    s_i_x_i_high <= s_i_value * signed'(x_i_pipe[8][17:9]);
    s_i_x_i_low <= s_i_value * signed'({1'b0, x_i_pipe[8][8:0]});
    s_q_x_q_high <= s_q_value * signed'(x_q_pipe[8][17:9]);
    s_q_x_q_low <= s_q_value * signed'({1'b0, x_q_pipe[8][8:0]});
  end

  // NEW DIAGONAL, LSB 2^-25
  logic signed [51:0] diagonal_sum;
  logic signed [35:0] diagonal_round;

  assign diagonal_sum = (52'(c_r_high) <<< 16) + 52'(c_r_low) + ((52'(s_i_x_i_high) <<< 9) + 52'(s_i_x_i_low) + (52'(s_q_x_q_high) <<< 9) + 52'(s_q_x_q_low)) * 52'sd256 + 52'sd32768;
  assign diagonal_round = 36'(diagonal_sum >>> 16);

  always_ff @(posedge clk) begin
    if (diagonal_round > 36'sd2147483647) begin
      r_new <= 32'h7FFF_FFFF;
    end else begin
      r_new <= diagonal_round[31:0];
    end
  end

endmodule

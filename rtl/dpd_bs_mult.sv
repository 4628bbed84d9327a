// Signed 32 x 17 multiplier with registered operands, partial products and sum.
module dpd_bs_mult (
  input  logic               clk,
  input  logic signed [31:0] a,
  input  logic signed [16:0] b,
  output logic signed [48:0] product
);

  logic signed [31:0] a_q;
  logic signed [16:0] b_q;
  logic signed [40:0] partial_low;
  logic signed [40:0] partial_high;

  // OPERANDS
  always_ff @(posedge clk) begin
    a_q <= a;
    b_q <= b;
  end

  // PARTIAL PRODUCTS
  always_ff @(posedge clk) begin
    partial_low <= a_q * $signed({1'b0, b_q[7:0]});
    partial_high <= a_q * $signed(b_q[16:8]);
  end

  // SUM
  always_ff @(posedge clk) begin
    product <= (49'(partial_high) <<< 8) + 49'(partial_low);
  end

endmodule

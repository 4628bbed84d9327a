// Reset synchronizer that asserts and releases in its own clock.
module dpd_reset_sync (
  input  logic clk,
  input  logic rst_in_n,    // asynchronous
  output logic rst_out_n    // synchronous to clk
);

  logic [1:0] clear_q;
  logic [1:0] hold_q;

  // ASYNCHRONOUS CLEAR STAGES
  always_ff @(posedge clk or negedge rst_in_n) begin
    if (!rst_in_n) begin
      clear_q <= 2'b00;
    end else begin
      clear_q <= {clear_q[0], 1'b1};
    end
  end

  // PLAIN STAGES
  // These make the assertion synchronous as well as the release.
  always_ff @(posedge clk) begin
    hold_q <= {hold_q[0], clear_q[1]};
  end

  assign rst_out_n = hold_q[1];

endmodule

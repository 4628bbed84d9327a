// Multi-flop synchronizer for Gray pointers and toggles.
module dpd_sync #(
  parameter int STAGES = 2,
  parameter int WIDTH = 1,
  parameter bit USE_RESET = 1'b0,
  parameter logic [WIDTH-1:0] RESET_VALUE = '0
) (
  input  logic             clk,
  input  logic             rst_n,     // synchronous, used only with USE_RESET
  input  logic [WIDTH-1:0] data_in,   // from the other clock domain
  output logic [WIDTH-1:0] data_out
);

  logic [WIDTH-1:0] stage_q [STAGES];

  // FIRST STAGE
  // It takes no reset, so nothing but the crossing net reaches its D pin.
  always_ff @(posedge clk) begin
    stage_q[0] <= data_in;
  end

  // LATER STAGES
  for (genvar s = 1; s < STAGES; s++) begin : g_stage
    always_ff @(posedge clk) begin
      if (USE_RESET && !rst_n) begin
        stage_q[s] <= RESET_VALUE;
      end else begin
        stage_q[s] <= stage_q[s-1];
      end
    end
  end

  assign data_out = stage_q[STAGES-1];

endmodule

// Reference port receiver that pushes every clk_tx cycle into the reference FIFO.
module dpd_ref_rx (
  input  logic        clk_tx,
  input  logic        rst_n,
  input  logic [63:0] tx_ref_data,
  input  logic        tx_ref_valid,
  input  logic        fifo_full,
  output logic        fifo_push,
  output logic [65:0] fifo_data    // {fault, valid, data[63:0]}
);

  logic [63:0] ref_data_q;
  logic        ref_valid_q;
  logic        push_q;
  logic        overflow_q;

  // INPUT REGISTERS
  always_ff @(posedge clk_tx) begin
    ref_data_q <= tx_ref_data;
    ref_valid_q <= tx_ref_valid;
  end

  // PUSH
  // A word dropped on a full FIFO marks the next pushed word as faulty.
  always_ff @(posedge clk_tx) begin
    if (!rst_n) begin
      push_q <= 1'b0;
      overflow_q <= 1'b0;
    end else begin
      push_q <= 1'b1;
      if (push_q) begin
        overflow_q <= fifo_full;
      end
    end
  end

  assign fifo_push = push_q;
  assign fifo_data = {overflow_q, ref_valid_q, ref_data_q};

endmodule

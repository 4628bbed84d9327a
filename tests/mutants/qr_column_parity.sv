// Cell 0 of the two rotation cells holds an even column whenever it is valid.
module qr_column_parity (
  input logic       clk,
  input logic       valid,
  input logic [4:0] column
);
  always @(posedge clk) begin
    if (valid && column[0]) begin
      $error("QR PARITY: cell 0 valid with odd column %0d at %0t", column, $time);
    end
  end
endmodule

bind dpd_qr_array qr_column_parity u_column_parity (
  .clk    (clk),
  .valid  (cell_valid[0][CELL_DEPTH]),
  .column (cell_col[0][CELL_DEPTH])
);

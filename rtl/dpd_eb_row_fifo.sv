// Row element buffer between the basis pipeline and the row stream.
module dpd_eb_row_fifo #(
  parameter int WIDTH = 36,
  parameter int DEPTH = 8
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  input  logic             pop,
  output logic             not_empty,
  output logic [WIDTH-1:0] head
);

  localparam int ADDR_BITS = $clog2(DEPTH);

  logic [WIDTH-1:0]   memory [DEPTH];
  logic [ADDR_BITS:0] write_pointer_q;
  logic [ADDR_BITS:0] read_pointer_q;

  // POINTERS
  // The writer holds credits for every entry, so a push never finds it full.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer_q <= '0;
      read_pointer_q <= '0;
    end else begin
      if (push) begin
        write_pointer_q <= write_pointer_q + 1'b1;
      end
      if (pop && not_empty) begin
        read_pointer_q <= read_pointer_q + 1'b1;
      end
    end
  end

  // STORAGE
  always_ff @(posedge clk) begin
    if (push) begin
      memory[write_pointer_q[ADDR_BITS-1:0]] <= push_data;
    end
  end

  assign not_empty = write_pointer_q != read_pointer_q;
  assign head = memory[read_pointer_q[ADDR_BITS-1:0]];

endmodule

// Asynchronous FIFO with Gray-coded pointers.
module dpd_afifo #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 8,
  parameter int SYNC_STAGES = 2
) (
  // WRITE SIDE
  input  logic             wr_clk,
  input  logic             wr_rst_n,
  input  logic             wr_en,
  input  logic [WIDTH-1:0] wr_data,
  output logic             wr_full,

  // READ SIDE
  input  logic             rd_clk,
  input  logic             rd_rst_n,
  input  logic             rd_en,
  output logic [WIDTH-1:0] rd_data,
  output logic             rd_empty
);

  localparam int ADDR_BITS = $clog2(DEPTH);
  localparam int PTR_BITS = ADDR_BITS + 1;

  logic [WIDTH-1:0]    memory [DEPTH];

  logic [PTR_BITS-1:0] wr_bin_q;
  logic [PTR_BITS-1:0] wr_gray_q;
  logic [PTR_BITS-1:0] wr_bin_next;
  logic [PTR_BITS-1:0] wr_gray_next;
  logic [PTR_BITS-1:0] rd_gray_at_wr;
  logic                wr_push;
  logic                wr_full_q;

  logic [PTR_BITS-1:0] rd_bin_q;
  logic [PTR_BITS-1:0] rd_gray_q;
  logic [PTR_BITS-1:0] rd_bin_next;
  logic [PTR_BITS-1:0] rd_gray_next;
  logic [PTR_BITS-1:0] wr_gray_at_rd;
  logic                rd_pop;
  logic                rd_empty_q;

  // WRITE POINTER
  assign wr_push = wr_en & ~wr_full_q;
  assign wr_bin_next = wr_bin_q + PTR_BITS'(wr_push);
  assign wr_gray_next = wr_bin_next ^ (wr_bin_next >> 1);

  always_ff @(posedge wr_clk) begin
    if (!wr_rst_n) begin
      wr_bin_q <= '0;
      wr_gray_q <= '0;
      wr_full_q <= 1'b0;
    end else begin
      wr_bin_q <= wr_bin_next;
      wr_gray_q <= wr_gray_next;
      wr_full_q <= wr_gray_next == {~rd_gray_at_wr[PTR_BITS-1:PTR_BITS-2], rd_gray_at_wr[PTR_BITS-3:0]};
    end
  end

  assign wr_full = wr_full_q;

  // STORAGE
  always_ff @(posedge wr_clk) begin
    if (wr_push) begin
      memory[wr_bin_q[ADDR_BITS-1:0]] <= wr_data;
    end
  end

  // POINTER CROSSINGS
  dpd_sync #(
    .STAGES    (SYNC_STAGES),
    .WIDTH     (PTR_BITS),
    .USE_RESET (1'b1)
  ) u_sync_rd_gray (
    .clk      (wr_clk),
    .rst_n    (wr_rst_n),
    .data_in  (rd_gray_q),
    .data_out (rd_gray_at_wr)
  );

  dpd_sync #(
    .STAGES    (SYNC_STAGES),
    .WIDTH     (PTR_BITS),
    .USE_RESET (1'b1)
  ) u_sync_wr_gray (
    .clk      (rd_clk),
    .rst_n    (rd_rst_n),
    .data_in  (wr_gray_q),
    .data_out (wr_gray_at_rd)
  );

  // READ POINTER
  assign rd_pop = rd_en & ~rd_empty_q;
  assign rd_bin_next = rd_bin_q + PTR_BITS'(rd_pop);
  assign rd_gray_next = rd_bin_next ^ (rd_bin_next >> 1);

  always_ff @(posedge rd_clk) begin
    if (!rd_rst_n) begin
      rd_bin_q <= '0;
      rd_gray_q <= '0;
      rd_empty_q <= 1'b1;
    end else begin
      rd_bin_q <= rd_bin_next;
      rd_gray_q <= rd_gray_next;
      rd_empty_q <= rd_gray_next == wr_gray_at_rd;
    end
  end

  assign rd_empty = rd_empty_q;

  // READ DATA
  // The read side selects a word written in the other clock. The word is stable
  // because the write pointer that shows it has passed the synchronizer.
  assign rd_data = memory[rd_bin_q[ADDR_BITS-1:0]];

endmodule

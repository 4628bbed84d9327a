// Back-substitution unit with its solver on the gated clock and the coefficient store on the free clocks.
module dpd_back_sub (
  input  logic        clk,
  input  logic        clk_solve,
  input  logic        core_rst_n,
  input  logic        tx_rst_core_n,
  input  logic        clk_tx,
  input  logic        tx_rst_tx_n,
  input  logic        core_rst_tx_n,

  // SOLVE
  input  logic        solve_start,
  input  logic [15:0] mu,
  output logic        solve_done,
  output logic [1:0]  flag_zero_diag,

  // QR ARRAY READ
  output logic        bs_rd_en,
  output logic        bs_rd_band,
  output logic [4:0]  bs_rd_k,
  output logic [4:0]  bs_rd_j,
  input  logic [63:0] bs_rd_data,

  // COEFFICIENT WRITE
  input  logic        write_start,
  input  logic        store_write,
  input  logic        store_in_step,
  output logic        write_pending,
  output logic        write_done,
  output logic        in_step,
  output logic        flag_write_abandoned,

  // REGISTER ACCESS
  input  logic        coef_en,
  input  logic        coef_we,
  input  logic [5:0]  coef_idx,
  input  logic [31:0] coef_wdata,
  output logic [31:0] coef_rdata,

  // ACTUATOR PORT
  output logic [31:0] tx_coef_data,
  output logic [5:0]  tx_coef_addr,
  output logic        tx_coef_strobe,
  output logic        tx_coef_swap
);

  logic        start_toggle;
  logic        done_toggle;
  logic        done_seen;
  logic        solving;
  logic [5:0]  term_entry;
  logic        store_grant;
  logic [31:0] current_data;
  logic        pending_we;
  logic [31:0] pending_data;

  // SOLVE HANDSHAKE
  // Start and done pass between clk and clk_solve as toggles, so a strobe is
  // neither lost nor held while the solver clock is gated off.
  assign solving = start_toggle ^ done_toggle;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      start_toggle <= 1'b0;
      done_seen <= 1'b0;
      solve_done <= 1'b0;
    end else begin
      if (solve_start && !solving && !write_pending) begin
        start_toggle <= ~start_toggle;
      end
      done_seen <= done_toggle;
      solve_done <= done_toggle ^ done_seen;
    end
  end

  // SOLVER
  dpd_bs_solver u_solver (
    .clk            (clk_solve),
    .rst_n          (core_rst_n),
    .request        (solving),
    .done_toggle    (done_toggle),
    .mu             (mu),
    .flag_zero_diag (flag_zero_diag),
    .bs_rd_en       (bs_rd_en),
    .bs_rd_band     (bs_rd_band),
    .bs_rd_k        (bs_rd_k),
    .bs_rd_j        (bs_rd_j),
    .bs_rd_data     (bs_rd_data),
    .term_entry     (term_entry),
    .store_grant    (store_grant),
    .current_data   (current_data),
    .pending_we     (pending_we),
    .pending_data   (pending_data)
  );

  // STORE AND ACTUATOR PORT
  dpd_coef_tx u_coef_tx (
    .clk                  (clk),
    .core_rst_n           (core_rst_n),
    .tx_rst_core_n        (tx_rst_core_n),
    .clk_tx               (clk_tx),
    .tx_rst_tx_n          (tx_rst_tx_n),
    .core_rst_tx_n        (core_rst_tx_n),
    .write_start          (write_start),
    .store_write          (store_write),
    .store_in_step        (store_in_step),
    .solving              (solving),
    .write_pending        (write_pending),
    .write_done           (write_done),
    .in_step              (in_step),
    .flag_write_abandoned (flag_write_abandoned),
    .coef_en              (coef_en),
    .coef_we              (coef_we),
    .coef_idx             (coef_idx),
    .coef_wdata           (coef_wdata),
    .coef_rdata           (coef_rdata),
    .term_entry           (term_entry),
    .store_grant          (store_grant),
    .current_data         (current_data),
    .pending_we           (pending_we),
    .pending_data         (pending_data),
    .tx_coef_data         (tx_coef_data),
    .tx_coef_addr         (tx_coef_addr),
    .tx_coef_strobe       (tx_coef_strobe),
    .tx_coef_swap         (tx_coef_swap)
  );

endmodule

// Deneb-DPD top level with its units, SRAMs, reset synchronizers and clock gates.
module deneb_dpd #(
  parameter int ROT_CELLS = 2
) (
  // FEEDBACK, WEST
  input  logic        fb_clk,
  input  logic [6:0]  fb_lane,
  input  logic        fb_frame,
  input  logic        fb_rst_n,

  // ACTUATOR, NORTH
  input  logic        clk_tx,
  input  logic        tx_rst_n,
  input  logic [63:0] tx_ref_data,
  input  logic        tx_ref_valid,
  output logic [31:0] tx_coef_data,
  output logic [5:0]  tx_coef_addr,
  output logic        tx_coef_strobe,
  output logic        tx_coef_swap,

  // CORE CLOCK AND APB, SOUTH
  input  logic        clk_core,
  input  logic        rst_core_n,
  input  logic        pclk,
  input  logic        presetn,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,
  output logic        irq,

  // SCAN, SOUTH
  input  logic        scan_en,
  input  logic        scan_mode,
  input  logic [19:0] scan_in,
  output logic [19:0] scan_out
);

  // RESETS
  logic core_rst_n;
  logic fb_rst_core_n;
  logic tx_rst_core_n;
  logic fb_rst_fb_n;
  logic core_rst_fb_n;
  logic tx_rst_tx_n;
  logic core_rst_tx_n;
  logic apb_rst_n;
  logic core_rst_apb_n;
  logic any_core_reset;

  // GATED CLOCKS
  logic clk_err_basis;
  logic clk_qr;
  logic clk_solve;
  logic enable_err_basis;
  logic enable_qr;
  logic enable_solve;

  // STAGING, SHADOWS AND COMMANDS
  logic [9:0]   cfg_rows;
  logic [15:0]  cfg_lambda;
  logic [15:0]  cfg_mu;
  logic [31:0]  cfg_gain_0;
  logic [31:0]  cfg_gain_1;
  logic [15:0]  cfg_settle;
  logic [7:0]   cfg_iterations;
  logic         cfg_reuse_delay;
  logic         cmd_start;
  logic         cmd_stop;
  logic         cmd_store_write;
  logic         cmd_store_in_step;
  logic [9:0]   rows;
  logic [15:0]  lambda;
  logic [15:0]  mu;
  logic [31:0]  gain_0;
  logic [31:0]  gain_1;

  // SEQUENCING AND STATUS
  logic         cap_search_start;
  logic         window_start;
  logic [3:0]   delay;
  logic         eb_search_start;
  logic         fold_start;
  logic         solve_start;
  logic         write_start;
  logic         busy;
  logic [3:0]   phase;
  logic [15:0]  iter_count;
  logic         delay_valid;
  logic         iter_done;
  logic         iter_abandoned;
  logic         flag_capture_abandoned;
  logic         flag_start_refused;

  // CAPTURE
  logic         cap_busy;
  logic         cap_done;
  logic         cap_abandon;
  logic         stream_restart;
  logic         flag_ref_gap;
  logic         flag_align_range;
  logic         flag_stream_fault;
  logic [95:0]  prologue_0;
  logic [95:0]  prologue_1;
  logic         cap_ref_we;
  logic [7:0]   cap_ref_addr;
  logic [127:0] cap_ref_wdata_0;
  logic [127:0] cap_ref_wdata_1;
  logic         cap_fb_we;
  logic [7:0]   cap_fb_addr;
  logic [63:0]  cap_fb_wdata_0;
  logic [63:0]  cap_fb_wdata_1;

  // ERROR AND BASIS
  logic         search_done;
  logic [3:0]   found_delay;
  logic         eb_busy;
  logic         fold_rows_done;
  logic [31:0]  resid_0;
  logic [31:0]  resid_1;
  logic         eb_ref_ce;
  logic [7:0]   eb_ref_addr;
  logic         eb_fb_ce;
  logic [7:0]   eb_fb_addr;
  logic         eb_res_we;
  logic [7:0]   eb_res_addr;
  logic [127:0] eb_res_wdata;
  logic         row_valid;
  logic         row_ready;
  logic         row_band;
  logic [4:0]   row_col;
  logic [35:0]  row_data;

  // QR ARRAY
  logic         fold_done;
  logic [23:0]  fold_cycles;
  logic         qr_busy;
  logic         bs_rd_en;
  logic         bs_rd_band;
  logic [4:0]   bs_rd_k;
  logic [4:0]   bs_rd_j;
  logic [63:0]  bs_rd_data;
  logic [3:0]   r_ren;
  logic [27:0]  r_raddr;
  logic [255:0] r_rdata;
  logic [3:0]   r_wen;
  logic [27:0]  r_waddr;
  logic [255:0] r_wdata;

  // BACK-SUBSTITUTION AND STORE
  logic         solve_done;
  logic [1:0]   flag_zero_diag;
  logic         write_pending;
  logic         write_done;
  logic         in_step;
  logic         flag_write_abandoned;
  logic         coef_en;
  logic         coef_we;
  logic [5:0]   coef_idx;
  logic [31:0]  coef_wdata;
  logic [31:0]  coef_rdata;

  // RAM PORTS
  logic         ref_ce;
  logic         ref_we;
  logic [7:0]   ref_addr;
  logic [127:0] ref_rdata_0;
  logic [127:0] ref_rdata_1;
  logic         fb_ce;
  logic         fb_we;
  logic [7:0]   fb_addr;
  logic [63:0]  fb_rdata_0;
  logic [63:0]  fb_rdata_1;
  logic         res_ce;
  logic         res_we;
  logic [7:0]   res_addr;
  logic [127:0] res_rdata;
  logic         apb_res_ce;
  logic [7:0]   apb_res_addr;

  // RESET SYNCHRONIZERS
  dpd_reset_sync u_rst_core (
    .clk       (clk_core),
    .rst_in_n  (rst_core_n),
    .rst_out_n (core_rst_n)
  );

  dpd_reset_sync u_rst_fb_core (
    .clk       (clk_core),
    .rst_in_n  (fb_rst_n),
    .rst_out_n (fb_rst_core_n)
  );

  dpd_reset_sync u_rst_tx_core (
    .clk       (clk_core),
    .rst_in_n  (tx_rst_n),
    .rst_out_n (tx_rst_core_n)
  );

  dpd_reset_sync u_rst_fb (
    .clk       (fb_clk),
    .rst_in_n  (fb_rst_n),
    .rst_out_n (fb_rst_fb_n)
  );

  dpd_reset_sync u_rst_core_fb (
    .clk       (fb_clk),
    .rst_in_n  (rst_core_n),
    .rst_out_n (core_rst_fb_n)
  );

  dpd_reset_sync u_rst_tx (
    .clk       (clk_tx),
    .rst_in_n  (tx_rst_n),
    .rst_out_n (tx_rst_tx_n)
  );

  dpd_reset_sync u_rst_core_tx (
    .clk       (clk_tx),
    .rst_in_n  (rst_core_n),
    .rst_out_n (core_rst_tx_n)
  );

  dpd_reset_sync u_rst_apb (
    .clk       (pclk),
    .rst_in_n  (presetn),
    .rst_out_n (apb_rst_n)
  );

  dpd_reset_sync u_rst_core_apb (
    .clk       (pclk),
    .rst_in_n  (rst_core_n),
    .rst_out_n (core_rst_apb_n)
  );

  // CLOCK GATES
  // Every gate is held open while any clk_core reset is asserted, so the gated
  // units see edges for their synchronous reset.
  assign any_core_reset = ~core_rst_n | ~fb_rst_core_n | ~tx_rst_core_n;

  dpd_clock_gate u_cg_err_basis (
    .clk         (clk_core),
    .enable      (enable_err_basis | any_core_reset),
    .test_enable (scan_en),
    .gclk        (clk_err_basis)
  );

  dpd_clock_gate u_cg_qr (
    .clk         (clk_core),
    .enable      (enable_qr | any_core_reset),
    .test_enable (scan_en),
    .gclk        (clk_qr)
  );

  dpd_clock_gate u_cg_back_sub (
    .clk         (clk_core),
    .enable      (enable_solve | any_core_reset),
    .test_enable (scan_en),
    .gclk        (clk_solve)
  );

  // CAPTURE CONTROLLER
  dpd_capture u_capture (
    .clk_core          (clk_core),
    .core_rst_n        (core_rst_n),
    .fb_rst_core_n     (fb_rst_core_n),
    .tx_rst_core_n     (tx_rst_core_n),
    .fb_clk            (fb_clk),
    .fb_rst_fb_n       (fb_rst_fb_n),
    .core_rst_fb_n     (core_rst_fb_n),
    .clk_tx            (clk_tx),
    .tx_rst_tx_n       (tx_rst_tx_n),
    .core_rst_tx_n     (core_rst_tx_n),
    .fb_lane           (fb_lane),
    .fb_frame          (fb_frame),
    .tx_ref_data       (tx_ref_data),
    .tx_ref_valid      (tx_ref_valid),
    .search_start      (cap_search_start),
    .window_start      (window_start),
    .delay             (delay),
    .cap_busy          (cap_busy),
    .cap_done          (cap_done),
    .cap_abandon       (cap_abandon),
    .stream_restart    (stream_restart),
    .flag_ref_gap      (flag_ref_gap),
    .flag_align_range  (flag_align_range),
    .flag_stream_fault (flag_stream_fault),
    .prologue_0        (prologue_0),
    .prologue_1        (prologue_1),
    .ref_we            (cap_ref_we),
    .ref_addr          (cap_ref_addr),
    .ref_wdata_0       (cap_ref_wdata_0),
    .ref_wdata_1       (cap_ref_wdata_1),
    .fb_we             (cap_fb_we),
    .fb_addr           (cap_fb_addr),
    .fb_wdata_0        (cap_fb_wdata_0),
    .fb_wdata_1        (cap_fb_wdata_1)
  );

  // ERROR AND BASIS UNIT
  dpd_err_basis u_err_basis (
    .clk            (clk_err_basis),
    .rst_n          (core_rst_n),
    .search_start   (eb_search_start),
    .search_done    (search_done),
    .found_delay    (found_delay),
    .fold_start     (fold_start),
    .rows           (rows),
    .gain_0         (gain_0),
    .gain_1         (gain_1),
    .prologue_0     (prologue_0),
    .prologue_1     (prologue_1),
    .eb_busy        (eb_busy),
    .fold_rows_done (fold_rows_done),
    .resid_0        (resid_0),
    .resid_1        (resid_1),
    .ref_ce         (eb_ref_ce),
    .ref_addr       (eb_ref_addr),
    .ref_rdata_0    (ref_rdata_0),
    .ref_rdata_1    (ref_rdata_1),
    .fb_ce          (eb_fb_ce),
    .fb_addr        (eb_fb_addr),
    .fb_rdata_0     (fb_rdata_0),
    .fb_rdata_1     (fb_rdata_1),
    .res_we         (eb_res_we),
    .res_addr       (eb_res_addr),
    .res_wdata      (eb_res_wdata),
    .row_valid      (row_valid),
    .row_ready      (row_ready),
    .row_band       (row_band),
    .row_col        (row_col),
    .row_data       (row_data)
  );

  // GIVENS QR ARRAY
  dpd_qr_array #(
    .ROT_CELLS (ROT_CELLS)
  ) u_qr (
    .clk         (clk_qr),
    .rst_n       (core_rst_n),
    .fold_start  (fold_start),
    .rows        (rows),
    .lambda      (lambda),
    .row_valid   (row_valid),
    .row_ready   (row_ready),
    .row_band    (row_band),
    .row_col     (row_col),
    .row_data    (row_data),
    .fold_done   (fold_done),
    .fold_cycles (fold_cycles),
    .qr_busy     (qr_busy),
    .bs_rd_en    (bs_rd_en),
    .bs_rd_band  (bs_rd_band),
    .bs_rd_k     (bs_rd_k),
    .bs_rd_j     (bs_rd_j),
    .bs_rd_data  (bs_rd_data),
    .r_ren       (r_ren),
    .r_raddr     (r_raddr),
    .r_rdata     (r_rdata),
    .r_wen       (r_wen),
    .r_waddr     (r_waddr),
    .r_wdata     (r_wdata)
  );

  // BACK-SUBSTITUTION UNIT
  dpd_back_sub u_back_sub (
    .clk                  (clk_core),
    .clk_solve            (clk_solve),
    .core_rst_n           (core_rst_n),
    .tx_rst_core_n        (tx_rst_core_n),
    .clk_tx               (clk_tx),
    .tx_rst_tx_n          (tx_rst_tx_n),
    .core_rst_tx_n        (core_rst_tx_n),
    .solve_start          (solve_start),
    .mu                   (mu),
    .solve_done           (solve_done),
    .flag_zero_diag       (flag_zero_diag),
    .bs_rd_en             (bs_rd_en),
    .bs_rd_band           (bs_rd_band),
    .bs_rd_k              (bs_rd_k),
    .bs_rd_j              (bs_rd_j),
    .bs_rd_data           (bs_rd_data),
    .write_start          (write_start),
    .store_write          (cmd_store_write),
    .store_in_step        (cmd_store_in_step),
    .write_pending        (write_pending),
    .write_done           (write_done),
    .in_step              (in_step),
    .flag_write_abandoned (flag_write_abandoned),
    .coef_en              (coef_en),
    .coef_we              (coef_we),
    .coef_idx             (coef_idx),
    .coef_wdata           (coef_wdata),
    .coef_rdata           (coef_rdata),
    .tx_coef_data         (tx_coef_data),
    .tx_coef_addr         (tx_coef_addr),
    .tx_coef_strobe       (tx_coef_strobe),
    .tx_coef_swap         (tx_coef_swap)
  );

  // REGISTERS
  dpd_apb_regs u_apb (
    .pclk                   (pclk),
    .apb_rst_n              (apb_rst_n),
    .core_rst_apb_n         (core_rst_apb_n),
    .apb_psel               (apb_psel),
    .apb_penable            (apb_penable),
    .apb_pwrite             (apb_pwrite),
    .apb_paddr              (apb_paddr),
    .apb_pwdata             (apb_pwdata),
    .apb_prdata             (apb_prdata),
    .apb_pready             (apb_pready),
    .apb_pslverr            (apb_pslverr),
    .irq                    (irq),
    .clk_core               (clk_core),
    .core_rst_n             (core_rst_n),
    .cfg_rows               (cfg_rows),
    .cfg_lambda             (cfg_lambda),
    .cfg_mu                 (cfg_mu),
    .cfg_gain_0             (cfg_gain_0),
    .cfg_gain_1             (cfg_gain_1),
    .cfg_settle             (cfg_settle),
    .cfg_iterations         (cfg_iterations),
    .cfg_reuse_delay        (cfg_reuse_delay),
    .cmd_start              (cmd_start),
    .cmd_stop               (cmd_stop),
    .cmd_store_write        (cmd_store_write),
    .cmd_store_in_step      (cmd_store_in_step),
    .coef_en                (coef_en),
    .coef_we                (coef_we),
    .coef_idx               (coef_idx),
    .coef_wdata             (coef_wdata),
    .coef_rdata             (coef_rdata),
    .res_ce                 (apb_res_ce),
    .res_addr               (apb_res_addr),
    .res_rdata              (res_rdata),
    .busy                   (busy),
    .phase                  (phase),
    .iter_count             (iter_count),
    .delay                  (delay),
    .delay_valid            (delay_valid),
    .in_step                (in_step),
    .write_pending          (write_pending),
    .resid_0                (resid_0),
    .resid_1                (resid_1),
    .fold_cycles            (fold_cycles),
    .iter_done              (iter_done),
    .iter_abandoned         (iter_abandoned),
    .flag_zero_diag         (flag_zero_diag),
    .flag_capture_abandoned (flag_capture_abandoned),
    .flag_ref_gap           (flag_ref_gap),
    .flag_align_range       (flag_align_range),
    .flag_stream_fault      (flag_stream_fault),
    .flag_write_abandoned   (flag_write_abandoned),
    .flag_start_refused     (flag_start_refused)
  );

  // SEQUENCER
  dpd_sequencer u_seq (
    .clk                    (clk_core),
    .rst_n                  (core_rst_n),
    .cfg_rows               (cfg_rows),
    .cfg_lambda             (cfg_lambda),
    .cfg_mu                 (cfg_mu),
    .cfg_gain_0             (cfg_gain_0),
    .cfg_gain_1             (cfg_gain_1),
    .cfg_settle             (cfg_settle),
    .cfg_iterations         (cfg_iterations),
    .cfg_reuse_delay        (cfg_reuse_delay),
    .cmd_start              (cmd_start),
    .cmd_stop               (cmd_stop),
    .rows                   (rows),
    .lambda                 (lambda),
    .mu                     (mu),
    .gain_0                 (gain_0),
    .gain_1                 (gain_1),
    .cap_search_start       (cap_search_start),
    .window_start           (window_start),
    .delay                  (delay),
    .cap_done               (cap_done),
    .cap_abandon            (cap_abandon),
    .stream_restart         (stream_restart),
    .eb_search_start        (eb_search_start),
    .search_done            (search_done),
    .found_delay            (found_delay),
    .fold_start             (fold_start),
    .fold_done              (fold_done),
    .solve_start            (solve_start),
    .solve_done             (solve_done),
    .write_start            (write_start),
    .write_done             (write_done),
    .write_pending          (write_pending),
    .write_abandoned        (flag_write_abandoned),
    .in_step                (in_step),
    .enable_err_basis       (enable_err_basis),
    .enable_qr              (enable_qr),
    .enable_solve           (enable_solve),
    .busy                   (busy),
    .phase                  (phase),
    .iter_count             (iter_count),
    .delay_valid            (delay_valid),
    .iter_done              (iter_done),
    .iter_abandoned         (iter_abandoned),
    .flag_capture_abandoned (flag_capture_abandoned),
    .flag_start_refused     (flag_start_refused)
  );

  // REFERENCE AND FEEDBACK RAM PORTS
  // The capture controller owns them while cap_busy is high, the error and
  // basis unit otherwise.
  assign ref_ce   = cap_busy ? cap_ref_we : eb_ref_ce;
  assign ref_we   = cap_busy & cap_ref_we;
  assign ref_addr = cap_busy ? cap_ref_addr : eb_ref_addr;
  assign fb_ce    = cap_busy ? cap_fb_we : eb_fb_ce;
  assign fb_we    = cap_busy & cap_fb_we;
  assign fb_addr  = cap_busy ? cap_fb_addr : eb_fb_addr;

  dpd_sram_256x128 u_ref_ram_0 (
    .clk       (clk_core),
    .scan_mode (scan_mode),
    .ce        (ref_ce),
    .we        (ref_we),
    .addr      (ref_addr),
    .wdata     (cap_ref_wdata_0),
    .rdata     (ref_rdata_0)
  );

  dpd_sram_256x128 u_ref_ram_1 (
    .clk       (clk_core),
    .scan_mode (scan_mode),
    .ce        (ref_ce),
    .we        (ref_we),
    .addr      (ref_addr),
    .wdata     (cap_ref_wdata_1),
    .rdata     (ref_rdata_1)
  );

  dpd_sram_256x64 u_fb_ram_0 (
    .clk       (clk_core),
    .scan_mode (scan_mode),
    .ce        (fb_ce),
    .we        (fb_we),
    .addr      (fb_addr),
    .wdata     (cap_fb_wdata_0),
    .rdata     (fb_rdata_0)
  );

  dpd_sram_256x64 u_fb_ram_1 (
    .clk       (clk_core),
    .scan_mode (scan_mode),
    .ce        (fb_ce),
    .we        (fb_we),
    .addr      (fb_addr),
    .wdata     (cap_fb_wdata_1),
    .rdata     (fb_rdata_1)
  );

  // RESIDUAL RAM PORT
  // The error and basis unit writes it while eb_busy is high, the register
  // window reads it otherwise.
  assign res_ce   = eb_busy ? eb_res_we : apb_res_ce;
  assign res_we   = eb_busy & eb_res_we;
  assign res_addr = eb_busy ? eb_res_addr : apb_res_addr;

  dpd_sram_256x128 u_resid_ram (
    .clk       (clk_core),
    .scan_mode (scan_mode),
    .ce        (res_ce),
    .we        (res_we),
    .addr      (res_addr),
    .wdata     (eb_res_wdata),
    .rdata     (res_rdata)
  );

  // R RAMS
  // RAM i is 2 x cell + band, in slice i of the array's buses.
  dpd_rf_128x64 u_r_ram_0 (
    .clk       (clk_core),
    .scan_mode (scan_mode),
    .ren       (r_ren[0]),
    .raddr     (r_raddr[6:0]),
    .rdata     (r_rdata[63:0]),
    .wen       (r_wen[0]),
    .waddr     (r_waddr[6:0]),
    .wdata     (r_wdata[63:0])
  );

  dpd_rf_128x64 u_r_ram_1 (
    .clk       (clk_core),
    .scan_mode (scan_mode),
    .ren       (r_ren[1]),
    .raddr     (r_raddr[13:7]),
    .rdata     (r_rdata[127:64]),
    .wen       (r_wen[1]),
    .waddr     (r_waddr[13:7]),
    .wdata     (r_wdata[127:64])
  );

  dpd_rf_128x64 u_r_ram_2 (
    .clk       (clk_core),
    .scan_mode (scan_mode),
    .ren       (r_ren[2]),
    .raddr     (r_raddr[20:14]),
    .rdata     (r_rdata[191:128]),
    .wen       (r_wen[2]),
    .waddr     (r_waddr[20:14]),
    .wdata     (r_wdata[191:128])
  );

  dpd_rf_128x64 u_r_ram_3 (
    .clk       (clk_core),
    .scan_mode (scan_mode),
    .ren       (r_ren[3]),
    .raddr     (r_raddr[27:21]),
    .rdata     (r_rdata[255:192]),
    .wen       (r_wen[3]),
    .waddr     (r_waddr[27:21]),
    .wdata     (r_wdata[255:192])
  );

  // SCAN
  // Chains are stitched after the first global placement, so scan_in has no
  // load and scan_out is held low in the RTL.
  assign scan_out = 20'd0;

  // UNUSED
  /* verilator lint_off UNUSEDSIGNAL */
  logic unused_signals;
  assign unused_signals = &{1'b0, scan_in, qr_busy, fold_rows_done};
  /* verilator lint_on UNUSEDSIGNAL */

endmodule

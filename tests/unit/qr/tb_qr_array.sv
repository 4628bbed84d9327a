// Unit testbench of the QR array: one fold, then every R element through the back-substitution port.
module tb_qr_array;

  parameter int ROT_CELLS = 2;

  localparam int ELEMENTS = 230;
  localparam int MAX_ELEMENTS = 2 * 512 * 21;

  logic clk;
  logic rst_n = 1'b0;

  initial clk = 1'b0;
  always #1 clk = ~clk;

  // DUT
  logic         fold_start = 1'b0;
  logic [9:0]   rows;
  logic [15:0]  lambda;
  logic         row_valid;
  logic         row_ready;
  logic         row_band;
  logic [4:0]   row_col;
  logic [35:0]  row_data;
  logic         fold_done;
  logic [23:0]  fold_cycles;
  logic         qr_busy;
  logic         bs_rd_en = 1'b0;
  logic         bs_rd_band = 1'b0;
  logic [4:0]   bs_rd_k = 5'd0;
  logic [4:0]   bs_rd_j = 5'd0;
  logic [63:0]  bs_rd_data;
  logic [3:0]   r_ren;
  logic [27:0]  r_raddr;
  logic [255:0] r_rdata;
  logic [3:0]   r_wen;
  logic [27:0]  r_waddr;
  logic [255:0] r_wdata;

  dpd_qr_array #(
    .ROT_CELLS (ROT_CELLS)
  ) u_qr (
    .clk         (clk),
    .rst_n       (rst_n),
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

  // R RAMS
  for (genvar i = 0; i < 4; i++) begin : g_ram
    dpd_rf_128x64 u_ram (
      .clk       (clk),
      .scan_mode (1'b0),
      .ren       (r_ren[i]),
      .raddr     (r_raddr[7 * i +: 7]),
      .rdata     (r_rdata[64 * i +: 64]),
      .wen       (r_wen[i]),
      .waddr     (r_waddr[7 * i +: 7]),
      .wdata     (r_wdata[64 * i +: 64])
    );
  end

  // VECTORS
  string       vectors;
  logic [35:0] stream [MAX_ELEMENTS];
  logic [63:0] expect_word [2 * ELEMENTS];
  logic [23:0] config_word [4];
  int          errors = 0;
  int          elements;
  int          index;

  initial begin
    if (!$value$plusargs("vectors=%s", vectors)) begin
      $fatal(1, "no +vectors directory");
    end
    $readmemh({vectors, "/config.hex"}, config_word);
    $readmemh({vectors, "/rows.hex"}, stream);
    $readmemh({vectors, "/expect.hex"}, expect_word);
    rows = config_word[0][9:0];
    lambda = config_word[1][15:0];
    elements = 2 * int'(rows) * 21;
  end

  // ROW STREAM
  // +stall=P holds row_valid low in about P percent of the cycles.
  int   stall_percent = 0;
  logic stall;
  logic restart = 1'b1;

  always_ff @(posedge clk) begin
    if (restart) begin
      index <= 0;
    end else if (row_valid && row_ready) begin
      index <= index + 1;
    end
    stall <= (stall_percent > 0) && ($urandom_range(99) < stall_percent);
  end

  always_comb begin
    row_valid = (index < elements) && rst_n && !stall && !restart;
    row_data = stream[index];
    row_col = 5'(index % 21);
    row_band = 1'((index / 21) % 2);
  end

  // SEQUENCE
  int cycle;
  always_ff @(posedge clk) begin
    if (restart) begin
      cycle <= 0;
    end else begin
      cycle <= cycle + 1;
    end
  end

  task automatic read_element(input int band, input int k, input int j, input int position);
    @(negedge clk);
    bs_rd_en = 1'b1;
    bs_rd_band = 1'(band);
    bs_rd_k = 5'(k);
    bs_rd_j = 5'(j);
    @(negedge clk);
    bs_rd_en = 1'b0;
    @(negedge clk);
    @(negedge clk);
    if (bs_rd_data !== expect_word[position]) begin
      errors++;
      if (errors <= 10) begin
        $display("band %0d element (%0d, %0d): read %h, expected %h", band, k, j, bs_rd_data, expect_word[position]);
      end
    end
  endtask

  task automatic fold_once();
    int start_cycle;
    int position;
    int expected_cycles;
    @(negedge clk);
    restart = 1'b1;
    @(negedge clk);
    restart = 1'b0;
    fold_start = 1'b1;
    @(negedge clk);
    fold_start = 1'b0;
    start_cycle = cycle;
    while (!fold_done) begin
      @(negedge clk);
      if (cycle - start_cycle > 1000000) begin
        $fatal(1, "fold did not finish");
      end
    end
    expected_cycles = (ROT_CELLS == 2) ? int'(config_word[3]) : int'(config_word[2]);
    $display("FIGURE fold_cycles %0d row_cycles %0.2f (model %0d)", fold_cycles, real'(fold_cycles) / (2.0 * real'(rows)), expected_cycles);
    if ((stall_percent == 0) && (int'(fold_cycles) != expected_cycles)) begin
      errors++;
      $display("fold_cycles %0d differs from the cycle model's %0d", fold_cycles, expected_cycles);
    end
    @(negedge clk);
    if (qr_busy) begin
      errors++;
      $display("qr_busy still high after fold_done");
    end
    position = 0;
    for (int band = 0; band < 2; band++) begin
      for (int k = 0; k < 20; k++) begin
        for (int j = k; j <= 20; j++) begin
          read_element(band, k, j, position);
          position++;
        end
      end
    end
  endtask

  // +reset_at=N pulls rst_n low N cycles into a first fold, which is dropped.
  // +folds=N runs N folds of the same rows.
  initial begin
    int reset_at;
    int folds;
    if (!$value$plusargs("stall=%d", stall_percent)) begin
      stall_percent = 0;
    end
    if (!$value$plusargs("reset_at=%d", reset_at)) begin
      reset_at = 0;
    end
    if (!$value$plusargs("folds=%d", folds)) begin
      folds = 1;
    end
    repeat (5) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    restart = 1'b0;
    if (reset_at > 0) begin
      @(negedge clk);
      fold_start = 1'b1;
      @(negedge clk);
      fold_start = 1'b0;
      repeat (reset_at) @(negedge clk);
      rst_n = 1'b0;
      repeat (4) @(negedge clk);
      rst_n = 1'b1;
      if (qr_busy || row_ready || fold_done) begin
        errors++;
        $display("array not idle after reset");
      end
    end
    for (int fold = 0; fold < folds; fold++) begin
      fold_once();
    end
    if (errors == 0) begin
      $display("PASS ROT_CELLS %0d rows %0d", ROT_CELLS, rows);
    end else begin
      $error("FAIL ROT_CELLS %0d: %0d errors", ROT_CELLS, errors);
    end
    $finish;
  end

endmodule

// Unit testbench of the error and basis unit against model vectors.
`timescale 1ps / 1ps

module tb_err_basis;

  localparam int PARAM_SEARCH_GAIN_0 = 0;
  localparam int PARAM_SEARCH_GAIN_1 = 1;
  localparam int PARAM_DELAY = 2;
  localparam int PARAM_ROWS = 3;
  localparam int PARAM_FOLD_GAIN_0 = 4;
  localparam int PARAM_FOLD_GAIN_1 = 5;
  localparam int PARAM_PROLOGUE_0 = 6;
  localparam int PARAM_PROLOGUE_1 = 7;
  localparam int PARAM_RESID_0 = 8;
  localparam int PARAM_RESID_1 = 9;
  localparam int PARAM_RESID_WORDS = 10;
  localparam int MAX_ELEMENTS = 512 * 2 * 21;

  // CLOCK AND RESET
  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #555 clk = ~clk;

  // UNIT
  logic         search_start = 1'b0;
  logic         search_done;
  logic [3:0]   found_delay;
  logic         fold_start = 1'b0;
  logic [9:0]   rows = '0;
  logic [31:0]  gain_0 = '0;
  logic [31:0]  gain_1 = '0;
  logic [95:0]  prologue_0 = '0;
  logic [95:0]  prologue_1 = '0;
  logic         eb_busy;
  logic         fold_rows_done;
  logic [31:0]  resid_0;
  logic [31:0]  resid_1;
  logic         ref_ce;
  logic [7:0]   ref_addr;
  logic [127:0] ref_rdata_0;
  logic [127:0] ref_rdata_1;
  logic         fb_ce;
  logic [7:0]   fb_addr;
  logic [63:0]  fb_rdata_0;
  logic [63:0]  fb_rdata_1;
  logic         res_we;
  logic [7:0]   res_addr;
  logic [127:0] res_wdata;
  logic         row_valid;
  logic         row_ready = 1'b0;
  logic         row_band;
  logic [4:0]   row_col;
  logic [35:0]  row_data;

  dpd_err_basis dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .search_start   (search_start),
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
    .ref_ce         (ref_ce),
    .ref_addr       (ref_addr),
    .ref_rdata_0    (ref_rdata_0),
    .ref_rdata_1    (ref_rdata_1),
    .fb_ce          (fb_ce),
    .fb_addr        (fb_addr),
    .fb_rdata_0     (fb_rdata_0),
    .fb_rdata_1     (fb_rdata_1),
    .res_we         (res_we),
    .res_addr       (res_addr),
    .res_wdata      (res_wdata),
    .row_valid      (row_valid),
    .row_ready      (row_ready),
    .row_band       (row_band),
    .row_col        (row_col),
    .row_data       (row_data)
  );

  // RAMS
  // Read data is registered one cycle after the enable, as in the macros.
  logic [127:0] ref_memory_0 [256];
  logic [127:0] ref_memory_1 [256];
  logic [63:0]  fb_memory_0 [256];
  logic [63:0]  fb_memory_1 [256];
  logic [127:0] res_memory [256];
  logic         res_written [256];

  always_ff @(posedge clk) begin
    if (ref_ce) begin
      ref_rdata_0 <= ref_memory_0[ref_addr];
      ref_rdata_1 <= ref_memory_1[ref_addr];
    end
    if (fb_ce) begin
      fb_rdata_0 <= fb_memory_0[fb_addr];
      fb_rdata_1 <= fb_memory_1[fb_addr];
    end
  end

  // EXPECTED VALUES
  logic [127:0] params [16];
  logic [41:0]  expected_rows [MAX_ELEMENTS];
  logic [127:0] expected_resid [256];
  logic [31:0]  case_count [1];
  string        vectors;
  string        case_dir;
  int           ready_percent;
  int           errors = 0;
  int           element_count = 0;
  int           element_total = 0;
  int           res_writes = 0;
  bit           folding = 1'b0;

  task automatic fail(input string message);
    errors++;
    $error("%s: %s", case_dir, message);
  endtask

  // ROW READY
  // Random gaps, with a long stall now and then.
  int stall = 0;

  always @(posedge clk) begin
    if (stall > 0) begin
      stall <= stall - 1;
      row_ready <= 1'b0;
    end else if (ready_percent < 100 && $urandom_range(999) == 0) begin
      stall <= $urandom_range(200, 40);
      row_ready <= 1'b0;
    end else begin
      row_ready <= $urandom_range(99) < ready_percent;
    end
  end

  // ROW STREAM CHECK
  logic        held_valid = 1'b0;
  logic [41:0] held_element;

  always @(posedge clk) begin
    if (!rst_n) begin
      held_valid <= 1'b0;
    end else begin
      if (held_valid && !(row_valid && {row_band, row_col, row_data} == held_element)) begin
        fail("row element changed or withdrawn before it was accepted");
      end
      held_valid <= row_valid & ~row_ready;
      held_element <= {row_band, row_col, row_data};
      if (row_valid && !folding) begin
        fail("row_valid outside a fold");
      end
      if (row_valid && row_ready) begin
        if (element_count >= element_total) begin
          fail("more row elements than rows");
        end else if ({row_band, row_col, row_data} !== expected_rows[element_count]) begin
          fail($sformatf("element %0d: got band %0d col %0d data %09h, expected band %0d col %0d data %09h",
                         element_count, row_band, row_col, row_data, expected_rows[element_count][41],
                         expected_rows[element_count][40:36], expected_rows[element_count][35:0]));
        end
        element_count <= element_count + 1;
      end
    end
  end

  // RESIDUAL RAM
  always @(posedge clk) begin
    if (rst_n && res_we) begin
      if (!folding) begin
        fail("residual write outside a fold");
      end
      if (res_written[res_addr]) begin
        fail($sformatf("residual word %0d written twice", res_addr));
      end
      res_memory[res_addr] <= res_wdata;
      res_written[res_addr] <= 1'b1;
      res_writes <= res_writes + 1;
    end
  end

  // SEQUENCE
  task automatic load_search();
    $readmemh({case_dir, "/search_ref0.hex"}, ref_memory_0);
    $readmemh({case_dir, "/search_ref1.hex"}, ref_memory_1);
    $readmemh({case_dir, "/search_fb0.hex"}, fb_memory_0);
    $readmemh({case_dir, "/search_fb1.hex"}, fb_memory_1);
  endtask

  task automatic load_fold();
    $readmemh({case_dir, "/fold_ref0.hex"}, ref_memory_0);
    $readmemh({case_dir, "/fold_ref1.hex"}, ref_memory_1);
    $readmemh({case_dir, "/fold_fb0.hex"}, fb_memory_0);
    $readmemh({case_dir, "/fold_fb1.hex"}, fb_memory_1);
    $readmemh({case_dir, "/fold_rows.hex"}, expected_rows);
    $readmemh({case_dir, "/fold_resid.hex"}, expected_resid);
  endtask

  task automatic run_search();
    int cycles;
    gain_0 = params[PARAM_SEARCH_GAIN_0][31:0];
    gain_1 = params[PARAM_SEARCH_GAIN_1][31:0];
    @(posedge clk);
    search_start <= 1'b1;
    @(posedge clk);
    search_start <= 1'b0;
    fold_start <= 1'b1;
    @(posedge clk);
    fold_start <= 1'b0;
    cycles = 2;
    while (!search_done) begin
      if (!eb_busy) begin
        fail("eb_busy low during the search");
      end
      if (row_valid || res_we) begin
        fail("row or residual output during the search");
      end
      @(posedge clk);
      cycles++;
      if (cycles > 6000) begin
        $fatal(1, "%s: search_done never came", case_dir);
      end
    end
    if (found_delay !== params[PARAM_DELAY][3:0]) begin
      fail($sformatf("found delay %0d, model %0d", found_delay, params[PARAM_DELAY][3:0]));
    end
    $display("%s: search found delay %0d in %0d cycles", case_dir, found_delay, cycles);
    @(posedge clk);
    if (eb_busy || search_done) begin
      fail("busy or search_done high after the search");
    end
  endtask

  task automatic run_fold();
    int cycles;
    int resid_words;
    rows = params[PARAM_ROWS][9:0];
    gain_0 = params[PARAM_FOLD_GAIN_0][31:0];
    gain_1 = params[PARAM_FOLD_GAIN_1][31:0];
    prologue_0 = params[PARAM_PROLOGUE_0][95:0];
    prologue_1 = params[PARAM_PROLOGUE_1][95:0];
    resid_words = int'(params[PARAM_RESID_WORDS]);
    element_total = int'(rows) * 42;
    for (int w = 0; w < 256; w++) begin
      res_written[w] = 1'b0;
    end
    element_count = 0;
    res_writes = 0;
    folding = 1'b1;
    @(posedge clk);
    fold_start <= 1'b1;
    @(posedge clk);
    fold_start <= 1'b0;
    search_start <= 1'b1;
    @(posedge clk);
    search_start <= 1'b0;
    cycles = 2;
    while (!fold_rows_done) begin
      if (!eb_busy) begin
        fail("eb_busy low during the fold");
      end
      if (search_done) begin
        fail("search_done during the fold");
      end
      @(posedge clk);
      cycles++;
      if (cycles > 600 * int'(rows) + 2000) begin
        $fatal(1, "%s: fold_rows_done never came", case_dir);
      end
    end
    if (element_count != element_total) begin
      fail($sformatf("fold_rows_done after %0d of %0d elements", element_count, element_total));
    end
    if (res_writes != resid_words) begin
      fail($sformatf("fold_rows_done after %0d of %0d residual writes", res_writes, resid_words));
    end
    for (int w = 0; w < resid_words; w++) begin
      if (res_memory[w] !== expected_resid[w]) begin
        fail($sformatf("residual word %0d: got %032h, expected %032h", w, res_memory[w], expected_resid[w]));
      end
    end
    if (resid_0 !== params[PARAM_RESID_0][31:0] || resid_1 !== params[PARAM_RESID_1][31:0]) begin
      fail($sformatf("energies %0d %0d, model %0d %0d", resid_0, resid_1,
                     params[PARAM_RESID_0][31:0], params[PARAM_RESID_1][31:0]));
    end
    $display("%s: fold of %0d rows in %0d cycles, %0d elements, %0d residual words, energies %0d %0d",
             case_dir, rows, cycles, element_count, res_writes, resid_0, resid_1);
    @(posedge clk);
    if (eb_busy || fold_rows_done || row_valid) begin
      fail("busy, fold_rows_done or row_valid high after the fold");
    end
    folding = 1'b0;
  endtask

  task automatic check_reset_values();
    if (eb_busy !== 1'b0 || search_done !== 1'b0 || fold_rows_done !== 1'b0 || row_valid !== 1'b0 ||
        ref_ce !== 1'b0 || fb_ce !== 1'b0 || res_we !== 1'b0 || ^{found_delay, resid_0, resid_1, row_band, row_col} === 1'bx) begin
      fail("outputs not at their reset values");
    end
  endtask

  // A reset in the middle of a fold must leave the unit idle and ready for
  // a full search and fold.
  task automatic reset_in_fold();
    rows = params[PARAM_ROWS][9:0];
    gain_0 = params[PARAM_FOLD_GAIN_0][31:0];
    gain_1 = params[PARAM_FOLD_GAIN_1][31:0];
    prologue_0 = params[PARAM_PROLOGUE_0][95:0];
    prologue_1 = params[PARAM_PROLOGUE_1][95:0];
    element_total = int'(rows) * 42;
    element_count = 0;
    for (int w = 0; w < 256; w++) begin
      res_written[w] = 1'b0;
    end
    folding = 1'b1;
    @(posedge clk);
    fold_start <= 1'b1;
    @(posedge clk);
    fold_start <= 1'b0;
    repeat (700) @(posedge clk);
    rst_n <= 1'b0;
    repeat (3) @(posedge clk);
    rst_n <= 1'b1;
    @(posedge clk);
    check_reset_values();
    folding = 1'b0;
    $display("%s: reset in a fold", case_dir);
  endtask

  initial begin
    if (!$value$plusargs("vectors=%s", vectors)) begin
      $fatal(1, "give +vectors=FOLDER");
    end
    if (!$value$plusargs("ready_percent=%d", ready_percent)) begin
      ready_percent = 100;
    end
    $readmemh({vectors, "/cases.hex"}, case_count);
    case_dir = "reset";

    repeat (4) @(posedge clk);
    rst_n <= 1'b1;
    @(posedge clk);
    check_reset_values();

    for (int c = 0; c < int'(case_count[0]); c++) begin
      case_dir = $sformatf("%s/case%0d", vectors, c);
      $readmemh({case_dir, "/params.hex"}, params);
      load_search();
      run_search();
      load_fold();
      run_fold();
    end

    case_dir = $sformatf("%s/case0", vectors);
    $readmemh({case_dir, "/params.hex"}, params);
    load_fold();
    reset_in_fold();
    load_search();
    run_search();
    load_fold();
    run_fold();

    if (errors == 0) begin
      $display("PASS tb_err_basis, %0d cases, ready %0d%%", case_count[0], ready_percent);
    end else begin
      $fatal(1, "FAIL tb_err_basis, %0d errors", errors);
    end
    $finish;
  end

endmodule

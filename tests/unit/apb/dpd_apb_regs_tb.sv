// Unit testbench of the APB registers against a simple model of the clk_core side.
`timescale 1ns/1ps

module dpd_apb_regs_tb;

  // CLOCKS AND RESETS
  logic pclk = 1'b0;
  logic clk_core = 1'b0;
  logic presetn = 1'b0;
  logic rst_core_n = 1'b0;

  always #5.0 pclk = ~pclk;
  always #0.5555 clk_core = ~clk_core;

  logic apb_rst_n;
  logic core_rst_apb_n;
  logic core_rst_n;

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

  dpd_reset_sync u_rst_core (
    .clk       (clk_core),
    .rst_in_n  (rst_core_n),
    .rst_out_n (core_rst_n)
  );

  // APB PINS
  logic        psel = 1'b0;
  logic        penable = 1'b0;
  logic        pwrite = 1'b0;
  logic [11:0] paddr = 12'd0;
  logic [31:0] pwdata = 32'd0;
  logic [31:0] prdata;
  logic        pready;
  logic        pslverr;
  logic        irq;

  // CORE SIDE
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
  logic         coef_en;
  logic         coef_we;
  logic [5:0]   coef_idx;
  logic [31:0]  coef_wdata;
  logic [31:0]  coef_rdata;
  logic         res_ce;
  logic [7:0]   res_addr;
  logic [127:0] res_rdata;

  logic         busy = 1'b0;
  logic [3:0]   phase = 4'd0;
  logic [15:0]  iter_count = 16'd0;
  logic [3:0]   delay = 4'd0;
  logic         delay_valid = 1'b0;
  logic         in_step = 1'b0;
  logic         write_pending = 1'b0;
  logic [31:0]  resid_0 = 32'd0;
  logic [31:0]  resid_1 = 32'd0;
  logic [23:0]  fold_cycles = 24'd0;
  logic         iter_done;
  logic         iter_abandoned;
  logic [1:0]   flag_zero_diag;
  logic         flag_capture_abandoned;
  logic         flag_ref_gap;
  logic         flag_align_range;
  logic         flag_stream_fault;
  logic         flag_write_abandoned;
  logic         flag_start_refused;

  // Core strobes, one bit each, driven one cycle at a time.
  localparam int P_DONE        = 0;
  localparam int P_ABANDONED   = 1;
  localparam int P_ZERO_DIAG_0 = 2;
  localparam int P_ZERO_DIAG_1 = 3;
  localparam int P_CAPTURE     = 4;
  localparam int P_REF_GAP     = 5;
  localparam int P_ALIGN       = 6;
  localparam int P_STREAM      = 7;
  localparam int P_WRITE       = 8;
  localparam int P_START       = 9;

  logic [9:0] core_pulse = 10'd0;

  assign iter_done              = core_pulse[P_DONE];
  assign iter_abandoned         = core_pulse[P_ABANDONED];
  assign flag_zero_diag         = core_pulse[P_ZERO_DIAG_1:P_ZERO_DIAG_0];
  assign flag_capture_abandoned = core_pulse[P_CAPTURE];
  assign flag_ref_gap           = core_pulse[P_REF_GAP];
  assign flag_align_range       = core_pulse[P_ALIGN];
  assign flag_stream_fault      = core_pulse[P_STREAM];
  assign flag_write_abandoned   = core_pulse[P_WRITE];
  assign flag_start_refused     = core_pulse[P_START];

  dpd_apb_regs dut (
    .pclk                   (pclk),
    .apb_rst_n              (apb_rst_n),
    .core_rst_apb_n         (core_rst_apb_n),
    .apb_psel               (psel),
    .apb_penable            (penable),
    .apb_pwrite             (pwrite),
    .apb_paddr              (paddr),
    .apb_pwdata             (pwdata),
    .apb_prdata             (prdata),
    .apb_pready             (pready),
    .apb_pslverr            (pslverr),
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
    .res_ce                 (res_ce),
    .res_addr               (res_addr),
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

  // CORE MODEL
  // A coefficient store that answers in the cycle after coef_en, and a residual
  // RAM whose word w holds entries 4w to 4w + 3 as index times 0x10001.
  logic [31:0]  store [64];
  logic [31:0]  coef_rdata_q;
  logic [127:0] res_rdata_q;
  int           store_writes = 0;
  int           res_reads = 0;
  int           start_count = 0;
  int           stop_count = 0;
  int           store_write_count = 0;
  int           in_step_count = 0;
  logic [9:0]   rows_at_start = 10'd0;
  logic         in_step_at_start = 1'b0;

  task automatic store_identity();
    for (int i = 0; i < 64; i++) begin
      store[i] = 32'd0;
    end
    store[0]  = 32'h4000_0000;
    store[32] = 32'h4000_0000;
  endtask

  initial store_identity();

  always @(posedge clk_core) begin
    if (coef_en) begin
      coef_rdata_q <= store[coef_idx];
      if (coef_we) begin
        store[coef_idx] <= coef_wdata;
        store_writes++;
      end
    end
    if (res_ce) begin
      for (int e = 0; e < 4; e++) begin
        res_rdata_q[32*e +: 32] <= (32'(res_addr) * 4 + 32'(e)) * 32'h0001_0001;
      end
      res_reads++;
    end
    if (cmd_start) begin
      start_count++;
      rows_at_start <= cfg_rows;
      in_step_at_start <= in_step;
    end
    if (cmd_stop) begin
      stop_count++;
    end
    if (cmd_store_write) begin
      store_write_count++;
    end
    if (cmd_store_in_step) begin
      in_step_count++;
      in_step <= 1'b1;
    end
  end

  assign coef_rdata = coef_rdata_q;
  assign res_rdata  = res_rdata_q;

  // CHECKS
  int checks = 0;
  int failures = 0;

  task automatic expect_equal(input string what, input logic [31:0] seen, input logic [31:0] wanted);
    checks++;
    if (seen !== wanted) begin
      failures++;
      $display("FAIL %s: got %h, expected %h at %0t", what, seen, wanted, $time);
    end
  endtask

  // APB TRANSFERS
  // Signals change one step after the rising edge and are sampled on the falling
  // edge, so each sample sees the whole cycle's value.
  int last_waits;

  task automatic apb_transfer(input logic write, input logic [11:0] addr, input logic [31:0] wdata,
                              output logic [31:0] rdata, output logic error);
    int waits;
    @(posedge pclk);
    #1;
    psel    = 1'b1;
    penable = 1'b0;
    pwrite  = write;
    paddr   = addr;
    pwdata  = wdata;
    @(negedge pclk);
    expect_equal("pready in setup", {31'd0, pready}, 32'd0);
    expect_equal("prdata in setup", prdata, 32'd0);
    @(posedge pclk);
    #1;
    penable = 1'b1;
    waits = 0;
    forever begin
      @(negedge pclk);
      if (pready) begin
        break;
      end
      expect_equal("prdata while waiting", prdata, 32'd0);
      waits++;
      if (waits > 200) begin
        failures++;
        $display("FAIL transfer at %h never completed", addr);
        break;
      end
    end
    rdata = prdata;
    error = pslverr;
    if (write) begin
      expect_equal("prdata on a write", prdata, 32'd0);
    end
    last_waits = waits;
    @(posedge pclk);
    #1;
    psel    = 1'b0;
    penable = 1'b0;
  endtask

  task automatic apb_write(input logic [11:0] addr, input logic [31:0] wdata, input logic error_wanted);
    logic [31:0] rdata;
    logic        error;
    apb_transfer(1'b1, addr, wdata, rdata, error);
    expect_equal($sformatf("pslverr of write %h", addr), {31'd0, error}, {31'd0, error_wanted});
  endtask

  task automatic apb_read(input logic [11:0] addr, input logic [31:0] wanted, input logic error_wanted);
    logic [31:0] rdata;
    logic        error;
    apb_transfer(1'b0, addr, 32'd0, rdata, error);
    expect_equal($sformatf("read %h", addr), rdata, wanted);
    expect_equal($sformatf("pslverr of read %h", addr), {31'd0, error}, {31'd0, error_wanted});
  endtask

  task automatic apb_read_value(input logic [11:0] addr, output logic [31:0] rdata);
    logic error;
    apb_transfer(1'b0, addr, 32'd0, rdata, error);
  endtask

  task automatic wait_pclk(input int cycles);
    repeat (cycles) @(posedge pclk);
  endtask

  task automatic pulse_core(input logic [9:0] mask);
    @(posedge clk_core);
    #0.1;
    core_pulse = mask;
    @(posedge clk_core);
    #0.1;
    core_pulse = 10'd0;
  endtask

  function automatic logic [9:0] bit_of(input int index);
    return 10'd1 << index;
  endfunction

  // ADDRESSES
  localparam logic [11:0] ID          = 12'h000;
  localparam logic [11:0] CTRL        = 12'h004;
  localparam logic [11:0] STATUS      = 12'h008;
  localparam logic [11:0] IRQ_STATUS  = 12'h00C;
  localparam logic [11:0] IRQ_ENABLE  = 12'h010;
  localparam logic [11:0] ROWS        = 12'h014;
  localparam logic [11:0] LAMBDA      = 12'h018;
  localparam logic [11:0] MU          = 12'h01C;
  localparam logic [11:0] GAIN0       = 12'h020;
  localparam logic [11:0] GAIN1       = 12'h024;
  localparam logic [11:0] SETTLE      = 12'h028;
  localparam logic [11:0] ITERATIONS  = 12'h02C;
  localparam logic [11:0] OPTIONS     = 12'h030;
  localparam logic [11:0] DELAY       = 12'h040;
  localparam logic [11:0] RESID0      = 12'h044;
  localparam logic [11:0] RESID1      = 12'h048;
  localparam logic [11:0] FOLD_CYCLES = 12'h04C;
  localparam logic [11:0] FLAGS       = 12'h050;
  localparam logic [11:0] RESID_ADDR  = 12'h060;
  localparam logic [11:0] RESID_DATA  = 12'h064;
  localparam logic [11:0] COEF0       = 12'h100;
  localparam logic [11:0] COEF1       = 12'h180;

  // TESTS
  task automatic test_reset_values();
    apb_read(ID, 32'h4450_4401, 1'b0);
    apb_read(CTRL, 32'd0, 1'b0);
    apb_read(STATUS, 32'd0, 1'b0);
    apb_read(IRQ_STATUS, 32'd0, 1'b0);
    apb_read(IRQ_ENABLE, 32'd0, 1'b0);
    apb_read(ROWS, 32'h0000_0200, 1'b0);
    apb_read(LAMBDA, 32'h0000_0400, 1'b0);
    apb_read(MU, 32'h0000_4000, 1'b0);
    apb_read(GAIN0, 32'h4000_0000, 1'b0);
    apb_read(GAIN1, 32'h4000_0000, 1'b0);
    apb_read(SETTLE, 32'h0000_0100, 1'b0);
    apb_read(ITERATIONS, 32'h0000_0001, 1'b0);
    apb_read(OPTIONS, 32'd0, 1'b0);
    apb_read(DELAY, 32'd0, 1'b0);
    apb_read(RESID0, 32'd0, 1'b0);
    apb_read(RESID1, 32'd0, 1'b0);
    apb_read(FOLD_CYCLES, 32'd0, 1'b0);
    apb_read(FLAGS, 32'd0, 1'b0);
    apb_read(RESID_ADDR, 32'd0, 1'b0);
    apb_read(COEF0, 32'h4000_0000, 1'b0);
    apb_read(COEF1, 32'h4000_0000, 1'b0);
    for (int t = 1; t < 20; t++) begin
      apb_read(COEF0 + 12'(4 * t), 32'd0, 1'b0);
      apb_read(COEF1 + 12'(4 * t), 32'd0, 1'b0);
    end
    expect_equal("cfg_rows reset", {22'd0, cfg_rows}, 32'd512);
    expect_equal("cfg_lambda reset", {16'd0, cfg_lambda}, 32'h400);
    expect_equal("cfg_mu reset", {16'd0, cfg_mu}, 32'h4000);
    expect_equal("cfg_gain_0 reset", cfg_gain_0, 32'h4000_0000);
    expect_equal("cfg_gain_1 reset", cfg_gain_1, 32'h4000_0000);
    expect_equal("cfg_settle reset", {16'd0, cfg_settle}, 32'h100);
    expect_equal("cfg_iterations reset", {24'd0, cfg_iterations}, 32'd1);
    expect_equal("cfg_reuse_delay reset", {31'd0, cfg_reuse_delay}, 32'd0);
  endtask

  task automatic test_pclk_registers();
    apb_write(IRQ_ENABLE, 32'hFFFF_FFFF, 1'b0);
    expect_equal("pclk write waits", last_waits, 0);
    apb_read(IRQ_ENABLE, 32'h3, 1'b0);
    expect_equal("pclk read waits", last_waits, 0);
    apb_write(IRQ_ENABLE, 32'h0, 1'b0);
    apb_write(ROWS, 32'd200, 1'b0);
    apb_read(ROWS, 32'd200, 1'b0);
    apb_write(ROWS, 32'd129, 1'b0);
    apb_read(ROWS, 32'd128, 1'b0);
    apb_write(LAMBDA, 32'hFFFF_1234, 1'b0);
    apb_read(LAMBDA, 32'h1234, 1'b0);
    apb_write(MU, 32'hABCD_8001, 1'b0);
    apb_read(MU, 32'h8001, 1'b0);
    apb_write(GAIN0, 32'h1234_5678, 1'b0);
    apb_read(GAIN0, 32'h1234_5678, 1'b0);
    apb_write(GAIN1, 32'h9ABC_DEF0, 1'b0);
    apb_read(GAIN1, 32'h9ABC_DEF0, 1'b0);
    apb_write(SETTLE, 32'hFFFF_0010, 1'b0);
    apb_read(SETTLE, 32'h0010, 1'b0);
    apb_write(ITERATIONS, 32'hFFFF_FF05, 1'b0);
    apb_read(ITERATIONS, 32'h05, 1'b0);
    apb_write(OPTIONS, 32'hFFFF_FFFF, 1'b0);
    apb_read(OPTIONS, 32'h1, 1'b0);
    apb_read(FLAGS, 32'd0, 1'b0);

    // Read-only and unmapped addresses.
    apb_write(ID, 32'h0, 1'b1);
    apb_read(ID, 32'h4450_4401, 1'b0);
    apb_write(STATUS, 32'hFFFF_FFFF, 1'b1);
    apb_write(DELAY, 32'hFFFF_FFFF, 1'b1);
    apb_write(RESID0, 32'hFFFF_FFFF, 1'b1);
    apb_write(RESID1, 32'hFFFF_FFFF, 1'b1);
    apb_write(FOLD_CYCLES, 32'hFFFF_FFFF, 1'b1);
    apb_write(RESID_DATA, 32'hFFFF_FFFF, 1'b1);
    apb_read(12'h034, 32'd0, 1'b1);
    apb_write(12'h034, 32'hFFFF_FFFF, 1'b1);
    apb_read(12'h05C, 32'd0, 1'b1);
    apb_read(12'h150, 32'd0, 1'b1);
    apb_read(12'h1D0, 32'd0, 1'b1);
    apb_read(12'h102, 32'd0, 1'b1);
    apb_read(12'h200, 32'd0, 1'b1);
    apb_read(12'hFFC, 32'd0, 1'b1);
    apb_write(12'h1FC, 32'hFFFF_FFFF, 1'b1);

    // Staging copies after the writes.
    wait_pclk(10);
    expect_equal("cfg_rows", {22'd0, cfg_rows}, 32'd128);
    expect_equal("cfg_lambda", {16'd0, cfg_lambda}, 32'h1234);
    expect_equal("cfg_mu", {16'd0, cfg_mu}, 32'h8001);
    expect_equal("cfg_gain_0", cfg_gain_0, 32'h1234_5678);
    expect_equal("cfg_gain_1", cfg_gain_1, 32'h9ABC_DEF0);
    expect_equal("cfg_settle", {16'd0, cfg_settle}, 32'h10);
    expect_equal("cfg_iterations", {24'd0, cfg_iterations}, 32'h5);
    expect_equal("cfg_reuse_delay", {31'd0, cfg_reuse_delay}, 32'h1);
  endtask

  task automatic test_clamps();
    apb_write(FLAGS, 32'hFFF, 1'b0);
    apb_write(ROWS, 32'd32, 1'b0);
    apb_read(ROWS, 32'd64, 1'b0);
    wait_pclk(10);
    apb_read(FLAGS, 32'h2, 1'b0);
    apb_write(ROWS, 32'd600, 1'b0);
    apb_read(ROWS, 32'd512, 1'b0);
    apb_write(ROWS, 32'h0001_0100, 1'b0);
    apb_read(ROWS, 32'd512, 1'b0);
    apb_write(ROWS, 32'd512, 1'b0);
    apb_read(ROWS, 32'd512, 1'b0);
    apb_write(ROWS, 32'd64, 1'b0);
    apb_read(ROWS, 32'd64, 1'b0);
    apb_write(FLAGS, 32'h2, 1'b0);
    apb_read(FLAGS, 32'h0, 1'b0);
    apb_write(ROWS, 32'd65, 1'b0);
    apb_read(ROWS, 32'd64, 1'b0);
    wait_pclk(10);
    apb_read(FLAGS, 32'h0, 1'b0);
    apb_write(LAMBDA, 32'd63, 1'b0);
    apb_read(LAMBDA, 32'd64, 1'b0);
    wait_pclk(10);
    apb_read(FLAGS, 32'h1, 1'b0);
    expect_equal("cfg_lambda clamped", {16'd0, cfg_lambda}, 32'd64);
    expect_equal("cfg_rows clamped", {22'd0, cfg_rows}, 32'd64);
    apb_write(LAMBDA, 32'd64, 1'b0);
    apb_write(FLAGS, 32'h1, 1'b0);
    apb_read(FLAGS, 32'h0, 1'b0);
    apb_write(LAMBDA, 32'h0001_0000, 1'b0);
    apb_read(LAMBDA, 32'd64, 1'b0);
    wait_pclk(10);
    apb_read(FLAGS, 32'h1, 1'b0);
    apb_write(FLAGS, 32'h1, 1'b0);
  endtask

  task automatic test_ctrl();
    int starts;
    starts = start_count;
    apb_write(ROWS, 32'd300, 1'b0);
    apb_write(CTRL, 32'h1, 1'b0);
    wait_pclk(2);
    expect_equal("one start", start_count - starts, 1);
    expect_equal("config ahead of start", {22'd0, rows_at_start}, 32'd300);
    apb_write(CTRL, 32'h2, 1'b0);
    apb_write(CTRL, 32'h8, 1'b0);
    in_step = 1'b1;
    apb_write(CTRL, 32'h4, 1'b0);
    wait_pclk(2);
    expect_equal("one stop", stop_count, 1);
    expect_equal("one in-step", in_step_count, 1);
    expect_equal("one store write", store_write_count, 1);
    apb_read(STATUS, 32'h2, 1'b0);
    expect_equal("core read waits", {31'd0, last_waits >= 3 && last_waits <= 12}, 32'd1);
    $display("core register access: %0d wait states", last_waits);

    // Store write refused while busy or with a write pending.
    busy = 1'b1;
    apb_write(CTRL, 32'h4, 1'b0);
    busy = 1'b0;
    write_pending = 1'b1;
    apb_write(CTRL, 32'h4, 1'b0);
    write_pending = 1'b0;
    wait_pclk(2);
    expect_equal("store writes refused", store_write_count, 1);
    apb_read(FLAGS, 32'h200, 1'b0);
    apb_write(FLAGS, 32'h200, 1'b0);

    // The store commands of one write act ahead of its start.
    in_step = 1'b0;
    starts = start_count;
    apb_write(CTRL, 32'h9, 1'b0);
    wait_pclk(2);
    expect_equal("start with store_in_step", start_count - starts, 1);
    expect_equal("in step at that start", {31'd0, in_step_at_start}, 32'd1);
  endtask

  task automatic test_status();
    busy = 1'b1;
    phase = 4'd5;
    iter_count = 16'hBEEF;
    delay = 4'd9;
    delay_valid = 1'b1;
    in_step = 1'b1;
    write_pending = 1'b1;
    resid_0 = 32'h1111_2222;
    resid_1 = 32'h3333_4444;
    fold_cycles = 24'hABCDEF;
    apb_read(STATUS, 32'h00BE_EF5F, 1'b0);
    apb_read(DELAY, 32'h0000_0109, 1'b0);
    apb_read(RESID0, 32'h1111_2222, 1'b0);
    apb_read(RESID1, 32'h3333_4444, 1'b0);
    apb_read(FOLD_CYCLES, 32'h00AB_CDEF, 1'b0);
    busy = 1'b0;
    phase = 4'd0;
    iter_count = 16'd0;
    delay_valid = 1'b0;
    write_pending = 1'b0;
  endtask

  task automatic test_flags();
    logic [31:0] value;
    pulse_core(bit_of(P_ZERO_DIAG_0));
    pulse_core(bit_of(P_ZERO_DIAG_1));
    pulse_core(bit_of(P_CAPTURE));
    pulse_core(bit_of(P_REF_GAP));
    pulse_core(bit_of(P_ALIGN));
    pulse_core(bit_of(P_STREAM));
    pulse_core(bit_of(P_WRITE));
    pulse_core(bit_of(P_START));
    apb_read(FLAGS, 32'h9FC, 1'b0);
    apb_write(FLAGS, 32'h00C, 1'b0);
    apb_read(FLAGS, 32'h9F0, 1'b0);

    // A set held through the clear wins.
    core_pulse[P_REF_GAP] = 1'b1;
    apb_write(FLAGS, 32'hFFF, 1'b0);
    core_pulse[P_REF_GAP] = 1'b0;
    apb_read_value(FLAGS, value);
    expect_equal("set beats clear", value, 32'h020);
    apb_write(FLAGS, 32'h020, 1'b0);
    apb_read(FLAGS, 32'h0, 1'b0);
  endtask

  task automatic test_irq();
    apb_write(IRQ_ENABLE, 32'h1, 1'b0);
    pulse_core(bit_of(P_DONE));
    wait_pclk(6);
    apb_read(IRQ_STATUS, 32'h1, 1'b0);
    expect_equal("irq on done", {31'd0, irq}, 32'd1);
    apb_write(IRQ_STATUS, 32'h1, 1'b0);
    wait_pclk(1);
    expect_equal("irq after clear", {31'd0, irq}, 32'd0);
    pulse_core(bit_of(P_DONE) | bit_of(P_ABANDONED));
    wait_pclk(6);
    apb_read(IRQ_STATUS, 32'h3, 1'b0);
    expect_equal("irq enabled done", {31'd0, irq}, 32'd1);
    apb_write(IRQ_ENABLE, 32'h2, 1'b0);
    apb_write(IRQ_STATUS, 32'h2, 1'b0);
    wait_pclk(2);
    expect_equal("irq masked", {31'd0, irq}, 32'd0);
    apb_read(IRQ_STATUS, 32'h1, 1'b0);
    apb_write(IRQ_STATUS, 32'h1, 1'b0);
    apb_read(IRQ_STATUS, 32'h0, 1'b0);

    // Two events close together are both seen.
    pulse_core(bit_of(P_DONE));
    repeat (3) @(posedge clk_core);
    pulse_core(bit_of(P_ABANDONED));
    wait_pclk(12);
    apb_read(IRQ_STATUS, 32'h3, 1'b0);
    expect_equal("irq abandoned", {31'd0, irq}, 32'd1);
    apb_write(IRQ_STATUS, 32'h3, 1'b0);
    apb_write(IRQ_ENABLE, 32'h0, 1'b0);
  endtask

  task automatic test_resid_window();
    int reads;
    apb_write(RESID_ADDR, 32'hFFFF_FC05, 1'b0);
    apb_read(RESID_ADDR, 32'h005, 1'b0);
    apb_read(RESID_DATA, 32'h0005_0005, 1'b0);
    apb_read(RESID_DATA, 32'h0006_0006, 1'b0);
    apb_read(RESID_ADDR, 32'h007, 1'b0);
    apb_write(RESID_ADDR, 32'd1022, 1'b0);
    apb_read(RESID_DATA, 32'(1022) * 32'h0001_0001, 1'b0);
    apb_read(RESID_DATA, 32'(1023) * 32'h0001_0001, 1'b0);
    apb_read(RESID_ADDR, 32'd0, 1'b0);
    apb_read(RESID_DATA, 32'd0, 1'b0);

    // Refused while busy.
    apb_write(RESID_ADDR, 32'd40, 1'b0);
    busy = 1'b1;
    reads = res_reads;
    apb_read(RESID_DATA, 32'd0, 1'b1);
    busy = 1'b0;
    expect_equal("no RAM read while busy", res_reads - reads, 0);
    apb_read(RESID_ADDR, 32'd40, 1'b0);
    apb_read(FLAGS, 32'h400, 1'b0);
    apb_write(FLAGS, 32'h400, 1'b0);
    apb_read(RESID_DATA, 32'(40) * 32'h0001_0001, 1'b0);
  endtask

  task automatic test_coefficients();
    int writes;
    for (int t = 0; t < 20; t++) begin
      apb_write(COEF0 + 12'(4 * t), 32'h0100_0000 + 32'(t), 1'b0);
      apb_write(COEF1 + 12'(4 * t), 32'h0200_0000 + 32'(t), 1'b0);
    end
    for (int t = 0; t < 20; t++) begin
      apb_read(COEF0 + 12'(4 * t), 32'h0100_0000 + 32'(t), 1'b0);
      apb_read(COEF1 + 12'(4 * t), 32'h0200_0000 + 32'(t), 1'b0);
    end
    expect_equal("model store band 1", store[32 + 19], 32'h0200_0013);

    // Writes refused while busy or with a write pending, reads still served.
    writes = store_writes;
    busy = 1'b1;
    apb_write(COEF0 + 12'd8, 32'hDEAD_BEEF, 1'b1);
    apb_read(COEF0 + 12'd8, 32'h0100_0002, 1'b0);
    busy = 1'b0;
    write_pending = 1'b1;
    apb_write(COEF1, 32'hDEAD_BEEF, 1'b1);
    write_pending = 1'b0;
    expect_equal("no store write", store_writes - writes, 0);
    apb_read(FLAGS, 32'h200, 1'b0);
    apb_write(FLAGS, 32'h200, 1'b0);
  endtask

  task automatic test_core_reset_alone();
    logic [31:0] value;
    rst_core_n = 1'b0;
    wait_pclk(5);
    apb_read(ID, 32'h4450_4401, 1'b0);
    apb_write(MU, 32'h0123, 1'b0);
    apb_read(MU, 32'h0123, 1'b0);
    apb_read(STATUS, 32'd0, 1'b1);
    apb_read(COEF0, 32'd0, 1'b1);
    apb_write(COEF0, 32'h5555_5555, 1'b1);
    apb_write(CTRL, 32'h1, 1'b1);
    apb_read(FLAGS, 32'd0, 1'b1);
    apb_read(RESID_DATA, 32'd0, 1'b1);
    apb_read(IRQ_STATUS, 32'd0, 1'b0);
    rst_core_n = 1'b1;
    store_identity();
    wait_pclk(12);

    // The copies are sent after the core reset ends.
    expect_equal("cfg_mu after core reset", {16'd0, cfg_mu}, 32'h0123);
    expect_equal("cfg_rows after core reset", {22'd0, cfg_rows}, 32'd300);
    apb_read(COEF0, 32'h4000_0000, 1'b0);
    apb_read_value(FLAGS, value);
    expect_equal("flags after core reset", value, 32'd0);

    // A core reset in the middle of a core access ends it with an error.
    fork
      begin
        apb_read(STATUS, 32'd0, 1'b1);
      end
      begin
        @(posedge pclk);
        #2;
        rst_core_n = 1'b0;
      end
    join
    wait_pclk(5);
    rst_core_n = 1'b1;
    wait_pclk(12);
    apb_read(STATUS, 32'h2, 1'b0);
  endtask

  task automatic test_apb_reset_alone();
    logic [15:0] mu_before;
    apb_write(MU, 32'h0777, 1'b0);
    apb_write(IRQ_ENABLE, 32'h3, 1'b0);
    wait_pclk(10);
    mu_before = cfg_mu;
    presetn = 1'b0;
    wait_pclk(5);
    presetn = 1'b1;
    wait_pclk(10);
    expect_equal("staging kept over presetn", {16'd0, cfg_mu}, {16'd0, mu_before});
    apb_read(MU, 32'h4000, 1'b0);
    apb_read(IRQ_ENABLE, 32'h0, 1'b0);
    expect_equal("staging not resent", {16'd0, cfg_mu}, {16'd0, mu_before});
    apb_write(SETTLE, 32'h0100, 1'b0);
    wait_pclk(10);
    expect_equal("copies sent on the next write", {16'd0, cfg_mu}, 32'h4000);
  endtask

  // Presetn rises at edge 0; the setup phase falls in cycle k after it.
  task automatic test_access_after_presetn(input int k, input logic core_access);
    logic [31:0] rdata;
    logic        error;
    @(posedge pclk);
    #1;
    presetn = 1'b0;
    wait_pclk(5);
    #1;
    presetn = 1'b1;
    repeat (k - 1) @(posedge pclk);
    if (core_access) begin
      apb_transfer(1'b0, COEF0, 32'd0, rdata, error);
      expect_equal($sformatf("core read %0d cycles after presetn", k), rdata, store[0]);
    end else begin
      apb_transfer(1'b0, ID, 32'd0, rdata, error);
      expect_equal($sformatf("read %0d cycles after presetn", k), rdata, 32'h4450_4401);
    end
    expect_equal($sformatf("no error %0d cycles after presetn", k), {31'd0, error}, 32'd0);
  endtask

  // The requester drops the transfer when presetn falls in its cycle n.
  task automatic test_presetn_in_core_access(input int n, input logic write);
    int   writes;
    logic ended;
    writes = store_writes;
    ended = 1'b0;
    fork
      begin
        @(posedge pclk);
        #1;
        psel    = 1'b1;
        penable = 1'b0;
        pwrite  = write;
        paddr   = COEF1 + 12'd4;
        pwdata  = 32'h0BAD_0000 + 32'(n);
        @(posedge pclk);
        #1;
        penable = 1'b1;
        for (int cycle = 0; cycle < n; cycle++) begin
          @(negedge pclk);
          ended = ended | (psel & pready);
          @(posedge pclk);
          #1;
          psel    = psel & ~ended;
          penable = penable & ~ended;
        end
        presetn = 1'b0;
        psel    = 1'b0;
        penable = 1'b0;
      end
    join
    wait_pclk(5);
    presetn = 1'b1;
    wait_pclk(5);
    apb_read(COEF1 + 12'd4, store[33], 1'b0);
    $display("presetn in cycle %0d of a core %s: %0d store writes", n, write ? "write" : "read", store_writes - writes);
    expect_equal("at most one store write", {31'd0, store_writes - writes <= 1}, 32'd1);
    apb_write(COEF1 + 12'd4, 32'h0000_1111, 1'b0);
    apb_read(COEF1 + 12'd4, 32'h0000_1111, 1'b0);
    expect_equal("model store after presetn", store[33], 32'h0000_1111);
  endtask

  task automatic test_event_in_presetn();
    apb_write(IRQ_ENABLE, 32'h3, 1'b0);
    presetn = 1'b0;
    wait_pclk(3);
    pulse_core(bit_of(P_DONE));
    wait_pclk(3);
    presetn = 1'b1;
    wait_pclk(8);
    apb_read(IRQ_STATUS, 32'h0, 1'b0);
    expect_equal("no irq from a lost event", {31'd0, irq}, 32'd0);
    pulse_core(bit_of(P_DONE));
    wait_pclk(8);
    apb_read(IRQ_STATUS, 32'h1, 1'b0);
    apb_write(IRQ_STATUS, 32'h1, 1'b0);
  endtask

  // The outputs are quiet from the first edge inside the APB reset.
  logic apb_reset_edge = 1'b0;

  always @(posedge pclk) begin
    apb_reset_edge <= ~apb_rst_n;
  end

  always @(negedge pclk) begin
    if (!apb_rst_n && apb_reset_edge) begin
      if (pready !== 1'b0 || pslverr !== 1'b0 || prdata !== 32'd0 || irq !== 1'b0) begin
        failures++;
        $display("FAIL APB outputs not quiet in reset at %0t", $time);
      end
    end
  end

  // WATCHDOG
  initial begin
    #2ms;
    $display("BENCH FAIL watchdog");
    $finish;
  end

  initial begin
    wait_pclk(6);
    rst_core_n = 1'b1;
    presetn = 1'b1;
    wait_pclk(12);

    test_reset_values();
    test_pclk_registers();
    test_clamps();
    test_ctrl();
    test_status();
    test_flags();
    test_irq();
    test_resid_window();
    test_coefficients();
    test_core_reset_alone();
    test_apb_reset_alone();
    for (int k = 1; k <= 3; k++) begin
      test_access_after_presetn(k, 1'b0);
      test_access_after_presetn(k, 1'b1);
    end
    for (int n = 0; n < 12; n++) begin
      test_presetn_in_core_access(n, n[0]);
    end
    test_event_in_presetn();

    $display("%0d passed, %0d failed", checks - failures, failures);
    if (failures == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule

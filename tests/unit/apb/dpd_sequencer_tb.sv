// Unit testbench of the iteration sequencer against simple models of the units.
`timescale 1ns/1ps

module dpd_sequencer_tb;

  // CLOCK AND RESET
  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #0.5555 clk = ~clk;

  // STAGING AND COMMANDS
  logic [9:0]  cfg_rows = 10'd512;
  logic [15:0] cfg_lambda = 16'h0400;
  logic [15:0] cfg_mu = 16'h4000;
  logic [31:0] cfg_gain_0 = 32'h4000_0000;
  logic [31:0] cfg_gain_1 = 32'h4000_0000;
  logic [15:0] cfg_settle = 16'd20;
  logic [7:0]  cfg_iterations = 8'd1;
  logic        cfg_reuse_delay = 1'b0;
  logic        cmd_start;
  logic        cmd_stop;

  // DUT OUTPUTS
  logic [9:0]  rows;
  logic [15:0] lambda;
  logic [15:0] mu;
  logic [31:0] gain_0;
  logic [31:0] gain_1;
  logic        cap_search_start;
  logic        window_start;
  logic [3:0]  delay;
  logic        eb_search_start;
  logic        fold_start;
  logic        solve_start;
  logic        write_start;
  logic        enable_err_basis;
  logic        enable_qr;
  logic        enable_solve;
  logic        busy;
  logic [3:0]  phase;
  logic [15:0] iter_count;
  logic        delay_valid;
  logic        iter_done;
  logic        iter_abandoned;
  logic        flag_capture_abandoned;
  logic        flag_start_refused;

  // UNIT MODEL OUTPUTS
  logic        cap_done = 1'b0;
  logic        cap_abandon = 1'b0;
  logic        stream_restart;
  logic        search_done = 1'b0;
  logic [3:0]  found_delay = 4'd11;
  logic        fold_done = 1'b0;
  logic        solve_done = 1'b0;
  logic        write_done = 1'b0;
  logic        write_pending = 1'b0;
  logic        write_abandoned = 1'b0;
  logic        in_step = 1'b0;

  dpd_sequencer dut (
    .clk                    (clk),
    .rst_n                  (rst_n),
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
    .write_abandoned        (write_abandoned),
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

  // CHECKS
  int checks = 0;
  int failures = 0;

  task automatic expect_equal(input string what, input int seen, input int wanted);
    checks++;
    if (seen != wanted) begin
      failures++;
      $display("FAIL %s: got %0d, expected %0d at %0t", what, seen, wanted, $time);
    end
  endtask

  // UNIT MODELS
  // Each unit answers a fixed number of cycles after its strobe. The capture
  // abandons its next capture when abandon_next is set, and the write is
  // abandoned when write_fails is set.
  localparam int CAPTURE_CYCLES = 30;
  localparam int SEARCH_CYCLES  = 25;
  localparam int FOLD_CYCLES    = 40;
  localparam int SOLVE_CYCLES   = 15;
  localparam int WRITE_CYCLES   = 35;

  int   capture_timer = 0;
  int   search_timer = 0;
  int   fold_timer = 0;
  int   solve_timer = 0;
  int   write_timer = 0;
  logic abandon_next = 1'b0;
  logic write_fails = 1'b0;
  logic capture_is_window = 1'b0;

  int   searches = 0;
  int   windows = 0;
  int   eb_searches = 0;
  int   folds = 0;
  int   solves = 0;
  int   writes = 0;
  int   dones = 0;
  int   abandons = 0;
  int   capture_flags = 0;
  int   refusals = 0;
  int   gate_misses = 0;
  logic [3:0] window_delay = 4'd0;
  logic [9:0] rows_at_fold = 10'd0;
  int   phase_trace [$];

  always @(posedge clk) begin
    cap_done <= 1'b0;
    cap_abandon <= 1'b0;
    search_done <= 1'b0;
    fold_done <= 1'b0;
    solve_done <= 1'b0;
    write_done <= 1'b0;
    write_abandoned <= 1'b0;

    if (cap_search_start || window_start) begin
      capture_timer <= CAPTURE_CYCLES;
      capture_is_window <= window_start;
      if (window_start) begin
        windows++;
        window_delay <= delay;
      end else begin
        searches++;
      end
    end else if (capture_timer == 1) begin
      capture_timer <= 0;
      if (abandon_next) begin
        cap_abandon <= 1'b1;
        abandon_next <= 1'b0;
      end else begin
        cap_done <= 1'b1;
      end
    end else if (capture_timer > 1) begin
      capture_timer <= capture_timer - 1;
    end

    if (eb_search_start) begin
      search_timer <= SEARCH_CYCLES;
      eb_searches++;
      if (!enable_err_basis) begin
        gate_misses++;
      end
    end else if (search_timer == 1) begin
      search_timer <= 0;
      search_done <= 1'b1;
    end else if (search_timer > 1) begin
      search_timer <= search_timer - 1;
    end

    if (fold_start) begin
      fold_timer <= FOLD_CYCLES;
      folds++;
      rows_at_fold <= rows;
      if (!enable_err_basis || !enable_qr) begin
        gate_misses++;
      end
    end else if (fold_timer == 1) begin
      fold_timer <= 0;
      fold_done <= 1'b1;
    end else if (fold_timer > 1) begin
      fold_timer <= fold_timer - 1;
      if (!enable_qr) begin
        gate_misses++;
      end
    end

    if (solve_start) begin
      solve_timer <= SOLVE_CYCLES;
      solves++;
      if (!enable_solve || !enable_qr) begin
        gate_misses++;
      end
    end else if (solve_timer == 1) begin
      solve_timer <= 0;
      solve_done <= 1'b1;
    end else if (solve_timer > 1) begin
      solve_timer <= solve_timer - 1;
      if (!enable_solve || !enable_qr) begin
        gate_misses++;
      end
    end

    if (write_start) begin
      write_timer <= WRITE_CYCLES;
      write_pending <= 1'b1;
      writes++;
    end else if (write_timer == 1) begin
      write_timer <= 0;
      write_pending <= 1'b0;
      if (write_fails) begin
        write_abandoned <= 1'b1;
        in_step <= 1'b0;
      end else begin
        write_done <= 1'b1;
      end
    end else if (write_timer > 1) begin
      write_timer <= write_timer - 1;
    end

    if (iter_done) begin
      dones++;
    end
    if (iter_abandoned) begin
      abandons++;
    end
    if (flag_capture_abandoned) begin
      capture_flags++;
    end
    if (flag_start_refused) begin
      refusals++;
    end
    if (phase_trace.size() == 0 || phase_trace[$] != int'(phase)) begin
      phase_trace.push_back(int'(phase));
    end

    // The models drop their work in the sequencer's reset.
    if (!rst_n) begin
      capture_timer <= 0;
      search_timer <= 0;
      fold_timer <= 0;
      solve_timer <= 0;
      write_timer <= 0;
      write_pending <= 1'b0;
    end
  end

  // STIMULUS
  task automatic cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  localparam logic [2:0] START   = 3'b001;
  localparam logic [2:0] STOP    = 3'b010;
  localparam logic [2:0] RESTART = 3'b100;

  logic [2:0] pulses = 3'b000;

  assign cmd_start      = pulses[0];
  assign cmd_stop       = pulses[1];
  assign stream_restart = pulses[2];

  task automatic command(input logic [2:0] mask);
    @(posedge clk);
    #0.1;
    pulses = mask;
    @(posedge clk);
    #0.1;
    pulses = 3'b000;
  endtask

  task automatic wait_idle(input int limit);
    int waited;
    waited = 0;
    while (busy && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    expect_equal("run ends", busy, 0);
    cycles(3);
  endtask

  task automatic clear_counts();
    searches = 0;
    windows = 0;
    eb_searches = 0;
    folds = 0;
    solves = 0;
    writes = 0;
    dones = 0;
    abandons = 0;
    capture_flags = 0;
    refusals = 0;
    phase_trace.delete();
  endtask

  // TESTS
  task automatic test_refused_out_of_step();
    clear_counts();
    in_step = 1'b0;
    command(START);
    cycles(5);
    expect_equal("refused out of step", refusals, 1);
    expect_equal("not busy", busy, 0);
    command(STOP);
    cycles(5);
    expect_equal("stop ignored when idle", busy, 0);
  endtask

  task automatic test_one_iteration();
    int trace [$];
    clear_counts();
    in_step = 1'b1;
    cfg_rows = 10'd200;
    cfg_mu = 16'h1234;
    command(START);
    cycles(3);
    expect_equal("busy", busy, 1);
    cfg_rows = 10'd300;
    wait_idle(2000);
    trace = phase_trace;
    expect_equal("phase steps", trace.size(), 9);
    for (int i = 0; i < trace.size() && i < 9; i++) begin
      expect_equal($sformatf("phase %0d", i), trace[i], i < 8 ? i : 0);
    end
    expect_equal("one search", searches, 1);
    expect_equal("one eb search", eb_searches, 1);
    expect_equal("one window", windows, 1);
    expect_equal("window delay", window_delay, 11);
    expect_equal("one fold", folds, 1);
    expect_equal("one solve", solves, 1);
    expect_equal("one write", writes, 1);
    expect_equal("one done", dones, 1);
    expect_equal("no abandon", abandons, 0);
    expect_equal("shadow rows", rows_at_fold, 200);
    expect_equal("shadow mu", mu, 16'h1234);
    expect_equal("iterations", iter_count, 1);
    expect_equal("delay valid", delay_valid, 1);
    expect_equal("gates open", gate_misses, 0);
    cycles(12);
    expect_equal("err_basis gate closed", enable_err_basis, 0);
    expect_equal("qr gate closed", enable_qr, 0);
    expect_equal("solve gate closed", enable_solve, 0);
  endtask

  task automatic test_reuse_and_restart();
    clear_counts();
    cfg_iterations = 8'd3;
    cfg_reuse_delay = 1'b1;
    found_delay = 4'd6;
    command(START);
    cycles(3);
    command(START);
    wait_idle(5000);
    expect_equal("start while busy refused", refusals, 1);
    expect_equal("three iterations", dones, 3);
    expect_equal("reused delay", searches, 0);
    expect_equal("three windows", windows, 3);
    expect_equal("old delay kept", window_delay, 11);
    expect_equal("iteration count", iter_count, 3);

    // A restart invalidates the delay, so the next iteration searches.
    clear_counts();
    cfg_iterations = 8'd2;
    command(RESTART);
    expect_equal("delay invalid", delay_valid, 0);
    command(START);
    wait_idle(5000);
    expect_equal("searched once", searches, 1);
    expect_equal("new delay", window_delay, 6);
    expect_equal("two windows", windows, 2);
  endtask

  task automatic test_stop();
    clear_counts();
    cfg_iterations = 8'd0;
    cfg_reuse_delay = 1'b0;
    command(START);
    cycles(400);
    command(STOP);
    wait_idle(5000);
    expect_equal("stop ends on a whole iteration", writes, dones);
    expect_equal("several iterations", dones > 1, 1);
    expect_equal("no partial work", folds, dones);
  endtask

  task automatic test_capture_abandon();
    clear_counts();
    cfg_iterations = 8'd2;
    abandon_next = 1'b1;
    command(START);
    wait_idle(5000);
    expect_equal("two ends", dones, 2);
    expect_equal("one abandoned", abandons, 1);
    expect_equal("capture flag", capture_flags, 1);
    expect_equal("one write", writes, 1);
    expect_equal("searches", searches, 2);
  endtask

  task automatic test_restart_in_search();
    clear_counts();
    cfg_iterations = 8'd1;
    command(START);
    wait (eb_search_start);
    cycles(5);
    command(RESTART);
    wait_idle(5000);
    expect_equal("abandoned by restart", abandons, 1);
    expect_equal("no window", windows, 0);
    expect_equal("delay stays invalid", delay_valid, 0);
  endtask

  task automatic test_write_abandon();
    clear_counts();
    cfg_iterations = 8'd3;
    write_fails = 1'b1;
    command(START);
    wait_idle(5000);
    write_fails = 1'b0;
    expect_equal("run ends out of step", dones, 1);
    expect_equal("abandoned write", abandons, 1);
    expect_equal("no capture flag", capture_flags, 0);
    in_step = 1'b1;
  endtask

  task automatic test_wait_swap();
    clear_counts();
    cfg_iterations = 8'd1;
    write_pending = 1'b1;
    command(START);
    cycles(50);
    expect_equal("held in swap wait", phase, 1);
    write_pending = 1'b0;
    cycles(2);
    expect_equal("settle after swap", phase, 2);
    cycles(int'(cfg_settle) - 1);
    expect_equal("still settling", phase, 2);
    cycles(3);
    expect_equal("search after settle", phase, 3);
    wait_idle(5000);
  endtask

  task automatic test_reset_mid_run();
    clear_counts();
    cfg_iterations = 8'd0;
    command(START);
    cycles(150);
    rst_n = 1'b0;
    cycles(2);
    expect_equal("reset clears busy", busy, 0);
    expect_equal("reset clears phase", phase, 0);
    expect_equal("reset clears delay valid", delay_valid, 0);
    rst_n = 1'b1;
    cycles(100);
  endtask

  // WATCHDOG
  initial begin
    #500us;
    $display("BENCH FAIL watchdog");
    $finish;
  end

  initial begin
    cycles(4);
    rst_n = 1'b1;
    cycles(4);
    test_refused_out_of_step();
    test_one_iteration();
    test_reuse_and_restart();
    test_stop();
    test_capture_abandon();
    test_restart_in_search();
    test_write_abandon();
    test_wait_swap();
    test_reset_mid_run();
    expect_equal("gated units saw every strobe", gate_misses, 0);

    $display("%0d passed, %0d failed", checks - failures, failures);
    if (failures == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule

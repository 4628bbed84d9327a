// Unit testbench of the back-substitution unit with a model of the QR array read port.
`timescale 1ps/1ps
module tb_back_sub;

  localparam int MAX_CASES = 32;
  localparam int R_WORDS = 2 * 20 * 21;
  localparam int TX_HALF = 2034;       // clk_tx 4068 ps
  localparam int TX_START = 2777;
  localparam int SOLVE_LIMIT = 20000;  // core cycles

  // CLOCKS
  logic clk_core = 1'b0;
  logic clk_tx = 1'b0;

  initial begin
    forever begin
      #555 clk_core = 1'b1;
      #556 clk_core = 1'b0;
    end
  end

  initial begin
    #(TX_START - TX_HALF);
    forever begin
      #TX_HALF clk_tx = ~clk_tx;
    end
  end

  // RESETS
  logic rst_core_n = 1'b0;
  logic tx_rst_n = 1'b0;
  logic core_rst_n;
  logic tx_rst_core_n;
  logic tx_rst_tx_n;
  logic core_rst_tx_n;

  dpd_reset_sync u_rst_core    (.clk(clk_core), .rst_in_n(rst_core_n), .rst_out_n(core_rst_n));
  dpd_reset_sync u_rst_tx_core (.clk(clk_core), .rst_in_n(tx_rst_n),   .rst_out_n(tx_rst_core_n));
  dpd_reset_sync u_rst_tx      (.clk(clk_tx),   .rst_in_n(tx_rst_n),   .rst_out_n(tx_rst_tx_n));
  dpd_reset_sync u_rst_core_tx (.clk(clk_tx),   .rst_in_n(rst_core_n), .rst_out_n(core_rst_tx_n));

  // SOLVER CLOCK GATE
  // Behavioural stand-in for the kit's gate, forced on by every core reset.
  logic gate_enable = 1'b0;
  logic gate_latch;
  logic clk_solve;

  always_latch begin
    if (!clk_core) begin
      gate_latch = gate_enable | ~core_rst_n | ~tx_rst_core_n;
    end
  end

  assign clk_solve = clk_core & gate_latch;

  // DEVICE UNDER TEST
  logic        solve_start = 1'b0;
  logic [15:0] mu = 16'd0;
  logic        solve_done;
  logic [1:0]  flag_zero_diag;
  logic        bs_rd_en;
  logic        bs_rd_band;
  logic [4:0]  bs_rd_k;
  logic [4:0]  bs_rd_j;
  logic [63:0] bs_rd_data;
  logic        write_start = 1'b0;
  logic        store_write = 1'b0;
  logic        store_in_step = 1'b0;
  logic        write_pending;
  logic        write_done;
  logic        in_step;
  logic        flag_write_abandoned;
  logic        coef_en = 1'b0;
  logic        coef_we = 1'b0;
  logic [5:0]  coef_idx = 6'd0;
  logic [31:0] coef_wdata = 32'd0;
  logic [31:0] coef_rdata;
  logic [31:0] tx_coef_data;
  logic [5:0]  tx_coef_addr;
  logic        tx_coef_strobe;
  logic        tx_coef_swap;

  dpd_back_sub dut (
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
    .store_write          (store_write),
    .store_in_step        (store_in_step),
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

  // VECTORS
  logic [63:0] r_vectors [R_WORDS * MAX_CASES];
  logic [31:0] current_vectors [40 * MAX_CASES];
  logic [15:0] mu_vectors [MAX_CASES];
  logic [63:0] d_vectors [40 * MAX_CASES];
  logic [31:0] pending_vectors [40 * MAX_CASES];
  logic [1:0]  flag_vectors [MAX_CASES];
  logic [7:0]  case_count [1];
  string       vector_dir;
  int          case_index = 0;
  int          errors = 0;

  initial begin
    if (!$value$plusargs("vectors=%s", vector_dir)) begin
      vector_dir = "build/unit/back_sub";
    end
    $readmemh({vector_dir, "/r.hex"}, r_vectors);
    $readmemh({vector_dir, "/current.hex"}, current_vectors);
    $readmemh({vector_dir, "/mu.hex"}, mu_vectors);
    $readmemh({vector_dir, "/d.hex"}, d_vectors);
    $readmemh({vector_dir, "/pending.hex"}, pending_vectors);
    $readmemh({vector_dir, "/flags.hex"}, flag_vectors);
    $readmemh({vector_dir, "/cases.hex"}, case_count);
  end

  // R READ PORT MODEL
  // Data is valid exactly three cycles after bs_rd_en and random otherwise.
  logic       read_en_1 = 1'b0;
  logic       read_en_2 = 1'b0;
  int         read_addr_1;
  int         read_addr_2;

  always @(posedge clk_core) begin
    read_en_1 <= bs_rd_en;
    read_en_2 <= read_en_1;
    read_addr_1 <= case_index * R_WORDS + (bs_rd_band ? 420 : 0) + int'(bs_rd_k) * 21 + int'(bs_rd_j);
    read_addr_2 <= read_addr_1;
    if (read_en_2) begin
      bs_rd_data <= r_vectors[read_addr_2];
    end else begin
      bs_rd_data <= {$urandom, $urandom};
    end
    if (bs_rd_en && (bs_rd_k > 5'd19 || bs_rd_j > 5'd20 || bs_rd_j < bs_rd_k)) begin
      $error("bs_rd of element (%0d, %0d)", bs_rd_k, bs_rd_j);
      errors++;
    end
  end

  // STEP AND PENDING MONITORS
  int d_seen = 0;
  int pending_seen = 0;
  logic [1:0] zero_diag_seen = 2'b00;

  always @(posedge clk_solve) begin
    if (core_rst_n && dut.u_solver.line_insert) begin
      if (dut.u_solver.d_new !== d_vectors[case_index * 40 + (dut.u_solver.band ? 20 : 0) + int'(dut.u_solver.row)]) begin
        $error("case %0d band %0d d_%0d = %h, expected %h", case_index, dut.u_solver.band, dut.u_solver.row,
               dut.u_solver.d_new, d_vectors[case_index * 40 + (dut.u_solver.band ? 20 : 0) + int'(dut.u_solver.row)]);
        errors++;
      end
      d_seen++;
    end
  end

  always @(posedge clk_core) begin
    if (core_rst_n && dut.pending_we) begin
      if (dut.pending_data !== pending_vectors[case_index * 40 + int'(dut.term_entry)]) begin
        $error("case %0d pending entry %0d = %h, expected %h", case_index, dut.term_entry,
               dut.pending_data, pending_vectors[case_index * 40 + int'(dut.term_entry)]);
        errors++;
      end
      pending_seen++;
    end
    if (core_rst_n) begin
      zero_diag_seen <= zero_diag_seen | flag_zero_diag;
    end
  end

  // ACTUATOR PORT MONITOR
  logic [38:0] port_event [$];
  longint      port_cycle [$];
  longint      tx_cycle = 0;
  int          abandoned_seen = 0;
  int          done_seen = 0;
  int          solves_seen = 0;
  longint      core_cycle = 0;

  always @(posedge clk_tx) begin
    tx_cycle <= tx_cycle + 1;
    if (tx_coef_strobe || tx_coef_swap) begin
      port_event.push_back({tx_coef_swap, tx_coef_addr, tx_coef_data});
      port_cycle.push_back(tx_cycle);
    end
    if (tx_coef_strobe && tx_coef_swap) begin
      $error("strobe and swap together");
      errors++;
    end
    if (!tx_coef_strobe && (tx_coef_addr != 6'd0 || tx_coef_data != 32'd0)) begin
      $error("port address or data nonzero with the strobe low");
      errors++;
    end
  end

  always @(posedge clk_core) begin
    if (core_rst_n && flag_write_abandoned) begin
      abandoned_seen++;
    end
    if (core_rst_n && write_done) begin
      done_seen++;
    end
    if (core_rst_n && solve_done) begin
      solves_seen++;
    end
    core_cycle <= core_cycle + 1;
  end

  // STIMULUS TIMING
  // Inputs change 1 ps after the clock edge, so no simulator can order them
  // against the design's own flops at that edge.
  task automatic tick();
    @(posedge clk_core);
    #1;
  endtask

  // STORE MODEL
  // While a write of the pending set waits for its swap, a read may see
  // either set, because the swap can be confirmed between two reads.
  logic [31:0] model_current [40];
  logic [31:0] model_next [40];
  bit          model_next_valid = 1'b0;

  function automatic int entry_of(input logic [5:0] idx);
    return idx[5] ? 20 + int'(idx[4:0]) : int'(idx[4:0]);
  endfunction

  function automatic logic [5:0] idx_of(input int entry);
    return entry < 20 ? 6'(entry) : 6'(32 + entry - 20);
  endfunction

  task automatic model_identity();
    for (int e = 0; e < 40; e++) begin
      model_current[e] = (e == 0 || e == 20) ? 32'h4000_0000 : 32'd0;
    end
  endtask

  // REGISTER ACCESS
  task automatic coef_access(input logic write, input logic [5:0] idx, input logic [31:0] wdata,
                             output logic [31:0] rdata);
    coef_en <= 1'b1;
    coef_we <= write;
    coef_idx <= idx;
    coef_wdata <= wdata;
    tick();
    coef_en <= 1'b0;
    coef_we <= 1'b0;
    tick();
    rdata = coef_rdata;
  endtask

  task automatic coef_check(input logic [5:0] idx);
    logic [31:0] value;
    logic [31:0] expected;
    coef_access(1'b0, idx, 32'd0, value);
    expected = (idx[4:0] < 5'd20) ? model_current[entry_of(idx)] : 32'd0;
    if (model_next_valid && idx[4:0] < 5'd20 && value === model_next[entry_of(idx)]) begin
      expected = value;
    end
    if (value !== expected) begin
      $error("COEF idx %0d reads %h, expected %h", idx, value, expected);
      errors++;
    end
  endtask

  task automatic check_store();
    for (int e = 0; e < 40; e++) begin
      coef_check(idx_of(e));
    end
  endtask

  task automatic load_store(input int vector);
    logic [31:0] unused;
    for (int e = 0; e < 40; e++) begin
      coef_access(1'b1, idx_of(e), current_vectors[vector * 40 + e], unused);
      model_current[e] = current_vectors[vector * 40 + e];
    end
  endtask

  localparam int SOLVE_START = 0;
  localparam int WRITE_START = 1;
  localparam int STORE_WRITE = 2;
  localparam int STORE_IN_STEP = 3;

  task automatic pulse(input int command);
    solve_start <= command == SOLVE_START;
    write_start <= command == WRITE_START;
    store_write <= command == STORE_WRITE;
    store_in_step <= command == STORE_IN_STEP;
    tick();
    solve_start <= 1'b0;
    write_start <= 1'b0;
    store_write <= 1'b0;
    store_in_step <= 1'b0;
  endtask

  // One core cycle, with a random register read now and then to load the
  // store's read port while the solver or the write sequencer uses it.
  bit background_reads = 1'b0;

  task automatic idle_cycle();
    if (background_reads && ($urandom % 8) == 0) begin
      coef_check(6'($urandom));
    end else begin
      tick();
    end
  endtask

  // SOLVE
  task automatic run_solve(input int vector, output int cycles);
    int solves;
    longint start_cycle;
    int polls;
    solves = solves_seen;
    d_seen = 0;
    pending_seen = 0;
    zero_diag_seen = 2'b00;
    case_index = vector;
    mu <= mu_vectors[vector];
    gate_enable <= 1'b1;
    start_cycle = core_cycle;
    pulse(SOLVE_START);
    polls = 0;
    while (solves_seen == solves && polls < SOLVE_LIMIT) begin
      idle_cycle();
      polls++;
    end
    cycles = int'(core_cycle - start_cycle);
    gate_enable <= 1'b0;
    if (solves_seen != solves + 1) begin
      $error("case %0d: no solve_done", vector);
      errors++;
    end
    tick();
    if (d_seen != 40 || pending_seen != 40) begin
      $error("case %0d: %0d steps and %0d pending writes, expected 40 each", vector, d_seen, pending_seen);
      errors++;
    end
    if (zero_diag_seen !== flag_vectors[vector]) begin
      $error("case %0d: zero_diag %b, expected %b", vector, zero_diag_seen, flag_vectors[vector]);
      errors++;
    end
  endtask

  // COEFFICIENT WRITE
  task automatic wait_write(output bit completed);
    int count;
    count = 0;
    completed = 1'b0;
    while (write_pending && count < 5000) begin
      idle_cycle();
      count++;
    end
    completed = !write_pending;
  endtask

  task automatic check_port(input int first, input logic [31:0] expected [40], input bit contiguous);
    if (port_event.size() != first + 41) begin
      $error("%0d port events, expected %0d", port_event.size() - first, 41);
      errors++;
      return;
    end
    for (int e = 0; e < 40; e++) begin
      if (port_event[first + e] !== {1'b0, idx_of(e), expected[e]}) begin
        $error("port write %0d is %h, expected %h", e, port_event[first + e], {1'b0, idx_of(e), expected[e]});
        errors++;
      end
    end
    if (port_event[first + 40] !== {1'b1, 38'd0}) begin
      $error("no swap after the 40 writes");
      errors++;
    end
    if (contiguous && port_cycle[first + 40] - port_cycle[first] != 40) begin
      $error("writes and swap span %0d clk_tx cycles, expected 41", port_cycle[first + 40] - port_cycle[first] + 1);
      errors++;
    end
  endtask

  task automatic full_write(input bit pending_set, input logic [31:0] expected [40], input bit contiguous);
    int first;
    int dones;
    bit completed;
    first = port_event.size();
    dones = done_seen;
    model_next = expected;
    model_next_valid = 1'b1;
    if (pending_set) begin
      pulse(WRITE_START);
    end else begin
      pulse(STORE_WRITE);
    end
    tick();
    if (!write_pending) begin
      $error("write_pending low after the start");
      errors++;
    end
    wait_write(completed);
    model_next_valid = 1'b0;
    repeat (4) tick();
    if (!completed || done_seen != dones + 1) begin
      $error("write did not complete with one write_done");
      errors++;
    end
    if (!in_step) begin
      $error("store not in step after a confirmed swap");
      errors++;
    end
    check_port(first, expected, contiguous);
    for (int e = 0; e < 40; e++) begin
      model_current[e] = expected[e];
    end
  endtask

  task automatic wait_port(input int events);
    int count;
    count = 0;
    while (port_event.size() < events && count < 20000) begin
      tick();
      count++;
    end
  endtask

  task automatic core_reset(input int length_ps);
    rst_core_n <= 1'b0;
    #(length_ps);
    rst_core_n <= 1'b1;
  endtask

  task automatic tx_reset(input int length_ps);
    tx_rst_n <= 1'b0;
    #(length_ps);
    tx_rst_n <= 1'b1;
  endtask

  task automatic wait_core_release();
    while (!core_rst_n) begin
      tick();
    end
  endtask

  task automatic wait_tx_release();
    while (!tx_rst_core_n || !tx_rst_tx_n) begin
      tick();
    end
  endtask

  // Events that left the port after a reset fell, beyond the cycles in which
  // the clk_tx side cannot yet see it.
  task automatic check_quiet_after(input longint fall_cycle, input string what);
    for (int i = 0; i < port_event.size(); i++) begin
      if (port_cycle[i] > fall_cycle + 3) begin
        $error("%s: port event %h in clk_tx cycle %0d, reset fell in %0d", what, port_event[i], port_cycle[i], fall_cycle);
        errors++;
      end
    end
  endtask

  // SEQUENCE
  logic [31:0] expected_set [40];
  logic [31:0] unused_data;
  int          cycles;
  int          total_cycles;
  longint      fall_cycle;
  int          abandons;
  int          dones;
  bit          completed;

  initial begin
    model_identity();
    #100000;
    rst_core_n <= 1'b1;
    tx_rst_n <= 1'b1;
    tick();
    wait_core_release();

    // first access after reset
    $display("[%0t] out of reset", $time);
    if ($isunknown({solve_done, flag_zero_diag, bs_rd_en, write_pending, write_done, in_step,
                    flag_write_abandoned, tx_coef_strobe, tx_coef_swap, tx_coef_addr, tx_coef_data})) begin
      $error("a control output is unknown after reset");
      errors++;
    end
    coef_check(6'd0);
    if (in_step !== 1'b0 || write_pending !== 1'b0) begin
      $error("after reset: in_step %b write_pending %b", in_step, write_pending);
      errors++;
    end
    check_store();
    wait_tx_release();
    repeat (20) tick();
    $display("[%0t] identity checked", $time);

    // a register write takes the store out of step
    load_store(0);
    pulse(STORE_IN_STEP);
    tick();
    coef_access(1'b1, 6'd5, model_current[5], unused_data);
    tick();
    if (in_step) begin
      $error("in_step still set after a COEF write");
      errors++;
    end

    // solves and updates
    total_cycles = 0;
    for (int c = 0; c < int'(case_count[0]); c++) begin
      background_reads = c[0];
      load_store(c);
      pulse(STORE_IN_STEP);
      tick();
      if (!in_step) begin
        $error("store_in_step did not set in_step");
        errors++;
      end
      run_solve(c, cycles);
      total_cycles += cycles;
      $display("case %0d: solve took %0d core cycles", c, cycles);
      check_store();
      for (int e = 0; e < 40; e++) begin
        expected_set[e] = pending_vectors[c * 40 + e];
      end
      full_write(1'b1, expected_set, !background_reads);
      check_store();
    end
    background_reads = 1'b0;

    // tx_rst_n in the middle of the writes
    load_store(0);
    pulse(STORE_IN_STEP);
    run_solve(0, cycles);
    abandons = abandoned_seen;
    dones = done_seen;
    port_event.delete();
    port_cycle.delete();
    pulse(WRITE_START);
    wait_port(12);
    fall_cycle = tx_cycle;
    tx_reset(20000);
    wait_tx_release();
    repeat (2000) tick();
    check_quiet_after(fall_cycle, "tx_rst_n mid-write");
    for (int i = 0; i < port_event.size(); i++) begin
      if (port_event[i][38]) begin
        $error("swap sent for an abandoned write");
        errors++;
      end
    end
    if (abandoned_seen != abandons + 1 || done_seen != dones || in_step || write_pending) begin
      $error("tx_rst_n mid-write: abandoned %0d done %0d in_step %b pending %b",
             abandoned_seen - abandons, done_seen - dones, in_step, write_pending);
      errors++;
    end
    check_store();

    // a write requested during tx_rst_n, or in the first cycle after it, is refused
    for (int variant = 0; variant < 2; variant++) begin
      abandons = abandoned_seen;
      port_event.delete();
      port_cycle.delete();
      fall_cycle = tx_cycle;
      tx_rst_n <= 1'b0;
      while (tx_rst_core_n) begin
        tick();
      end
      if (variant == 0) begin
        pulse(WRITE_START);
        #20000;
        tx_rst_n <= 1'b1;
      end else begin
        #20000;
        tx_rst_n <= 1'b1;
        while (!tx_rst_core_n) begin
          tick();
        end
        pulse(STORE_WRITE);
      end
      tick();
      if (write_pending || abandoned_seen != abandons + 1) begin
        $error("write during tx_rst_n: pending %b, abandoned %0d", write_pending, abandoned_seen - abandons);
        errors++;
      end
      wait_tx_release();
      repeat (500) tick();
      check_quiet_after(fall_cycle, "write refused in reset");
    end

    // out of step until a full write of the current set
    for (int e = 0; e < 40; e++) begin
      expected_set[e] = model_current[e];
    end
    port_event.delete();
    port_cycle.delete();
    full_write(1'b0, expected_set, 1'b1);
    check_store();

    // tx_rst_n after the last write, before the swap is confirmed
    for (int variant = 0; variant < 3; variant++) begin
      load_store(1);
      pulse(STORE_IN_STEP);
      run_solve(1, cycles);
      abandons = abandoned_seen;
      dones = done_seen;
      port_event.delete();
      port_cycle.delete();
      pulse(WRITE_START);
      wait_port(37 + 2 * variant);
      fall_cycle = tx_cycle;
      tx_reset(20000);
      wait_tx_release();
      repeat (2000) tick();
      check_quiet_after(fall_cycle, "tx_rst_n before the confirmation");
      if (in_step || write_pending) begin
        $error("tx_rst_n before the confirmation: in_step %b pending %b", in_step, write_pending);
        errors++;
      end
      if (abandoned_seen == abandons + 1 && done_seen == dones) begin
        // A swap may still leave in the cycles before clk_tx sees the reset.
        $display("variant %0d: write abandoned, %0d port events", variant, port_event.size());
      end else if (abandoned_seen == abandons && done_seen == dones + 1) begin
        $display("variant %0d: swap confirmed before the reset, %0d port events", variant, port_event.size());
        for (int e = 0; e < 40; e++) begin
          model_current[e] = pending_vectors[40 + e];
        end
        if (port_event.size() != 41 || !port_event[40][38]) begin
          $error("write confirmed without a swap at the port");
          errors++;
        end
      end else begin
        $error("tx_rst_n before the confirmation: abandoned %0d done %0d",
               abandoned_seen - abandons, done_seen - dones);
        errors++;
      end
      check_store();
      for (int e = 0; e < 40; e++) begin
        expected_set[e] = model_current[e];
      end
      port_event.delete();
      port_cycle.delete();
      full_write(1'b0, expected_set, 1'b1);
    end

    // rst_core_n in the middle of the writes, at eight phases of clk_tx
    for (int phase = 0; phase < 8; phase++) begin
      load_store(2);
      pulse(STORE_IN_STEP);
      run_solve(2, cycles);
      port_event.delete();
      port_cycle.delete();
      pulse(WRITE_START);
      wait_port(12 + phase);
      #(phase * 509);
      fall_cycle = tx_cycle;
      core_reset(40000);
      wait_core_release();
      model_identity();
      coef_check(6'd32);
      if (in_step || write_pending) begin
        $error("rst_core_n mid-write: in_step %b pending %b", in_step, write_pending);
        errors++;
      end
      repeat (2000) tick();
      check_quiet_after(fall_cycle, "rst_core_n mid-write");
      check_store();
      port_event.delete();
      port_cycle.delete();
      full_write(1'b0, model_current, 1'b1);
      check_store();
    end

    // rst_core_n in the middle of a solve
    load_store(3);
    pulse(STORE_IN_STEP);
    case_index = 3;
    mu <= mu_vectors[3];
    gate_enable <= 1'b1;
    pulse(SOLVE_START);
    repeat (1500) tick();
    core_reset(40000);
    gate_enable <= 1'b0;
    wait_core_release();
    model_identity();
    repeat (100) tick();
    check_store();
    load_store(3);
    pulse(STORE_IN_STEP);
    run_solve(3, cycles);

    $display("solve of both bands: %0d core cycles on average", total_cycles / int'(case_count[0]));
    if (errors == 0) begin
      $display("back_sub: 1 passed, 0 failed");
    end else begin
      $error("back_sub: 0 passed, 1 failed (%0d errors)", errors);
    end
    $finish;
  end

  initial begin
    #(64'd5_000_000_000);
    $error("back_sub: 0 passed, 1 failed (timeout)");
    $finish;
  end

endmodule

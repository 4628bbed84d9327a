// Self-checking top-level testbench of deneb_dpd.
`timescale 1ns/1ps

module deneb_dpd_tb;

  // REGISTER MAP
  localparam logic [11:0] ID = 12'h000;
  localparam logic [11:0] CTRL = 12'h004;
  localparam logic [11:0] STATUS = 12'h008;
  localparam logic [11:0] IRQ_STATUS = 12'h00C;
  localparam logic [11:0] IRQ_ENABLE = 12'h010;
  localparam logic [11:0] ROWS = 12'h014;
  localparam logic [11:0] LAMBDA = 12'h018;
  localparam logic [11:0] MU = 12'h01C;
  localparam logic [11:0] GAIN0 = 12'h020;
  localparam logic [11:0] GAIN1 = 12'h024;
  localparam logic [11:0] SETTLE = 12'h028;
  localparam logic [11:0] ITERATIONS = 12'h02C;
  localparam logic [11:0] OPTIONS = 12'h030;
  localparam logic [11:0] DELAY = 12'h040;
  localparam logic [11:0] RESID0 = 12'h044;
  localparam logic [11:0] RESID1 = 12'h048;
  localparam logic [11:0] FOLD_CYCLES = 12'h04C;
  localparam logic [11:0] FLAGS = 12'h050;
  localparam logic [11:0] RESID_ADDR = 12'h060;
  localparam logic [11:0] RESID_DATA = 12'h064;
  localparam logic [11:0] COEF0 = 12'h100;
  localparam logic [11:0] COEF1 = 12'h180;

  localparam logic [31:0] CTRL_START = 32'h1;
  localparam logic [31:0] CTRL_STOP = 32'h2;
  localparam logic [31:0] CTRL_STORE_WRITE = 32'h4;
  localparam logic [31:0] CTRL_STORE_IN_STEP = 32'h8;

  localparam int LAMBDA_CLAMPED = 0;
  localparam int ROWS_CLAMPED = 1;
  localparam int ZERO_DIAG_0 = 2;
  localparam int ZERO_DIAG_1 = 3;
  localparam int CAPTURE_ABANDONED = 4;
  localparam int REF_GAP = 5;
  localparam int ALIGN_RANGE = 6;
  localparam int STREAM_FAULT = 7;
  localparam int WRITE_ABANDONED = 8;
  localparam int STORE_BUSY = 9;
  localparam int RESID_BUSY = 10;
  localparam int START_REFUSED = 11;

  localparam int PHASE_IDLE = 0;
  localparam int PHASE_WAIT_SWAP = 1;
  localparam int PHASE_SETTLE = 2;
  localparam int PHASE_SEARCH = 3;
  localparam int PHASE_CAPTURE = 4;
  localparam int PHASE_FOLD = 5;
  localparam int PHASE_SOLVE = 6;
  localparam int PHASE_WRITE = 7;

  localparam logic [31:0] UNITY = 32'h4000_0000;

  // Minimum reset lengths of the specification, in ns
  localparam real CORE_RESET_NS = 40.0;
  localparam real FB_RESET_NS = 10.0;
  localparam real TX_RESET_NS = 20.0;
  localparam real APB_RESET_NS = 40.0;

  // CLOCKS AND RESETS
  real period_ns;
  int core_low_ps;
  int core_high_ps;
  logic clk_core;
  logic pclk;
  logic fb_clk;
  logic clk_tx;
  logic rst_core_n;
  logic fb_rst_n;
  logic tx_rst_n;
  logic presetn;

  initial begin
    period_ns = 1.1111;
    void'($value$plusargs("period_ns=%f", period_ns));
    core_low_ps = $rtoi(period_ns * 1000.0 + 0.5) / 2;
    core_high_ps = $rtoi(period_ns * 1000.0 + 0.5) - core_low_ps;
    clk_core = 1'b0;
    #0.7;
    forever begin
      clk_core = 1'b1;
      #(core_high_ps / 1000.0);
      clk_core = 1'b0;
      #(core_low_ps / 1000.0);
    end
  end

  initial begin
    pclk = 1'b0;
    #1.3;
    forever begin
      pclk = 1'b1;
      #5.0;
      pclk = 1'b0;
      #5.0;
    end
  end

  // DEVICE
  logic [6:0]  fb_lane;
  logic        fb_frame;
  logic [63:0] tx_ref_data;
  logic        tx_ref_valid;
  logic [31:0] tx_coef_data;
  logic [5:0]  tx_coef_addr;
  logic        tx_coef_strobe;
  logic        tx_coef_swap;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;
  logic        irq;
  logic        scan_en;
  logic        scan_mode;
  logic [19:0] scan_in;
  logic [19:0] scan_out;

  deneb_dpd dut (
    .fb_clk         (fb_clk),
    .fb_lane        (fb_lane),
    .fb_frame       (fb_frame),
    .fb_rst_n       (fb_rst_n),
    .clk_tx         (clk_tx),
    .tx_rst_n       (tx_rst_n),
    .tx_ref_data    (tx_ref_data),
    .tx_ref_valid   (tx_ref_valid),
    .tx_coef_data   (tx_coef_data),
    .tx_coef_addr   (tx_coef_addr),
    .tx_coef_strobe (tx_coef_strobe),
    .tx_coef_swap   (tx_coef_swap),
    .clk_core       (clk_core),
    .rst_core_n     (rst_core_n),
    .pclk           (pclk),
    .presetn        (presetn),
    .apb_psel       (apb.psel),
    .apb_penable    (apb.penable),
    .apb_pwrite     (apb.pwrite),
    .apb_paddr      (apb.paddr),
    .apb_pwdata     (apb.pwdata),
    .apb_prdata     (apb_prdata),
    .apb_pready     (apb_pready),
    .apb_pslverr    (apb_pslverr),
    .irq            (irq),
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // BENCH MODELS
  int tx_cycle;
  int fb_sample;
  int actuator_bank;
  int actuator_switch;

  dpd_tb_streams streams (
    .fb_clk          (fb_clk),
    .clk_tx          (clk_tx),
    .fb_lane         (fb_lane),
    .fb_frame        (fb_frame),
    .tx_ref_data     (tx_ref_data),
    .tx_ref_valid    (tx_ref_valid),
    .tx_cycle        (tx_cycle),
    .fb_sample       (fb_sample),
    .actuator_bank   (actuator_bank),
    .actuator_switch (actuator_switch)
  );

  dpd_tb_actuator actuator (
    .clk_tx         (clk_tx),
    .tx_rst_n       (tx_rst_n),
    .rst_core_n     (rst_core_n),
    .tx_coef_data   (tx_coef_data),
    .tx_coef_addr   (tx_coef_addr),
    .tx_coef_strobe (tx_coef_strobe),
    .tx_coef_swap   (tx_coef_swap),
    .tx_cycle       (tx_cycle),
    .bank           (actuator_bank),
    .switch_sample  (actuator_switch)
  );

  dpd_tb_apb apb (
    .pclk    (pclk),
    .presetn (presetn),
    .prdata  (apb_prdata),
    .pready  (apb_pready),
    .pslverr (apb_pslverr)
  );

  dpd_tb_register_port regs;

  initial begin
    regs = new(apb);
  end

  // REPORTING
  int failures;
  string test;
  int seed;

  task automatic fail(input string message);
    failures++;
    $display("ERROR %0.3f ns: %s", $realtime, message);
  endtask

  task automatic note(input string message);
    $display("NOTE %0.3f ns: %s", $realtime, message);
  endtask

  function automatic int unsigned next_random();
    seed = seed * 1103515245 + 12345;
    return int'(unsigned'(seed) >> 8);
  endfunction

  // REGISTER ACCESS
  task automatic bus(input bit write, input logic [11:0] address, input logic [31:0] data,
                     output logic [31:0] read_data, output bit error);
    regs.access(write, address, data, read_data, error);
  endtask

  task automatic write_reg(input logic [11:0] address, input logic [31:0] data);
    regs.write_reg(address, data);
  endtask

  task automatic write_refused(input logic [11:0] address, input logic [31:0] data);
    regs.write_refused(address, data);
  endtask

  task automatic read_reg(input logic [11:0] address, output logic [31:0] data);
    regs.read_reg(address, data);
  endtask

  task automatic read_refused(input logic [11:0] address);
    regs.read_refused(address);
  endtask

  task automatic expect_reg(input logic [11:0] address, input logic [31:0] mask,
                            input logic [31:0] value, input string what);
    regs.expect_reg(address, mask, value, what);
  endtask

  task automatic read_status(output logic [31:0] status);
    read_reg(STATUS, status);
  endtask

  function automatic int phase_of(input logic [31:0] status);
    return int'(status[7:4]);
  endfunction

  task automatic clear_flags();
    write_reg(FLAGS, 32'hFFFF_FFFF);
  endtask

  task automatic expect_flags(input logic [31:0] set_bits, input logic [31:0] clear_bits,
                              input string what);
    logic [31:0] flags;
    read_reg(FLAGS, flags);
    if ((flags & set_bits) != set_bits || (flags & clear_bits) != 0) begin
      fail($sformatf("%s: FLAGS %03h, expected set %03h and clear %03h",
                     what, flags, set_bits, clear_bits));
    end
  endtask

  // CASE DATA
  string case_folder;
  int case_tau;
  int case_rows;
  int case_lambda;
  int case_mu;
  int case_gain0;
  int case_gain1;
  int case_settle;
  int case_iterations;
  int case_banks;

  task automatic load_case(input string name);
    int handle;
    string line;
    string key;
    int value;
    case_folder = {"tests/cases/", name};
    handle = $fopen({case_folder, "/case.txt"}, "r");
    if (handle == 0) begin
      fail($sformatf("case %s is missing", name));
      return;
    end
    while ($fgets(line, handle) > 0) begin
      if ($sscanf(line, "%s %d", key, value) == 2) begin
        case (key)
          "TAU": case_tau = value;
          "ROWS": case_rows = value;
          "LAMBDA": case_lambda = value;
          "MU": case_mu = value;
          "GAIN0": case_gain0 = value;
          "GAIN1": case_gain1 = value;
          "SETTLE": case_settle = value;
          "ITERATIONS": case_iterations = value;
          "K": case_banks = value;
          default: ;
        endcase
      end
    end
    $fclose(handle);
    streams.load(case_folder, case_tau, case_banks + 1);
    actuator.load_expected(case_folder, case_banks);
    note($sformatf("case %s: TAU %0d ROWS %0d LAMBDA %0d MU %0d SETTLE %0d, %0d banks",
                   name, case_tau, case_rows, case_lambda, case_mu, case_settle, case_banks));
  endtask

  task automatic program_case(input int iterations);
    write_reg(ROWS, case_rows);
    write_reg(LAMBDA, case_lambda);
    write_reg(MU, case_mu);
    write_reg(GAIN0, case_gain0);
    write_reg(GAIN1, case_gain1);
    write_reg(SETTLE, case_settle);
    write_reg(ITERATIONS, iterations);
    write_reg(OPTIONS, 0);
  endtask

  // RESETS
  task automatic power_up();
    rst_core_n = 1'b0;
    fb_rst_n = 1'b0;
    tx_rst_n = 1'b0;
    presetn = 1'b0;
    #50;
    actuator.armed = 1'b1;
    #40;
    apb.armed = 1'b1;
    #10;
    rst_core_n = 1'b1;
    fb_rst_n = 1'b1;
    tx_rst_n = 1'b1;
    presetn = 1'b1;
    #200;
    check_outputs_known("after reset");
  endtask

  task automatic pulse_core_reset(input real length_ns);
    rst_core_n = 1'b0;
    #(length_ns);
    rst_core_n = 1'b1;
  endtask

  task automatic pulse_fb_reset(input real length_ns);
    fb_rst_n = 1'b0;
    #(length_ns);
    fb_rst_n = 1'b1;
  endtask

  task automatic pulse_tx_reset(input real length_ns);
    tx_rst_n = 1'b0;
    #(length_ns);
    tx_rst_n = 1'b1;
  endtask

  // The requester drops its access along with the APB reset.
  task automatic pulse_apb_reset(input real length_ns);
    presetn = 1'b0;
    regs.idle();
    #(length_ns);
    presetn = 1'b1;
  endtask

  // Released on a falling pclk edge, so the caller can count edges after it.
  task automatic apb_reset_cycles(input int cycles);
    @(negedge pclk);
    presetn = 1'b0;
    regs.idle();
    repeat (cycles) @(negedge pclk);
    presetn = 1'b1;
  endtask

  // Only a four-state simulator can see an unknown here. In the stitched
  // netlist scan_out is the last flop of each chain, which may have no
  // reset, so a run on that netlist leaves scan_out out (+scan_out_free).
  task automatic check_outputs_known(input string when);
    if ($isunknown({tx_coef_data, tx_coef_addr, tx_coef_strobe, tx_coef_swap,
                    apb_prdata, apb_pready, apb_pslverr, irq})) begin
      fail($sformatf("an output is unknown %s", when));
    end
    if (!$test$plusargs("scan_out_free") && $isunknown(scan_out)) begin
      fail($sformatf("scan_out is unknown %s", when));
    end
  endtask

  // COEFFICIENT STORE
  function automatic logic [11:0] coef_address(input int index);
    return (index < 20) ? COEF0 + 12'(4 * index) : COEF1 + 12'(4 * (index - 20));
  endfunction

  task automatic read_store(output logic [31:0] values [40]);
    for (int index = 0; index < 40; index++) begin
      read_reg(coef_address(index), values[index]);
    end
  endtask

  task automatic expect_store_matches_actuator(input string what);
    logic [31:0] values [40];
    int mismatches;
    read_store(values);
    mismatches = 0;
    for (int index = 0; index < 40; index++) begin
      if (values[index] !== actuator.current[index]) begin
        if (mismatches < 4) begin
          fail($sformatf("%s: COEF %0d reads %08h, the actuator holds %08h",
                         what, index, values[index], actuator.current[index]));
        end
        mismatches++;
      end
    end
  endtask

  task automatic expect_store_identity(input string what);
    logic [31:0] values [40];
    read_store(values);
    for (int index = 0; index < 40; index++) begin
      if (values[index] !== ((index == 0 || index == 20) ? UNITY : 32'h0)) begin
        fail($sformatf("%s: COEF %0d reads %08h, not the identity", what, index, values[index]));
      end
    end
  endtask

  task automatic write_store(input logic [31:0] values [40]);
    for (int index = 0; index < 40; index++) begin
      write_reg(coef_address(index), values[index]);
    end
  endtask

  task automatic wait_status(input logic [31:0] mask, input logic [31:0] value,
                             input real limit_ns, input string what);
    logic [31:0] status;
    real start;
    start = $realtime;
    read_status(status);
    while ((status & mask) != value && $realtime - start < limit_ns) begin
      read_status(status);
    end
    if ((status & mask) != value) begin
      fail($sformatf("%s: STATUS %08h after %0.0f ns", what, status, limit_ns));
    end
  endtask

  // Store write of the current set, read back first
  task automatic store_write();
    logic [31:0] values [40];
    int swaps;
    read_store(values);
    for (int index = 0; index < 40; index++) begin
      actuator.store_set[index] = values[index];
    end
    actuator.allow = actuator.ALLOW_STORE;
    swaps = actuator.swaps;
    write_reg(CTRL, CTRL_STORE_WRITE);
    wait_status(32'hB, 32'h2, 3000.0, "store write");
    if (actuator.swaps != swaps + 1) begin
      fail($sformatf("store write gave %0d swaps", actuator.swaps - swaps));
    end
    actuator.allow = actuator.ALLOW_NONE;
  endtask

  // Identity in the store and the actuator
  task automatic rewind();
    logic [31:0] values [40];
    for (int index = 0; index < 40; index++) begin
      values[index] = (index == 0 || index == 20) ? UNITY : 32'h0;
    end
    write_store(values);
    store_write();
    if (actuator_bank != 0) begin
      fail($sformatf("rewind left the amplifier on bank %0d", actuator_bank));
    end
  endtask

  // ITERATIONS
  int phases_seen [8];         // per iteration of the current start, one bit a phase
  int phase_first_sample [8];  // feedback sample at the first sight of each phase
  bit watch_phases;
  int start_sample;            // feedback sample when the last start was written
  int updates_at_start;

  task automatic clear_phases();
    for (int index = 0; index < 8; index++) begin
      phases_seen[index] = 0;
      phase_first_sample[index] = -1;
    end
  endtask

  task automatic start(input bit writes_allowed);
    start_at(writes_allowed, -1);
  endtask

  task automatic wait_idle(input real limit_ns, output logic [31:0] status);
    real start_time;
    start_time = $realtime;
    read_status(status);
    while (status[0] && $realtime - start_time < limit_ns) begin
      #400;
      read_status(status);
    end
    if (status[0]) begin
      fail($sformatf("still busy after %0.0f ns, STATUS %08h", limit_ns, status));
    end
  endtask

  function automatic real iteration_limit_ns(input int rows);
    return 30000.0 + rows * 2.0 * 400.0 * period_ns;
  endfunction

  // Start that ends without a write
  task automatic expect_abandoned(input logic [31:0] flag_bits, input string what);
    logic [31:0] status;
    logic [31:0] irq_status;
    int swaps;
    swaps = actuator.swaps;
    wait_idle(iteration_limit_ns(case_rows), status);
    if (actuator.swaps != swaps) begin
      fail($sformatf("%s: a swap went out", what));
    end
    read_reg(IRQ_STATUS, irq_status);
    if (irq_status[1:0] != 2'b11) begin
      fail($sformatf("%s: IRQ_STATUS %0h, expected done and abandoned", what, irq_status));
    end
    expect_flags(flag_bits | (32'h1 << CAPTURE_ABANDONED), 32'h0, what);
    write_reg(IRQ_STATUS, 32'h3);
    clear_flags();
  endtask

  // STATUS is polled while this is set, to learn the phases each iteration
  // went through. The index is the number of updates seen at the port.
  initial begin
    logic [31:0] status;
    int index;
    watch_phases = 1'b0;
    clear_phases();
    forever begin
      @(negedge pclk);
      if (watch_phases) begin
        read_status(status);
        index = actuator.step_swaps - updates_at_start;
        if (index >= 0 && index < 8) begin
          phases_seen[index] |= 1 << phase_of(status);
        end
        if (phase_first_sample[phase_of(status)] < 0) begin
          phase_first_sample[phase_of(status)] = fb_sample;
        end
      end
    end
  end

  task automatic wait_phase(input int phase, input real limit_ns);
    logic [31:0] status;
    real start_time;
    start_time = $realtime;
    read_status(status);
    while (phase_of(status) != phase && $realtime - start_time < limit_ns) begin
      read_status(status);
    end
    if (phase_of(status) != phase) begin
      fail($sformatf("phase %0d not seen within %0.0f ns", phase, limit_ns));
    end
  endtask

  // TEST STEPS
  localparam int LOCATE_ROWS = 32;  // residual rows read back after every start

  // Fold lengths of the array's schedule with two cells and no stall in the
  // row stream (QR array document, Schedule and Verification). The schedule
  // does not depend on the data and a stall only lengthens a fold, so these
  // are the least FOLD_CYCLES that a fold of 64 or 512 rows can report.
  localparam int SCHEDULE_CYCLES_64 = 14552;
  localparam int SCHEDULE_CYCLES_512 = 114904;

  task automatic start_at(input bit writes_allowed, input int sample);
    actuator.allow = writes_allowed ? actuator.ALLOW_STEP : actuator.ALLOW_NONE;
    write_reg(IRQ_STATUS, 32'h3);
    write_reg(IRQ_ENABLE, 32'h3);
    if (sample >= 0) begin
      while (fb_sample % 2048 != sample % 2048) begin
        @(negedge fb_clk);
      end
    end
    clear_phases();
    updates_at_start = actuator.step_swaps;
    start_sample = fb_sample;
    write_reg(CTRL, CTRL_START);
  endtask

  task automatic wait_writes(input int count, input real limit_ns);
    real start_time;
    start_time = $realtime;
    while (actuator.writes < count && $realtime - start_time < limit_ns) begin
      @(negedge clk_tx);
    end
    if (actuator.writes < count) begin
      fail($sformatf("only %0d of %0d coefficient writes within %0.0f ns",
                     actuator.writes, count, limit_ns));
    end
  endtask

  task automatic wait_updates(input int count, input real limit_ns);
    real start_time;
    start_time = $realtime;
    while (actuator.step_swaps < count && $realtime - start_time < limit_ns) begin
      #100;
    end
    if (actuator.step_swaps < count) begin
      fail($sformatf("%0d updates within %0.0f ns, expected %0d",
                     actuator.step_swaps, limit_ns, count));
    end
  endtask

  function automatic longint square(input longint value);
    return value * value;
  endfunction

  // Residuals are read back without their two low bits, so the energy is
  // held between the least and the largest sum those bits allow.
  task automatic check_residual_window(input int rows, input string what);
    logic [31:0] words [1024];
    logic [31:0] data;
    longint low [2];
    longint high [2];
    longint part;
    logic [31:0] energy;
    write_reg(RESID_ADDR, 0);
    for (int index = 0; index < 1024; index++) begin
      read_reg(RESID_DATA, words[index]);
    end
    expect_reg(RESID_ADDR, 32'h3FF, 0, {what, ", RESID_ADDR after 1024 reads"});
    for (int band = 0; band < 2; band++) begin
      low[band] = 0;
      high[band] = 0;
      for (int row = 0; row < rows; row++) begin
        for (int half_word = 0; half_word < 2; half_word++) begin
          part = 4 * longint'($signed(words[2 * row + band][16 * half_word +: 16]));
          low[band] += (part > 0) ? square(part) : (part + 3 < 0) ? square(part + 3) : 0;
          high[band] += (square(part) > square(part + 3)) ? square(part) : square(part + 3);
        end
      end
      read_reg(band == 0 ? RESID0 : RESID1, energy);
      if (longint'(energy) < (low[band] >>> 16) || longint'(energy) > (high[band] >>> 16)) begin
        fail($sformatf("%s: RESID%0d %0d, the residual window gives %0d..%0d", what,
                       band, energy, low[band] >>> 16, high[band] >>> 16));
      end else begin
        note($sformatf("%s: RESID%0d %0d within %0d..%0d from the window", what, band,
                       energy, low[band] >>> 16, high[band] >>> 16));
      end
    end
    write_reg(RESID_ADDR, 1022);
    for (int index = 0; index < 3; index++) begin
      read_reg(RESID_DATA, data);
      if (data !== words[(1022 + index) % 1024]) begin
        fail($sformatf("%s: residual %0d reads %08h after the wrap, %08h before", what,
                       (1022 + index) % 1024, data, words[(1022 + index) % 1024]));
      end
    end
    expect_reg(RESID_ADDR, 32'h3FF, 1, {what, ", RESID_ADDR after the wrap"});
  endtask

  task automatic check_fold_cycles(input string what);
    logic [31:0] cycles;
    int least;
    least = (case_rows == 64) ? SCHEDULE_CYCLES_64 : (case_rows == 512) ? SCHEDULE_CYCLES_512 : 0;
    read_reg(FOLD_CYCLES, cycles);
    if (int'(cycles[23:0]) < least) begin
      fail($sformatf("%s: FOLD_CYCLES %0d for %0d rows, the schedule alone takes %0d",
                     what, cycles[23:0], case_rows, least));
    end else begin
      note($sformatf("%s: FOLD_CYCLES %0d for %0d rows", what, cycles[23:0], case_rows));
    end
  endtask

  // End of a start and its checks
  task automatic finish(input int count, input string what);
    logic [31:0] status;
    logic [31:0] irq_status;
    wait_idle(count * iteration_limit_ns(case_rows), status);
    check_fold_cycles(what);
    actuator.allow = actuator.ALLOW_NONE;
    if (actuator.step_swaps != updates_at_start + count) begin
      fail($sformatf("%s: %0d updates written, expected %0d",
                     what, actuator.step_swaps - updates_at_start, count));
    end
    if (status[23:8] != count) begin
      fail($sformatf("%s: STATUS counts %0d iterations, expected %0d",
                     what, status[23:8], count));
    end
    if (!status[1] || status[3]) begin
      fail($sformatf("%s: STATUS %08h, expected in step and no write pending", what, status));
    end
    read_reg(IRQ_STATUS, irq_status);
    if (irq_status[1:0] != 2'b01) begin
      fail($sformatf("%s: IRQ_STATUS %0h, expected done only", what, irq_status));
    end
    #20;
    if (irq !== 1'b1) begin
      fail($sformatf("%s: irq low with done enabled", what));
    end
    locate_window(LOCATE_ROWS < case_rows ? LOCATE_ROWS : case_rows, actuator_bank - 1, what);
    if (window_found) begin
      check_update(what);
    end
    expect_store_matches_actuator(what);
    write_reg(IRQ_STATUS, 32'h1);
    #20;
    if (irq !== 1'b0) begin
      fail($sformatf("%s: irq stays high after done is cleared", what));
    end
    note($sformatf("%s: %0d iterations, amplifier on bank %0d", what, count, actuator_bank));
  endtask

  task automatic expect_refused_start(input string what);
    int swaps;
    swaps = actuator.swaps;
    clear_flags();
    start(1'b0);
    #1000;
    expect_reg(STATUS, 32'h1, 32'h0, {what, ", busy after a refused start"});
    expect_flags(32'h1 << START_REFUSED, 32'h0, what);
    if (actuator.swaps != swaps) begin
      fail($sformatf("%s: a refused start wrote the actuator", what));
    end
    clear_flags();
    write_reg(IRQ_STATUS, 32'h3);
  endtask

  task automatic expect_core_cleared(input string what);
    expect_reg(STATUS, 32'hFFFF_FFFF, 32'h0, what);
    expect_reg(DELAY, 32'hFFFF_FFFF, 32'h0, what);
    expect_reg(FLAGS, 32'hFFFF_FFFF, 32'h0, what);
    expect_reg(RESID0, 32'hFFFF_FFFF, 32'h0, what);
    expect_reg(FOLD_CYCLES, 32'hFFFF_FFFF, 32'h0, what);
    expect_store_identity(what);
  endtask

  // WINDOW FROM THE RESIDUALS
  // The residuals are recomputed from the case data for every feedback
  // position, which locates the window exactly and checks the alignment and
  // the error of every row read back.
  function automatic int signed_field(input logic [63:0] word, input int low, input int bits);
    logic [63:0] shifted;
    shifted = word >> low;
    return int'($signed(shifted[15:0] << (16 - bits))) >>> (16 - bits);
  endfunction

  function automatic int saturate(input longint value, input int bits);
    longint high;
    high = (longint'(1) << (bits - 1)) - 1;
    return int'((value > high) ? high : (value < -high - 1) ? -high - 1 : value);
  endfunction

  // Row error, {e_i, e_q}
  function automatic logic [35:0] error_of(input int band, input int position, input int bank);
    logic [55:0] feedback;
    logic [63:0] reference;
    logic [31:0] gain;
    longint y_i, y_q, g_i, g_q, x_i, x_q;
    int e_i, e_q;
    feedback = streams.fb_memory[bank * 2048 + ((position % 2048) + 2048) % 2048];
    reference = reference_at(2 * position);
    gain = band ? case_gain1 : case_gain0;
    y_i = signed_field({8'h0, feedback}, 28 * band + 14, 14);
    y_q = signed_field({8'h0, feedback}, 28 * band, 14);
    x_i = signed_field(reference, 32 * band + 16, 16);
    x_q = signed_field(reference, 32 * band, 16);
    g_i = longint'($signed(gain[31:16]));
    g_q = longint'($signed(gain[15:0]));
    e_i = saturate(((y_i * g_i - y_q * g_q + 512) >>> 10) - 4 * x_i, 18);
    e_q = saturate(((y_i * g_q + y_q * g_i + 512) >>> 10) - 4 * x_q, 18);
    return {e_i[17:0], e_q[17:0]};
  endfunction

  // Aligned reference sample
  function automatic logic [63:0] reference_at(input int position);
    return streams.ref_memory[(((position - case_tau) % 4096) + 4096) % 4096];
  endfunction

  function automatic logic [31:0] residual_of(input int band, input int position, input int bank);
    logic [35:0] e;
    e = error_of(band, position, bank);
    return {e[35:20], e[17:2]};
  endfunction

  function automatic logic [31:0] energy_of(input int band, input int start, input int rows,
                                            input int bank);
    logic [35:0] e;
    longint sum;
    sum = 0;
    for (int row = 0; row < rows; row++) begin
      e = error_of(band, start + row, bank);
      sum += longint'($signed(e[35:18])) * longint'($signed(e[35:18])) +
             longint'($signed(e[17:0])) * longint'($signed(e[17:0]));
    end
    sum = sum >>> 16;
    return (sum > 64'hFFFF_FFFF) ? 32'hFFFF_FFFF : sum[31:0];
  endfunction

  function automatic int zero_rows(input int start);
    int count;
    bit zero;
    count = 0;
    zero = 1'b1;
    while (zero && count < 512) begin
      for (int tap = 0; tap < 4; tap++) begin
        if (reference_at(2 * (start + count) - tap) != '0) begin
          zero = 1'b0;
        end
      end
      if (zero) begin
        count++;
      end
    end
    return count;
  endfunction

  int window_start;
  bit window_found;

  // Zero rows at the start of a window match many positions, so more rows
  // are read until one position is left.
  task automatic locate_window(input int rows, input int bank, input string what);
    logic [31:0] words [1024];
    int best;
    int best_misses;
    int candidates;
    int misses;
    int entries;
    int read_entries;
    logic [31:0] energy;
    logic [31:0] expected;
    write_reg(RESID_ADDR, 0);
    read_entries = 0;
    entries = 2 * rows;
    forever begin
      while (read_entries < entries) begin
        read_reg(RESID_DATA, words[read_entries]);
        read_entries++;
      end
      best = -1;
      best_misses = entries + 1;
      candidates = 0;
      for (int start = 0; start < 2048; start++) begin
        misses = 0;
        for (int index = 0; index < entries && misses < (best_misses > 0 ? best_misses : 1);
             index++) begin
          if (residual_of(index % 2, start + index / 2, bank) !== words[index]) begin
            misses++;
          end
        end
        if (misses == 0) begin
          candidates++;
        end
        if (misses < best_misses) begin
          best = start;
          best_misses = misses;
        end
      end
      if (best_misses != 0 || candidates == 1 || entries >= 2 * case_rows) begin
        break;
      end
      entries = (4 * rows < 2 * case_rows) ? 4 * rows : 2 * case_rows;
      rows = entries / 2;
    end
    window_start = best;
    window_found = best_misses == 0 && candidates == 1;
    if (best_misses != 0) begin
      fail($sformatf("%s: no window position gives the residuals read back, best %0d with %0d of %0d wrong",
                     what, best, best_misses, entries));
    end else if (candidates > 1) begin
      fail($sformatf("%s: %0d window positions give the residuals read back", what, candidates));
    end else begin
      note($sformatf("%s: residuals of %0d rows match the window at feedback sample %0d of bank %0d",
                     what, rows, best, bank));
      for (int band = 0; band < 2; band++) begin
        expected = energy_of(band, best, case_rows, bank);
        read_reg(band == 0 ? RESID0 : RESID1, energy);
        if (energy !== expected) begin
          fail($sformatf("%s: RESID%0d %0d, the window gives %0d", what, band, energy, expected));
        end
      end
    end
  endtask

  // EXACT UPDATE
  // The bench folds the located window itself and predicts every coefficient
  // of the last update from the set that the actuator held before it.
  dpd_tb_solver solver;

  initial begin
    solver = new();
  end

  task automatic check_update(input string what);
    logic [63:0] taps [4];
    int lambda;
    int mismatches;
    lambda = (case_lambda < 64) ? 64 : case_lambda;
    for (int band = 0; band < 2; band++) begin
      solver.clear();
      for (int row = 0; row < case_rows; row++) begin
        for (int tap = 0; tap < 4; tap++) begin
          taps[tap] = reference_at(2 * (window_start + row) - tap);
        end
        solver.form_row(band, taps, error_of(band, window_start + row, actuator_bank - 1));
        solver.fold(0);
      end
      for (int k = 0; k < 20; k++) begin
        solver.form_damping(k, lambda);
        solver.fold(k);
      end
      solver.apply_step(band, case_mu, actuator.previous);
    end
    mismatches = 0;
    for (int index = 0; index < 40; index++) begin
      if (actuator.current[index] !== solver.updated[index]) begin
        if (mismatches < 4) begin
          fail($sformatf("%s: coefficient %0d written as %08h, the window gives %08h", what,
                         index, actuator.current[index], solver.updated[index]));
        end
        mismatches++;
      end
    end
    if (mismatches == 0) begin
      note($sformatf("%s: all 40 coefficients as the window gives", what));
    end
  endtask

  // WORKLOAD
  // Two 512-row iterations, throughput and residual window
  task automatic test_workload();
    logic [31:0] cycles;
    power_up();
    load_case("workload");
    program_case(case_iterations);
    store_write();
    start(1'b1);
    finish(case_iterations, "workload");
    read_reg(FOLD_CYCLES, cycles);
    $display("FIGURE row_cycles %0.1f", real'(cycles[23:0]) / (2.0 * case_rows));
    check_residual_window(case_rows, "workload");
  endtask

  // DELAY AT THE ENDS OF THE SEARCH
  // A first start is abandoned by a reference gap once the search has found
  // the delay; the reference is then moved so that the second start finds
  // the target delay.
  task automatic test_delay(input string name, input int target);
    logic [31:0] delay;
    power_up();
    load_case(name);
    program_case(1);
    store_write();
    clear_flags();
    start(1'b0);
    wait_phase(PHASE_CAPTURE, 30000.0);
    streams.drop_valid(100, 3);
    expect_abandoned(32'h1 << REF_GAP, "reference gap in the window");
    read_reg(DELAY, delay);
    if (!delay[8]) begin
      fail("delay not valid after a reference gap");
    end
    note($sformatf("search found %0d, reference moved by %0d samples",
                   delay[3:0], int'(delay[3:0]) - target));
    streams.shift_reference(int'(delay[3:0]) - target);
    start(1'b1);
    finish(1, name);
    expect_reg(DELAY, 32'h1FF, 32'h100 | target, $sformatf("%s, found delay", name));
  endtask

  // CAPTURE RIGHT AFTER A SWAP
  // Back-to-back iterations without settle time, then a stream fault
  task automatic test_swap_capture();
    logic [31:0] status;
    logic [31:0] delay;
    power_up();
    load_case("short");
    program_case(0);
    write_reg(SETTLE, 0);
    write_reg(OPTIONS, 1);
    store_write();
    watch_phases = 1'b1;
    start(1'b1);
    wait_updates(updates_at_start + 2, 3 * iteration_limit_ns(case_rows));
    wait_phase(PHASE_FOLD, iteration_limit_ns(case_rows));
    write_reg(CTRL, CTRL_STOP);
    finish(3, "three iterations after a stop");
    watch_phases = 1'b0;
    if (!phases_seen[0][PHASE_SEARCH]) begin
      fail($sformatf("first iteration showed no search, phases %02h", phases_seen[0]));
    end
    for (int index = 1; index < 3; index++) begin
      if (phases_seen[index][PHASE_SEARCH]) begin
        fail($sformatf("iteration %0d searched with reuse_delay set", index + 1));
      end
    end
    #2000;
    if (actuator.step_swaps != updates_at_start + 3) begin
      fail("an iteration started after the stop");
    end

    clear_flags();
    streams.break_frame();
    #2000;
    expect_flags(32'h1 << STREAM_FAULT, 32'h0, "frame pattern broken");
    expect_reg(DELAY, 32'h100, 32'h0, "delay after a stream fault");
    rewind();
    write_reg(ITERATIONS, 1);
    watch_phases = 1'b1;
    start(1'b1);
    finish(1, "iteration after a stream fault");
    watch_phases = 1'b0;
    if (!phases_seen[0][PHASE_SEARCH]) begin
      fail("no search after a stream fault although the delay was invalid");
    end
    expect_reg(DELAY, 32'h100, 32'h100, "delay after the forced search");

    // Every search sample counts. Half of them match at a delay one below the
    // one found so far, and only the sum over all 64 keeps that delay.
    read_reg(DELAY, delay);
    if (delay[3:0] == 0) begin
      fail("the search reference needs a delay above 0");
    end
    write_reg(OPTIONS, 0);
    for (int parity = 0; parity < 2; parity++) begin
      rewind();
      streams.search_parity = parity;
      start(1'b1);
      wait_phase(PHASE_SEARCH, iteration_limit_ns(case_rows));
      #1000;
      streams.search_parity = -1;
      finish(1, $sformatf("search with samples of parity %0d moved", parity));
      expect_reg(DELAY, 32'h1FF, delay, $sformatf("delay with samples of parity %0d moved",
                                                   parity));
    end

    // A band-1 gain with a negative i part, on the delay found before
    rewind();
    write_reg(OPTIONS, 1);
    case_gain1 = {16'(-case_gain1[31:16]), 16'(-case_gain1[15:0])};
    write_reg(GAIN1, case_gain1);
    start(1'b1);
    actuator.allow = actuator.ALLOW_ANY;
    finish(1, $sformatf("GAIN1 %08h", case_gain1));
  endtask

  // SILENT BAND AND LEADING ZERO ROWS
  task automatic test_silent();
    int latency;
    power_up();
    load_case("silent_band");
    program_case(case_iterations);
    expect_reg(LAMBDA, 32'hFFFF, 32'd64, "LAMBDA written as 0");
    expect_flags(32'h1 << LAMBDA_CLAMPED, 32'h0, "LAMBDA written as 0");
    clear_flags();
    store_write();
    start(1'b1);
    finish(case_iterations, "silent band");
    expect_flags(32'h0, (32'h1 << ZERO_DIAG_0) | (32'h1 << ZERO_DIAG_1) |
                 (32'h1 << CAPTURE_ABANDONED), "silent band");

    // A first start, abandoned by a reference gap, measures the time from
    // the start to the window; the second start is timed to open its window
    // on the zero lead of the reference period.
    rewind();
    load_case("zero_lead");
    program_case(1);
    clear_flags();
    start_at(1'b0, 1000);
    wait_phase(PHASE_CAPTURE, 30000.0);
    latency = fb_sample - start_sample + 16 - 7;
    streams.drop_valid(100, 3);
    expect_abandoned(32'h1 << REF_GAP, "zero lead, timing start");
    start_at(1'b1, 2 * 2048 + 24 - latency);
    finish(1, "zero lead");
    note($sformatf("start to window about %0d samples, window at sample %0d with %0d zero rows",
                   latency, window_start, zero_rows(window_start)));
    if (zero_rows(window_start) == 0) begin
      fail($sformatf("the window at sample %0d has no leading zero rows", window_start));
    end
  endtask

  // RESETS DURING THE COEFFICIENT WRITE
  task automatic test_reset_write();
    logic [31:0] values [40];
    logic [31:0] flags;
    logic [31:0] expected;
    power_up();
    load_case("short");
    program_case(1);
    store_write();

    clear_flags();
    start(1'b1);
    wait_writes(20, iteration_limit_ns(case_rows));
    pulse_core_reset(CORE_RESET_NS);
    actuator.allow = actuator.ALLOW_NONE;
    #1000;
    expect_core_cleared("rst_core_n in the write");
    expect_refused_start("rst_core_n in the write");
    store_write();

    clear_flags();
    start(1'b1);
    wait_writes(20, iteration_limit_ns(case_rows));
    pulse_tx_reset(TX_RESET_NS);
    actuator.allow = actuator.ALLOW_NONE;
    wait_status(32'hB, 32'h0, 3000.0, "tx_rst_n in the write");
    expect_flags(32'h1 << WRITE_ABANDONED, 32'h0, "tx_rst_n in the write");
    expect_store_matches_actuator("tx_rst_n in the write");
    expect_refused_start("tx_rst_n in the write");
    for (int index = 0; index < 40; index++) begin
      values[index] = actuator.current[index];
    end
    write_store(values);
    write_reg(CTRL, CTRL_STORE_IN_STEP);
    expect_reg(STATUS, 32'h2, 32'h2, "store_in_step after a reload");
    start(1'b1);
    finish(1, "first update after a reload");

    // The swap is already queued behind the last write and can leave within
    // the reset's assertion delay. If the core saw it first, the write is
    // complete; otherwise it is abandoned and the previous set stays.
    clear_flags();
    start(1'b1);
    wait_writes(40, iteration_limit_ns(case_rows));
    pulse_tx_reset(TX_RESET_NS);
    actuator.allow = actuator.ALLOW_NONE;
    wait_status(32'hB, 32'h0, 3000.0, "tx_rst_n before the swap");
    read_reg(FLAGS, flags);
    note($sformatf("tx_rst_n after the last write: the swap %s the port, write %s",
                   actuator_bank == 2 ? "left" : "did not leave",
                   flags[WRITE_ABANDONED] ? "abandoned" : "complete"));
    if (!flags[WRITE_ABANDONED] && actuator_bank != 2) begin
      fail("tx_rst_n before the swap: no swap and the write not abandoned");
    end
    read_store(values);
    for (int index = 0; index < 40; index++) begin
      expected = flags[WRITE_ABANDONED] ? actuator.bank_set[40 + index] : actuator.current[index];
      if (values[index] !== expected) begin
        fail($sformatf("tx_rst_n before the swap: COEF %0d reads %08h, expected %08h",
                       index, values[index], expected));
      end
    end
    expect_refused_start("tx_rst_n before the swap");
    store_write();

    start(1'b1);
    wait_writes(40, iteration_limit_ns(case_rows));
    pulse_core_reset(CORE_RESET_NS);
    actuator.allow = actuator.ALLOW_NONE;
    #1000;
    expect_core_cleared("rst_core_n before the swap");
    expect_refused_start("rst_core_n before the swap");
    store_write();

    clear_flags();
    fork
      begin
        start(1'b1);
        finish(1, "fb_rst_n in the write");
      end
      begin
        wait_writes(20, iteration_limit_ns(case_rows));
        pulse_fb_reset(FB_RESET_NS);
      end
    join
    expect_flags(32'h0, 32'h1 << WRITE_ABANDONED, "fb_rst_n in the write");
    expect_reg(DELAY, 32'h100, 32'h0, "delay after fb_rst_n");
    fork
      begin
        start(1'b1);
        finish(1, "fb_rst_n before the swap");
      end
      begin
        #100;
        wait_writes(40, iteration_limit_ns(case_rows));
        pulse_fb_reset(FB_RESET_NS);
      end
    join
    expect_flags(32'h0, 32'h1 << WRITE_ABANDONED, "fb_rst_n before the swap");
  endtask

  // REGISTER WRITES IN EVERY PHASE AND AN APB RESET IN THE FOLD
  task automatic test_registers();
    logic [31:0] status;
    logic [31:0] data;
    bit error;
    int written_phases;
    int round;
    bit conflicts_done;
    bit done;
    logic [11:0] config_address [8];
    logic [31:0] config_value [8];
    config_address = '{ROWS, LAMBDA, MU, GAIN0, GAIN1, SETTLE, ITERATIONS, OPTIONS};
    config_value = '{32'd128, 32'h7000, 32'h0100, 32'h1234_5678, 32'h8765_4321, 32'd5,
                     32'd7, 32'd1};
    power_up();
    load_case("short");
    program_case(1);
    write_reg(SETTLE, 2000);
    store_write();
    write_reg(RESID_ADDR, 5);
    clear_flags();

    start(1'b1);
    written_phases = 0;
    round = 0;
    conflicts_done = 1'b0;
    done = 1'b0;
    while (!done) begin
      read_status(status);
      if (!status[0]) begin
        done = 1'b1;
      end else begin
        written_phases |= 1 << phase_of(status);
        write_reg(config_address[round % 8], config_value[round % 8]);
        round++;
        if (phase_of(status) == PHASE_FOLD && !conflicts_done) begin
          conflicts_done = 1'b1;
          write_refused(COEF0, 32'h1234_0000);
          bus(1'b0, RESID_DATA, '0, data, error);
          if (!error || data !== '0) begin
            fail($sformatf("RESID_DATA while busy read %08h, pslverr %0d", data, error));
          end
          expect_reg(RESID_ADDR, 32'h3FF, 32'd5, "RESID_ADDR after a refused read");
          write_reg(CTRL, CTRL_START);
          write_reg(CTRL, CTRL_STORE_WRITE);
        end
      end
    end
    note($sformatf("configuration written %0d times, in phases %02h", round, written_phases));
    for (int phase = PHASE_SETTLE; phase <= PHASE_WRITE; phase++) begin
      if (!written_phases[phase]) begin
        fail($sformatf("no configuration write fell in phase %0d", phase));
      end
    end
    finish(1, "configuration written in every phase");
    expect_flags((32'h1 << STORE_BUSY) | (32'h1 << RESID_BUSY) | (32'h1 << START_REFUSED),
                 32'h0, "requests refused while busy");
    clear_flags();
    expect_reg(ROWS, 32'h3FF, 32'd128, "ROWS written during the iteration");
    expect_reg(COEF0, 32'hFFFF_FFFF, actuator.current[0], "COEF refused while busy");

    program_case(1);
    start(1'b1);
    wait_phase(PHASE_FOLD, iteration_limit_ns(case_rows));
    pulse_apb_reset(APB_RESET_NS);
    #50;
    expect_reg(IRQ_ENABLE, 32'hFFFF_FFFF, 32'h0, "IRQ_ENABLE after presetn");
    expect_reg(ROWS, 32'hFFFF_FFFF, 32'h200, "ROWS after presetn");
    expect_reg(LAMBDA, 32'hFFFF_FFFF, 32'h400, "LAMBDA after presetn");
    expect_reg(SETTLE, 32'hFFFF_FFFF, 32'h100, "SETTLE after presetn");
    expect_reg(STATUS, 32'h1, 32'h1, "busy after presetn in the fold");
    write_reg(IRQ_ENABLE, 32'h3);
    finish(1, "presetn in the fold");

    start(1'b1);
    finish(1, "start with the staging kept over presetn");
  endtask

  // APB RULES, REGISTER RESETS AND ACCESSES AROUND RESETS
  task automatic test_apb();
    logic [31:0] data;
    bit error;
    logic [11:0] unmapped [10];
    logic [11:0] read_only [7];
    unmapped = '{12'h034, 12'h03C, 12'h054, 12'h05C, 12'h068, 12'h0FC, 12'h150, 12'h17C,
                 12'h1D0, 12'hFFC};
    read_only = '{ID, STATUS, DELAY, RESID0, RESID1, FOLD_CYCLES, RESID_DATA};
    power_up();

    expect_reg(ID, 32'hFFFF_FFFF, 32'h4450_4401, "ID");
    expect_reg(CTRL, 32'hFFFF_FFFF, 32'h0, "CTRL reads 0");
    expect_reg(STATUS, 32'hFFFF_FFFF, 32'h0, "STATUS after reset");
    expect_reg(IRQ_STATUS, 32'hFFFF_FFFF, 32'h0, "IRQ_STATUS after reset");
    expect_reg(IRQ_ENABLE, 32'hFFFF_FFFF, 32'h0, "IRQ_ENABLE after reset");
    expect_reg(ROWS, 32'hFFFF_FFFF, 32'h200, "ROWS after reset");
    expect_reg(LAMBDA, 32'hFFFF_FFFF, 32'h400, "LAMBDA after reset");
    expect_reg(MU, 32'hFFFF_FFFF, 32'h4000, "MU after reset");
    expect_reg(GAIN0, 32'hFFFF_FFFF, 32'h4000_0000, "GAIN0 after reset");
    expect_reg(GAIN1, 32'hFFFF_FFFF, 32'h4000_0000, "GAIN1 after reset");
    expect_reg(SETTLE, 32'hFFFF_FFFF, 32'h100, "SETTLE after reset");
    expect_reg(ITERATIONS, 32'hFFFF_FFFF, 32'h1, "ITERATIONS after reset");
    expect_reg(OPTIONS, 32'hFFFF_FFFF, 32'h0, "OPTIONS after reset");
    expect_reg(RESID_ADDR, 32'hFFFF_FFFF, 32'h0, "RESID_ADDR after reset");
    expect_core_cleared("after reset");
    if (irq !== 1'b0) begin
      fail("irq high after reset");
    end

    foreach (unmapped[index]) begin
      read_refused(unmapped[index]);
      write_refused(unmapped[index], 32'hFFFF_FFFF);
    end
    expect_reg(OPTIONS, 32'hFFFF_FFFF, 32'h0, "OPTIONS after unmapped writes");
    foreach (read_only[index]) begin
      write_refused(read_only[index], 32'h5A5A_5A5A);
    end
    expect_reg(ID, 32'hFFFF_FFFF, 32'h4450_4401, "ID after a write");
    expect_reg(STATUS, 32'hFFFF_FFFF, 32'h0, "STATUS after a write");
    expect_reg(DELAY, 32'hFFFF_FFFF, 32'h0, "DELAY after a write");

    write_reg(ROWS, 100);
    expect_reg(ROWS, 32'h3FF, 100, "ROWS 100");
    expect_flags(32'h0, 32'h1 << ROWS_CLAMPED, "ROWS 100");
    write_reg(ROWS, 101);
    expect_reg(ROWS, 32'h3FF, 100, "ROWS 101, bit 0 forced to 0");
    write_reg(ROWS, 1000);
    expect_reg(ROWS, 32'h3FF, 512, "ROWS 1000");
    expect_flags(32'h1 << ROWS_CLAMPED, 32'h1 << LAMBDA_CLAMPED, "ROWS 1000");
    write_reg(ROWS, 10);
    expect_reg(ROWS, 32'h3FF, 64, "ROWS 10");
    write_reg(LAMBDA, 0);
    expect_reg(LAMBDA, 32'hFFFF, 64, "LAMBDA 0");
    write_reg(LAMBDA, 63);
    expect_reg(LAMBDA, 32'hFFFF, 64, "LAMBDA 63");
    write_reg(LAMBDA, 32'hFFFF);
    expect_reg(LAMBDA, 32'hFFFF, 32'hFFFF, "LAMBDA FFFF");
    expect_flags((32'h1 << ROWS_CLAMPED) | (32'h1 << LAMBDA_CLAMPED), 32'h0, "both clamps");
    write_reg(FLAGS, 32'h1 << LAMBDA_CLAMPED);
    expect_flags(32'h1 << ROWS_CLAMPED, 32'h1 << LAMBDA_CLAMPED, "LAMBDA_CLAMPED cleared alone");
    write_reg(FLAGS, 32'h1 << ROWS_CLAMPED);
    expect_reg(FLAGS, 32'hFFFF_FFFF, 32'h0, "FLAGS cleared");
    write_reg(MU, 32'hA5A5);
    expect_reg(MU, 32'hFFFF, 32'hA5A5, "MU");
    write_reg(GAIN0, 32'h8001_7FFF);
    expect_reg(GAIN0, 32'hFFFF_FFFF, 32'h8001_7FFF, "GAIN0");
    write_reg(GAIN1, 32'h1357_9BDF);
    expect_reg(GAIN1, 32'hFFFF_FFFF, 32'h1357_9BDF, "GAIN1");
    write_reg(SETTLE, 32'hBEEF);
    expect_reg(SETTLE, 32'hFFFF, 32'hBEEF, "SETTLE");
    write_reg(ITERATIONS, 32'hC3);
    expect_reg(ITERATIONS, 32'hFF, 32'hC3, "ITERATIONS");
    write_reg(OPTIONS, 1);
    expect_reg(OPTIONS, 32'h1, 32'h1, "OPTIONS");
    write_reg(IRQ_ENABLE, 3);
    expect_reg(IRQ_ENABLE, 32'h3, 32'h3, "IRQ_ENABLE");
    #20;
    if (irq !== 1'b0) begin
      fail("irq high with nothing in IRQ_STATUS");
    end
    write_reg(RESID_ADDR, 32'h3FF);
    expect_reg(RESID_ADDR, 32'h3FF, 32'h3FF, "RESID_ADDR 3FF");
    read_reg(RESID_DATA, data);
    expect_reg(RESID_ADDR, 32'h3FF, 32'h0, "RESID_ADDR wraps from 1023");
    write_reg(COEF1 + 12'd8, 32'h0123_4567);
    expect_reg(COEF1 + 12'd8, 32'hFFFF_FFFF, 32'h0123_4567, "COEF write while idle");
    expect_reg(STATUS, 32'h2, 32'h0, "in step after a COEF write");
    write_reg(COEF1 + 12'd8, 32'h0);
    expect_refused_start("out of step after reset");

    // A setup phase at each of the first three edges after presetn
    for (int edge_index = 1; edge_index <= 3; edge_index++) begin
      apb_reset_cycles(4);
      repeat (edge_index - 1) @(negedge pclk);
      regs.transfer_now(1'b1, IRQ_ENABLE, edge_index, data, error);
      if (error) begin
        fail($sformatf("write at edge %0d after presetn ended with pslverr", edge_index));
      end
      expect_reg(IRQ_ENABLE, 32'h3, edge_index, $sformatf("write at edge %0d after presetn",
                                                          edge_index));
      apb_reset_cycles(4);
      repeat (edge_index - 1) @(negedge pclk);
      regs.transfer_now(1'b0, COEF0, '0, data, error);
      if (error || data !== UNITY) begin
        fail($sformatf("COEF read at edge %0d after presetn gave %08h, pslverr %0d",
                       edge_index, data, error));
      end
    end

    // pready stays low while the APB logic is in reset
    @(negedge pclk);
    presetn = 1'b0;
    regs.locked = 1'b1;
    apb.psel = 1'b1;
    apb.paddr = ID;
    repeat (2) @(negedge pclk);
    apb.penable = 1'b1;
    repeat (6) begin
      @(negedge pclk);
      if (apb_pready !== 1'b0) begin
        fail("pready high while presetn is low");
      end
    end
    regs.idle();
    regs.locked = 1'b0;
    presetn = 1'b1;
    #100;

    // rst_core_n alone: pclk registers answer, core registers refuse
    load_case("short");
    rst_core_n = 1'b0;
    #200;
    program_case(1);
    expect_reg(ROWS, 32'h3FF, case_rows, "ROWS written while clk_core is in reset");
    read_refused(COEF0);
    read_refused(STATUS);
    read_refused(DELAY);
    write_refused(CTRL, CTRL_STORE_WRITE);
    write_refused(COEF0, 32'h0);
    @(negedge pclk);
    rst_core_n = 1'b1;
    regs.transfer_now(1'b0, COEF0, '0, data, error);
    if (error ? data !== '0 : data !== UNITY) begin
      fail($sformatf("COEF read right after rst_core_n gave %08h, pslverr %0d", data, error));
    end
    note($sformatf("COEF read in the first cycle after rst_core_n: %s",
                   error ? "refused" : "answered"));
    repeat (6) @(negedge pclk);
    expect_reg(COEF0, 32'hFFFF_FFFF, UNITY, "COEF read after rst_core_n");

    // The staging registers take the pclk copies when rst_core_n ends.
    store_write();
    start(1'b1);
    finish(1, "configuration written while clk_core was in reset");
    start(1'b1);
    write_reg(IRQ_ENABLE, 32'h2);
    wait_idle(iteration_limit_ns(case_rows), data);
    actuator.allow = actuator.ALLOW_NONE;
    #20;
    if (irq !== 1'b0) begin
      fail("irq high with done not enabled");
    end
    expect_reg(IRQ_STATUS, 32'h3, 32'h1, "done with its enable low");
    write_reg(IRQ_STATUS, 32'h3);

    // tx_rst_n alone puts the store out of step; a store write right after
    @(negedge pclk);
    pulse_tx_reset(TX_RESET_NS);
    expect_reg(STATUS, 32'h2, 32'h0, "in step after tx_rst_n");
    store_write();
    @(negedge pclk);
    pulse_fb_reset(FB_RESET_NS);
    expect_reg(DELAY, 32'h100, 32'h0, "delay after fb_rst_n");
    expect_reg(STATUS, 32'h2, 32'h2, "in step after fb_rst_n");
    start(1'b1);
    finish(1, "start right after fb_rst_n");
  endtask

  // RESETS IN MID-TRAFFIC, AT THEIR MINIMUM LENGTH, ALONE AND TOGETHER
  task automatic test_resets();
    real wait_ns;
    power_up();
    load_case("short");
    program_case(1);
    write_reg(OPTIONS, 1);
    store_write();

    clear_flags();
    start(1'b0);
    wait_phase(PHASE_CAPTURE, iteration_limit_ns(case_rows));
    pulse_fb_reset(FB_RESET_NS);
    expect_abandoned(32'h0, "fb_rst_n in the capture");
    expect_reg(DELAY, 32'h100, 32'h0, "delay after fb_rst_n in the capture");
    expect_reg(STATUS, 32'h2, 32'h2, "in step after fb_rst_n in the capture");

    watch_phases = 1'b1;
    start(1'b1);
    finish(1, "reuse_delay after fb_rst_n");
    watch_phases = 1'b0;
    if (!phases_seen[0][PHASE_SEARCH]) begin
      fail("no search after fb_rst_n although reuse_delay was set");
    end

    write_reg(OPTIONS, 0);
    start(1'b0);
    wait_phase(PHASE_SEARCH, iteration_limit_ns(case_rows));
    pulse_tx_reset(TX_RESET_NS);
    expect_abandoned(32'h0, "tx_rst_n in the search");
    expect_reg(DELAY, 32'h100, 32'h0, "delay after tx_rst_n in the search");
    expect_reg(STATUS, 32'h2, 32'h0, "in step after tx_rst_n in the search");
    expect_refused_start("tx_rst_n in the search");
    store_write();

    start(1'b0);
    wait_phase(PHASE_FOLD, iteration_limit_ns(case_rows));
    pulse_core_reset(CORE_RESET_NS);
    #500;
    expect_core_cleared("rst_core_n in the fold");
    store_write();
    start(1'b1);
    finish(1, "first update after rst_core_n in the fold");

    // All four together from a random point of an iteration
    rewind();
    start(1'b1);
    wait_ns = (next_random() % 1000) * iteration_limit_ns(case_rows) / 2000.0;
    note($sformatf("all resets together %0.0f ns after the start", wait_ns));
    #(wait_ns);
    fork
      pulse_core_reset(CORE_RESET_NS);
      pulse_fb_reset(FB_RESET_NS);
      pulse_tx_reset(TX_RESET_NS);
      pulse_apb_reset(APB_RESET_NS);
    join
    actuator.allow = actuator.ALLOW_NONE;
    #200;
    check_outputs_known("after all resets together");
    if (irq !== 1'b0) begin
      fail("irq high after all resets together");
    end
    expect_core_cleared("all resets together");
    expect_reg(ROWS, 32'hFFFF_FFFF, 32'h200, "ROWS after all resets together");
    program_case(1);
    store_write();
    if (actuator_bank != 0) begin
      fail("store write after the resets did not bring back the identity");
    end
    start(1'b1);
    finish(1, "first update after all resets together");
  endtask

  // CONFIGURATION WRITE AGAINST AN APB RESET
  // The pins are driven here rather than by the requester, which would end
  // the access when presetn falls. The access phase of the write ends on the
  // rising pclk edge 45 ns after the first falling edge, and presetn falls
  // offset_ns from that edge.
  task automatic config_write_near_apb_reset(input logic [11:0] address, input logic [31:0] data,
                                             input real offset_ns);
    int waits;
    while (regs.locked) begin
      @(negedge pclk);
    end
    regs.locked = 1'b1;
    @(negedge pclk);
    fork
      begin
        repeat (3) @(negedge pclk);
        apb.psel = 1'b1;
        apb.pwrite = 1'b1;
        apb.paddr = address;
        apb.pwdata = data;
        @(negedge pclk);
        apb.penable = 1'b1;
        waits = 0;
        while (apb_pready !== 1'b1 && waits < 400) begin
          @(negedge pclk);
          waits++;
        end
        if (apb_pready !== 1'b1) begin
          fail($sformatf("no pready for the write with presetn at %0.1f ns", offset_ns));
        end
        @(negedge pclk);
        regs.idle();
      end
      begin
        #(45.0 + offset_ns);
        presetn = 1'b0;
        #(APB_RESET_NS);
        presetn = 1'b1;
      end
    join
    regs.locked = 1'b0;
    #50;
  endtask

  // RESET PHASE SWEEPS ACROSS TRANSFERS BETWEEN CLOCKS
  task automatic test_reset_sweep();
    logic [31:0] data;
    logic [31:0] values [40];
    logic [31:0] status;
    bit error;
    int leaked;
    int swaps;
    int sample;
    real offset;
    bit held;
    bit arrived;
    power_up();
    load_case("short");
    program_case(1);
    store_write();

    // tx_rst_n from eight writes before the end to past the swap, 1 ns steps
    // Every tx_rst_n leaves the store out of step. The write is abandoned
    // unless its swap left and was confirmed before the reset reached the core.
    leaked = 0;
    for (int step = 0; step < 40; step++) begin
      read_store(values);
      for (int index = 0; index < 40; index++) begin
        actuator.store_set[index] = values[index];
      end
      actuator.allow = actuator.ALLOW_STORE;
      clear_flags();
      swaps = actuator.swaps;
      write_reg(CTRL, CTRL_STORE_WRITE);
      wait_writes(32, 3000.0);
      #(step * 1.017);
      pulse_tx_reset(TX_RESET_NS);
      actuator.allow = actuator.ALLOW_NONE;
      wait_status(32'hB, 32'h0, 3000.0, $sformatf("tx_rst_n sweep step %0d", step));
      read_reg(STATUS, status);
      read_reg(FLAGS, data);
      if (actuator.swaps != swaps) begin
        leaked++;
      end
      if (status[1] || (!data[WRITE_ABANDONED] && actuator.swaps == swaps)) begin
        fail($sformatf("tx_rst_n sweep step %0d: in step %0d, write_abandoned %0d, %0d swaps",
                       step, status[1], data[WRITE_ABANDONED], actuator.swaps - swaps));
      end
    end
    note($sformatf("tx_rst_n sweep: the swap had left in %0d of 40 steps", leaked));
    store_write();

    // rst_core_n over the same span, 2 ns steps
    for (int step = 0; step < 12; step++) begin
      actuator.store_set = values;
      actuator.allow = actuator.ALLOW_STORE;
      write_reg(CTRL, CTRL_STORE_WRITE);
      wait_writes(37, 3000.0);
      #(step * 2.034);
      pulse_core_reset(CORE_RESET_NS);
      actuator.allow = actuator.ALLOW_NONE;
      #300;
      expect_reg(STATUS, 32'hF, 32'h0, $sformatf("rst_core_n sweep step %0d", step));
      expect_store_identity($sformatf("rst_core_n sweep step %0d", step));
      store_write();
      read_store(values);
    end

    // presetn in each pclk cycle of a core read
    for (int step = 0; step < 14; step++) begin
      fork
        begin
          bus(1'b0, COEF0, '0, data, error);
        end
        begin
          @(negedge pclk);
          repeat (step) @(negedge pclk);
          pulse_apb_reset(APB_RESET_NS);
        end
      join
      #30;
      expect_reg(COEF0, 32'hFFFF_FFFF, UNITY, $sformatf("COEF read after presetn step %0d", step));
      write_reg(COEF0 + 12'd4, 32'h0000_0100 + step);
      expect_reg(COEF0 + 12'd4, 32'hFFFF_FFFF, 32'h0000_0100 + step,
                 $sformatf("COEF write after presetn step %0d", step));
    end
    write_reg(COEF0 + 12'd4, 32'h0);

    // presetn around a configuration write, 1 ns steps
    // ROWS 2 is clamped to the 64 that the staging holds already, and sets
    // FLAGS.rows_clamped only if its copy reaches clk_core. presetn falling
    // more than 30 ns before the end of the access phase resets the APB
    // logic ahead of the setup phase, so the write completes after the
    // release.
    clear_flags();
    for (int step = 0; step < 50; step++) begin
      offset = -39.5 + step;
      held = offset < -30.0;
      arrived = held || offset > -10.0;
      config_write_near_apb_reset(ROWS, 2, offset);
      read_reg(FLAGS, data);
      read_reg(ROWS, status);
      if (data[ROWS_CLAMPED] != arrived || status != (held ? 32'd64 : 32'd512)) begin
        fail($sformatf("presetn %0.1f ns from the end of a ROWS write: copy %s, ROWS %0d",
                       offset, data[ROWS_CLAMPED] ? "arrived" : "dropped", status));
      end
      clear_flags();
    end

    // Every copy carries all the configuration registers, and presetn has
    // returned the pclk ones to their reset values, so the case is written
    // again before each ROWS write, and its copies are left 300 ns to land.
    // Neither start writes the configuration, so the first runs on the 64
    // rows kept in the staging and the second on the 128 that arrived.
    program_case(1);
    #300;
    config_write_near_apb_reset(ROWS, 128, -12.5);
    rewind();
    start(1'b1);
    finish(1, "ROWS write dropped by presetn");
    program_case(1);
    #300;
    config_write_near_apb_reset(ROWS, 128, -7.5);
    case_rows = 128;
    rewind();
    start(1'b1);
    actuator.allow = actuator.ALLOW_ANY;
    finish(1, "ROWS write that arrived ahead of presetn");
    case_rows = 64;

    // rst_core_n in each pclk cycle of a core read
    for (int step = 0; step < 14; step++) begin
      fork
        begin
          bus(1'b0, COEF0 + 12'd4, '0, data, error);
          if (data !== '0) begin
            fail($sformatf("COEF read across rst_core_n step %0d gave %08h", step, data));
          end
        end
        begin
          @(negedge pclk);
          repeat (step) @(negedge pclk);
          pulse_core_reset(CORE_RESET_NS);
        end
      join
      #100;
      expect_reg(COEF0, 32'hFFFF_FFFF, UNITY, $sformatf("COEF read after rst_core_n step %0d", step));
    end

    // fb_rst_n across one feedback word, half bit-time steps
    for (int step = 0; step < 16; step++) begin
      sample = fb_sample;
      while (fb_sample == sample) begin
        @(posedge fb_clk);
      end
      #(step * 0.5085);
      pulse_fb_reset(FB_RESET_NS);
      #200;
    end
    program_case(1);
    store_write();
    start(1'b1);
    finish(1, "first update after the reset sweeps");
  endtask

  task automatic run_test(input string name);
    note($sformatf("test %s, seed %0d, clk_core period %0.4f ns", name, seed, period_ns));
    case (name)
      "workload": test_workload();
      "delay_min": test_delay("delay_min", 0);
      "delay_max": test_delay("delay_max", 15);
      "swap_capture": test_swap_capture();
      "silent": test_silent();
      "reset_write": test_reset_write();
      "registers": test_registers();
      "apb": test_apb();
      "resets": test_resets();
      "reset_sweep": test_reset_sweep();
      default: fail($sformatf("no test named %s", name));
    endcase
  endtask

  // RUN
  initial begin
    failures = 0;
    seed = 1;
    rst_core_n = 1'b0;
    fb_rst_n = 1'b0;
    tx_rst_n = 1'b0;
    presetn = 1'b0;
    scan_en = 1'b0;
    scan_mode = 1'b0;
    scan_in = '0;
    case_folder = "";
    case_tau = 0;
    case_rows = 64;
    case_lambda = 1024;
    case_mu = 16384;
    case_gain0 = 32'h4000_0000;
    case_gain1 = 32'h4000_0000;
    case_settle = 256;
    case_iterations = 1;
    case_banks = 0;
    if (!$value$plusargs("test=%s", test)) begin
      test = "workload";
    end
    void'($value$plusargs("seed=%d", seed));
    run_test(test);
    finish_run();
  end

  task automatic finish_run();
    failures += actuator.failures + apb.failures + regs.failures;
    $display("NOTE %s: %0d APB accesses, longest wait %0d pclk, %0d strobes, %0d swaps",
             test, regs.accesses, regs.longest_wait, actuator.strobes, actuator.swaps);
    if (failures == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d failures", failures);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  // WATCHDOG
  initial begin
    real limit_us;
    limit_us = 1000.0;
    void'($value$plusargs("limit_us=%f", limit_us));
    #(limit_us * 1000.0);
    fail($sformatf("watchdog: still running after %0.0f us", limit_us));
    finish_run();
  end

endmodule

// Unit testbench of the capture controller with both receivers and the RAM models.
`timescale 1ps/1ps
module tb_capture;

  // CLOCKS
  localparam int FB_HALF = 1017;       // fb_clk 2034 ps
  localparam int TX_HALF = 2034;       // clk_tx 4068 ps
  localparam int TX_INPUT_DELAY = 1800;

  logic clk_core = 1'b0;
  logic fb_clk = 1'b0;
  logic clk_tx = 1'b0;

  // Each seed starts the three clocks at another phase to each other.
  int fb_start = 3000 + $urandom_range(0, 2033);
  int tx_start = 3000 + $urandom_range(0, 4067);
  int core_start = $urandom_range(0, 1110);

  initial begin
    #core_start;
    forever begin
      #555 clk_core = 1'b1;
      #556 clk_core = 1'b0;
    end
  end

  initial begin
    #(fb_start - FB_HALF);
    forever begin
      #FB_HALF fb_clk = ~fb_clk;
    end
  end

  initial begin
    #(tx_start - TX_HALF);
    forever begin
      #TX_HALF clk_tx = ~clk_tx;
    end
  end

  // RESETS
  logic rst_core_n = 1'b0;
  logic fb_rst_n = 1'b0;
  logic tx_rst_n = 1'b0;
  logic core_rst_n;
  logic fb_rst_core_n;
  logic tx_rst_core_n;
  logic fb_rst_fb_n;
  logic core_rst_fb_n;
  logic tx_rst_tx_n;
  logic core_rst_tx_n;

  dpd_reset_sync u_rst_core    (.clk(clk_core), .rst_in_n(rst_core_n), .rst_out_n(core_rst_n));
  dpd_reset_sync u_rst_fb_core (.clk(clk_core), .rst_in_n(fb_rst_n),   .rst_out_n(fb_rst_core_n));
  dpd_reset_sync u_rst_tx_core (.clk(clk_core), .rst_in_n(tx_rst_n),   .rst_out_n(tx_rst_core_n));
  dpd_reset_sync u_rst_fb      (.clk(fb_clk),   .rst_in_n(fb_rst_n),   .rst_out_n(fb_rst_fb_n));
  dpd_reset_sync u_rst_core_fb (.clk(fb_clk),   .rst_in_n(rst_core_n), .rst_out_n(core_rst_fb_n));
  dpd_reset_sync u_rst_tx      (.clk(clk_tx),   .rst_in_n(tx_rst_n),   .rst_out_n(tx_rst_tx_n));
  dpd_reset_sync u_rst_core_tx (.clk(clk_tx),   .rst_in_n(rst_core_n), .rst_out_n(core_rst_tx_n));

  // STIMULUS PATTERNS
  // Every sample carries its sequence number, so a monitor can tell which one it is.
  function automatic logic [55:0] fb_word_of(input logic [13:0] seq);
    logic [13:0] b0_q;
    logic [13:0] b1_q;
    b0_q = (seq * 14'd5) ^ 14'h2aaa;
    b1_q = seq * 14'd3;
    return {~seq, b1_q, seq, b0_q};
  endfunction

  function automatic logic [63:0] ref_of(input logic [15:0] seq);
    logic [15:0] b0_q;
    logic [15:0] b1_q;
    b0_q = seq * 16'd40503;
    b1_q = seq ^ 16'h8421;
    return {~seq, b1_q, seq, b0_q};
  endfunction

  function automatic logic [31:0] ref_low(input logic [15:0] seq);
    logic [63:0] data;
    data = ref_of(seq);
    return data[31:0];
  endfunction

  function automatic logic [31:0] ref_high(input logic [15:0] seq);
    logic [63:0] data;
    data = ref_of(seq);
    return data[63:32];
  endfunction

  function automatic logic [31:0] fb_ram_sample(input logic [27:0] sample);
    return {{2{sample[27]}}, sample[27:14], {2{sample[13]}}, sample[13:0]};
  endfunction

  // FEEDBACK SERIALIZER
  // Bits change a quarter period before each edge, so they are centred on it.
  logic [6:0]  fb_lane = '0;
  logic        fb_frame = 1'b0;
  logic [31:0] fb_tx_seq = 32'd100;
  int          fb_break_seq = -1;
  time         fb_tx_time [16384];

  initial begin
    logic [55:0] word;
    #(fb_start - FB_HALF / 2);
    forever begin
      word = fb_word_of(fb_tx_seq[13:0]);
      fb_tx_time[fb_tx_seq[13:0]] = $time;
      for (int t = 0; t < 8; t++) begin
        for (int lane = 0; lane < 7; lane++) begin
          fb_lane[lane] = word[8 * lane + 7 - t];
        end
        fb_frame = (t < 4);
        if (fb_tx_seq == fb_break_seq && t == 2) begin
          fb_frame = 1'b0;
        end
        #FB_HALF;
      end
      fb_tx_seq = fb_tx_seq + 1;
    end
  end

  // REFERENCE DRIVER
  logic [63:0] tx_ref_data = '0;
  logic        tx_ref_valid = 1'b0;
  logic [31:0] ref_tx_seq = 32'd5000;
  bit          ref_gap_next = 1'b0;
  time         ref_tx_time [65536];

  always @(posedge clk_tx) begin
    #TX_INPUT_DELAY;
    tx_ref_data = ref_of(ref_tx_seq[15:0]);
    tx_ref_valid = ~ref_gap_next;
    ref_gap_next = 1'b0;
    ref_tx_time[ref_tx_seq[15:0]] = $time;
    ref_tx_seq = ref_tx_seq + 1;
  end

  // DEVICE UNDER TEST
  logic         search_start = 1'b0;
  logic         window_start = 1'b0;
  logic [3:0]   delay = '0;
  logic         cap_busy;
  logic         cap_done;
  logic         cap_abandon;
  logic         stream_restart;
  logic         flag_ref_gap;
  logic         flag_align_range;
  logic         flag_stream_fault;
  logic [95:0]  prologue_0;
  logic [95:0]  prologue_1;
  logic         ref_we;
  logic [7:0]   ref_addr;
  logic [127:0] ref_wdata_0;
  logic [127:0] ref_wdata_1;
  logic         fb_we;
  logic [7:0]   fb_addr;
  logic [63:0]  fb_wdata_0;
  logic [63:0]  fb_wdata_1;

  dpd_capture u_dut (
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
    .search_start      (search_start),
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
    .ref_we            (ref_we),
    .ref_addr          (ref_addr),
    .ref_wdata_0       (ref_wdata_0),
    .ref_wdata_1       (ref_wdata_1),
    .fb_we             (fb_we),
    .fb_addr           (fb_addr),
    .fb_wdata_0        (fb_wdata_0),
    .fb_wdata_1        (fb_wdata_1)
  );

  // RAMS
  // The capture owns the ports while cap_busy is high and the bench reads them otherwise.
  logic         read_ce = 1'b0;
  logic [7:0]   read_addr = '0;
  logic         ref_ram_ce;
  logic [7:0]   ref_ram_addr;
  logic         fb_ram_ce;
  logic [7:0]   fb_ram_addr;
  logic [127:0] ref_rdata_0;
  logic [127:0] ref_rdata_1;
  logic [63:0]  fb_rdata_0;
  logic [63:0]  fb_rdata_1;

  assign ref_ram_ce = cap_busy ? ref_we : read_ce;
  assign ref_ram_addr = cap_busy ? ref_addr : read_addr;
  assign fb_ram_ce = cap_busy ? fb_we : read_ce;
  assign fb_ram_addr = cap_busy ? fb_addr : read_addr;

  dpd_sram_256x128 u_ref_ram_0 (.clk(clk_core), .scan_mode(1'b0), .ce(ref_ram_ce), .we(ref_we & cap_busy),
                                .addr(ref_ram_addr), .wdata(ref_wdata_0), .rdata(ref_rdata_0));
  dpd_sram_256x128 u_ref_ram_1 (.clk(clk_core), .scan_mode(1'b0), .ce(ref_ram_ce), .we(ref_we & cap_busy),
                                .addr(ref_ram_addr), .wdata(ref_wdata_1), .rdata(ref_rdata_1));
  dpd_sram_256x64  u_fb_ram_0  (.clk(clk_core), .scan_mode(1'b0), .ce(fb_ram_ce), .we(fb_we & cap_busy),
                                .addr(fb_ram_addr), .wdata(fb_wdata_0), .rdata(fb_rdata_0));
  dpd_sram_256x64  u_fb_ram_1  (.clk(clk_core), .scan_mode(1'b0), .ce(fb_ram_ce), .we(fb_we & cap_busy),
                                .addr(fb_ram_addr), .wdata(fb_wdata_1), .rdata(fb_rdata_1));

  // ERROR COUNT
  int errors = 0;

  task automatic fail(input string text);
    errors++;
    $display("%0t ERROR %s", $time, text);
  endtask

  task automatic core_cycles(input int count);
    repeat (count) @(negedge clk_core);
  endtask

  // STREAM MONITOR
  // Checks that every popped word is intact and in order, and that the
  // arrival counts number the words from the restart point on.
  logic [13:0] fb_prev;
  logic [15:0] ref_prev;
  bit          fb_prev_valid = 1'b0;
  bit          ref_prev_valid = 1'b0;
  bit          fb_gap_allowed = 1'b1;
  bit          fb_after_fault = 1'b0;
  bit          counts_forced = 1'b0;
  bit          ref_gap_allowed = 1'b1;
  bit          fb_need_base = 1'b1;
  bit          ref_need_base = 1'b1;
  logic [13:0] fb_base;
  logic [15:0] ref_base;
  int          fb_words = 0;
  int          ref_words = 0;
  int          fb_faults = 0;
  int          restarts = 0;
  int          stray_writes = 0;

  always @(posedge clk_core) begin
    logic [56:0] fb_word;
    logic [65:0] ref_word;
    logic [13:0] fb_seq;
    logic [15:0] ref_seq;
    bit          counting;

    counting = !u_dut.counts_held_q && !u_dut.restart_event;

    if (u_dut.fb_pop && u_dut.fb_rd_rst_n) begin
      fb_word = u_dut.fb_word;
      fb_seq = fb_word[27:14];
      fb_words++;
      if (fb_word[55:0] != fb_word_of(fb_seq)) begin
        fail($sformatf("feedback word %h is not intact", fb_word[55:0]));
      end
      if (fb_prev_valid && !fb_gap_allowed && fb_seq != fb_prev + 14'd1) begin
        fail($sformatf("feedback word %0d follows %0d", fb_seq, fb_prev));
      end
      // Two good patterns after a broken one lock the lanes, and the word after them is the first pushed.
      if (fb_prev_valid && fb_after_fault && fb_seq != fb_prev + 14'd3) begin
        fail($sformatf("feedback word %0d is the first after faulty word %0d", fb_seq, fb_prev));
      end
      fb_after_fault = fb_word[56];
      fb_prev = fb_seq;
      fb_prev_valid = 1'b1;
      fb_gap_allowed = fb_word[56];
      if (fb_word[56]) begin
        fb_faults++;
      end
      if (counting) begin
        if (fb_need_base) begin
          if (u_dut.fb_count_q != 16'd0) begin
            fail("feedback count does not restart at 0");
          end
          fb_base = fb_seq;
          fb_need_base = 1'b0;
        end else if (!counts_forced && u_dut.fb_count_q[13:0] != fb_seq - fb_base) begin
          fail($sformatf("feedback count %0d for word %0d", u_dut.fb_count_q, fb_seq - fb_base));
        end
      end
    end

    if (u_dut.ref_pop && u_dut.ref_rd_rst_n) begin
      ref_word = u_dut.ref_word;
      ref_seq = ref_word[31:16];
      ref_words++;
      if (ref_word[63:0] != ref_of(ref_seq)) begin
        fail($sformatf("reference word %h is not intact", ref_word[63:0]));
      end
      if (ref_prev_valid && !ref_gap_allowed && ref_seq != ref_prev + 16'd1) begin
        fail($sformatf("reference word %0d follows %0d", ref_seq, ref_prev));
      end
      ref_prev = ref_seq;
      ref_prev_valid = 1'b1;
      ref_gap_allowed = ref_word[65];
      if (counting) begin
        if (ref_need_base) begin
          if (u_dut.ref_count_q != 16'd0) begin
            fail("reference count does not restart at 0");
          end
          ref_base = ref_seq;
          ref_need_base = 1'b0;
        end else if (!counts_forced && u_dut.ref_count_q != ref_seq - ref_base) begin
          fail($sformatf("reference count %0d for word %0d", u_dut.ref_count_q, ref_seq - ref_base));
        end
      end
    end

    if (!u_dut.fb_rd_rst_n) begin
      fb_gap_allowed = 1'b1;
      fb_after_fault = 1'b0;
    end
    if (!u_dut.ref_rd_rst_n) begin
      ref_gap_allowed = 1'b1;
    end
    if (u_dut.counts_held_q || u_dut.restart_event) begin
      fb_need_base = 1'b1;
      ref_need_base = 1'b1;
      counts_forced = 1'b0;
    end
    if (stream_restart) begin
      restarts++;
    end
    if ((ref_we || fb_we) && !cap_busy) begin
      stray_writes++;
    end
  end

  // RAM WRITE ORDER
  // Each capture writes every RAM word exactly once, in address order.
  int ref_writes = 0;
  int fb_writes = 0;
  bit window_open = 1'b0;

  always @(posedge clk_core) begin
    if (search_start || window_start) begin
      ref_writes = 0;
      fb_writes = 0;
    end
    if (ref_we && cap_busy) begin
      if (ref_addr != 8'(ref_writes)) begin
        fail($sformatf("reference RAM write %0d to address %0d", ref_writes, ref_addr));
      end
      ref_writes++;
    end
    if (fb_we && cap_busy) begin
      if (fb_addr != 8'(fb_writes)) begin
        fail($sformatf("feedback RAM write %0d to address %0d", fb_writes, fb_addr));
      end
      fb_writes++;
    end
    if (cap_done && (ref_writes != (window_open ? 256 : 36) || fb_writes != (window_open ? 256 : 32))) begin
      fail($sformatf("capture ended after %0d reference and %0d feedback writes", ref_writes, fb_writes));
    end
  end

  always @(posedge clk_core) begin
    if (search_start || window_start) begin
      window_open = window_start;
    end
  end

  // STREAM PHASE AT A RESTART
  // Time between the transmission of the first counted word of each stream,
  // in picoseconds, positive when the reference word was sent later.
  bit phase_pending = 1'b1;

  always @(posedge clk_core) begin
    #1;
    if (fb_need_base || ref_need_base) begin
      phase_pending = 1'b1;
    end else if (phase_pending) begin
      automatic int phase = int'(ref_tx_time[ref_base]) - int'(fb_tx_time[fb_base]);
      phase_pending = 1'b0;
      $display("%0t restart: stream phase %0d ps", $time, phase);
      if (phase < -8136 || phase > 8136) begin
        fail($sformatf("stream phase %0d ps after a restart", phase));
      end
    end
  end

  // CONTROL TASKS
  int start_count;

  task automatic open_capture(input bit window, input logic [3:0] window_delay);
    @(negedge clk_core);
    delay = window_delay;
    search_start = ~window;
    window_start = window;
    start_count = int'(u_dut.fb_count_q);
    note_counts();
    @(negedge clk_core);
    search_start = 1'b0;
    window_start = 1'b0;
  endtask

  // END MONITOR
  int  ends = 0;
  int  dones = 0;
  int  ref_gaps = 0;
  int  align_ranges = 0;
  int  stream_faults = 0;
  bit  cap_done_q = 1'b0;
  bit  cap_abandon_q = 1'b0;

  always @(posedge clk_core) begin
    if (core_rst_n === 1'b1 && $isunknown({cap_busy, cap_done, cap_abandon, stream_restart, flag_ref_gap,
                                           flag_align_range, flag_stream_fault, ref_we, fb_we})) begin
      fail("control output unknown after reset");
    end
    if ((cap_done && cap_done_q) || (cap_abandon && cap_abandon_q)) begin
      fail("end strobe longer than one cycle");
    end
    if (cap_done && cap_abandon) begin
      fail("cap_done and cap_abandon together");
    end
    if ((cap_done || cap_abandon) && cap_busy) begin
      fail("cap_busy high after the capture ended");
    end
    cap_done_q = cap_done;
    cap_abandon_q = cap_abandon;
    ends += int'(cap_done) + int'(cap_abandon);
    dones += int'(cap_done);
    ref_gaps += int'(flag_ref_gap);
    align_ranges += int'(flag_align_range);
    stream_faults += int'(flag_stream_fault);
  end

  int ends_before;
  int dones_before;
  int ref_gaps_before;
  int align_ranges_before;

  task automatic note_counts();
    ends_before = ends;
    dones_before = dones;
    ref_gaps_before = ref_gaps;
    align_ranges_before = align_ranges;
  endtask

  task automatic expect_align_range(input string name);
    int timeout;
    timeout = 0;
    while (ends == ends_before && timeout < 100) begin
      core_cycles(1);
      timeout++;
    end
    if (ends != ends_before + 1 || dones != dones_before || align_ranges != align_ranges_before + 1) begin
      fail($sformatf("%s: %0d ends, %0d done, %0d align_range", name, ends - ends_before,
                     dones - dones_before, align_ranges - align_ranges_before));
    end
  endtask

  task automatic expect_end(input bit want_done, input bit want_gap, input string name);
    int timeout;
    timeout = 0;
    while (ends == ends_before && timeout < 20000) begin
      core_cycles(1);
      timeout++;
    end
    if (timeout >= 20000) begin
      fail($sformatf("%s: capture did not end", name));
    end
    if (ends != ends_before + 1) begin
      fail($sformatf("%s: %0d ends", name, ends - ends_before));
    end
    if ((dones - dones_before) != int'(want_done) || (ref_gaps - ref_gaps_before) != int'(want_gap)
        || align_ranges != align_ranges_before) begin
      fail($sformatf("%s: done %0d, ref_gap %0d, align_range %0d", name, dones - dones_before,
                     ref_gaps - ref_gaps_before, align_ranges - align_ranges_before));
    end
  endtask

  task automatic read_word(input logic [7:0] addr);
    @(negedge clk_core);
    read_ce = 1'b1;
    read_addr = addr;
    @(negedge clk_core);
    read_ce = 1'b0;
  endtask

  // RAM CONTENT CHECK
  task automatic check_capture(input bit window, input logic [3:0] window_delay, input string name);
    int fb_length;
    int ref_length;
    logic [13:0] fb_first;
    logic [15:0] ref_first;
    logic [15:0] ref_seq;
    int mismatches;
    fb_length = window ? 512 : 64;
    ref_length = window ? 1024 : 144;
    fb_first = fb_base + 14'(start_count + 16);
    ref_first = ref_base + 16'(2 * (start_count + 16)) - (window ? 16'(window_delay) : 16'd16);
    mismatches = 0;
    for (int word = 0; word < fb_length / 2; word++) begin
      read_word(8'(word));
      for (int slot = 0; slot < 2; slot++) begin
        logic [55:0] sample;
        sample = fb_word_of(fb_first + 14'(2 * word + slot));
        if (fb_rdata_0[32 * slot +: 32] != fb_ram_sample(sample[27:0])) begin
          mismatches++;
        end
        if (fb_rdata_1[32 * slot +: 32] != fb_ram_sample(sample[55:28])) begin
          mismatches++;
        end
      end
    end
    for (int word = 0; word < ref_length / 4; word++) begin
      read_word(8'(word));
      for (int slot = 0; slot < 4; slot++) begin
        ref_seq = ref_first + 16'(4 * word + slot);
        if (ref_rdata_0[32 * slot +: 32] != ref_low(ref_seq)) begin
          mismatches++;
        end
        if (ref_rdata_1[32 * slot +: 32] != ref_high(ref_seq)) begin
          mismatches++;
        end
      end
    end
    if (window) begin
      for (int position = -3; position < 0; position++) begin
        ref_seq = ref_first + 16'(position);
        if (prologue_0[32 * (-position - 1) +: 32] != ref_low(ref_seq)) begin
          mismatches++;
        end
        if (prologue_1[32 * (-position - 1) +: 32] != ref_high(ref_seq)) begin
          mismatches++;
        end
      end
    end
    $display("%0t %s: F %0d, feedback from word %0d, reference from word %0d, %0d mismatches",
             $time, name, start_count, fb_first - fb_base, ref_first - ref_base, mismatches);
    if (mismatches != 0) begin
      fail($sformatf("%s: %0d RAM or prologue mismatches", name, mismatches));
    end
  endtask

  task automatic wait_locked();
    int timeout;
    timeout = 0;
    while (!(u_dut.u_fb_rx.locked_q && !u_dut.counts_held_q) && timeout < 2000) begin
      core_cycles(1);
      timeout++;
    end
    if (timeout >= 2000) begin
      fail("feedback lanes did not lock");
    end
  endtask

  // TEST SEQUENCE
  int restarts_before;
  int faults_before;

  initial begin
    // all resets together
    #50000;
    rst_core_n = 1'b1;
    fb_rst_n = 1'b1;
    tx_rst_n = 1'b1;

    // search opened in the first cycle after the core reset ends
    @(posedge core_rst_n);
    open_capture(1'b0, 4'd0);
    expect_end(1'b1, 1'b0, "search after reset");
    check_capture(1'b0, 4'd0, "search after reset");
    if (!u_dut.u_fb_rx.locked_q) begin
      fail("feedback lanes not locked");
    end

    // window capture
    core_cycles(40);
    open_capture(1'b1, 4'd5);
    expect_end(1'b1, 1'b0, "window");
    check_capture(1'b1, 4'd5, "window");

    // window with the largest delay, back to back
    open_capture(1'b1, 4'd15);
    expect_end(1'b1, 1'b0, "window delay 15");
    check_capture(1'b1, 4'd15, "window delay 15");

    // reference gap inside a window
    restarts_before = restarts;
    open_capture(1'b1, 4'd0);
    core_cycles(1500);
    ref_gap_next = 1'b1;
    expect_end(1'b0, 1'b1, "reference gap");
    if (restarts != restarts_before) begin
      fail("reference gap restarted the counts");
    end

    // frame error inside a search
    restarts_before = restarts;
    faults_before = fb_faults;
    open_capture(1'b0, 4'd0);
    core_cycles(100);
    fb_break_seq = int'(fb_tx_seq) + 2;
    expect_end(1'b0, 1'b0, "frame error");
    if (fb_faults != faults_before + 1) begin
      fail("frame error did not push exactly one faulty word");
    end
    if (restarts != restarts_before + 1) begin
      fail("frame error did not restart the counts once");
    end
    wait_locked();
    open_capture(1'b0, 4'd0);
    expect_end(1'b1, 1'b0, "search after frame error");
    check_capture(1'b0, 4'd0, "search after frame error");

    // fb_rst_n pulse of the minimum length inside a window
    restarts_before = restarts;
    open_capture(1'b1, 4'd3);
    core_cycles(2000);
    fb_rst_n = 1'b0;
    #10000;
    fb_rst_n = 1'b1;
    expect_end(1'b0, 1'b0, "fb_rst_n in a window");
    if (restarts != restarts_before + 1) begin
      fail("fb_rst_n did not restart the counts once");
    end
    @(posedge fb_rst_core_n);
    open_capture(1'b1, 4'd3);
    expect_end(1'b1, 1'b0, "window after fb_rst_n");
    check_capture(1'b1, 4'd3, "window after fb_rst_n");

    // tx_rst_n pulse of the minimum length inside a search
    restarts_before = restarts;
    open_capture(1'b0, 4'd0);
    core_cycles(50);
    tx_rst_n = 1'b0;
    #20000;
    tx_rst_n = 1'b1;
    expect_end(1'b0, 1'b0, "tx_rst_n in a search");
    if (restarts != restarts_before + 1) begin
      fail("tx_rst_n did not restart the counts once");
    end
    @(posedge tx_rst_core_n);
    open_capture(1'b0, 4'd0);
    expect_end(1'b1, 1'b0, "search after tx_rst_n");
    check_capture(1'b0, 4'd0, "search after tx_rst_n");

    // reference count moved past the first word that a search needs, then
    // a tx_rst_n pulse to restart the counts
    @(negedge clk_core);
    counts_forced = 1'b1;
    force u_dut.ref_count_q = 16'({u_dut.fb_count_q, 1'b0} + 17'd100);
    open_capture(1'b0, 4'd0);
    release u_dut.ref_count_q;
    expect_align_range("reference count past the search");
    tx_rst_n = 1'b0;
    #20000;
    tx_rst_n = 1'b1;
    @(posedge tx_rst_core_n);
    open_capture(1'b1, 4'd9);
    expect_end(1'b1, 1'b0, "window after the alignment fault");
    check_capture(1'b1, 4'd9, "window after the alignment fault");

    // rst_core_n pulse of the minimum length inside a window
    open_capture(1'b1, 4'd7);
    core_cycles(300);
    rst_core_n = 1'b0;
    #40000;
    rst_core_n = 1'b1;
    @(posedge core_rst_n);
    if (cap_busy) begin
      fail("cap_busy high after rst_core_n");
    end
    open_capture(1'b1, 4'd7);
    expect_end(1'b1, 1'b0, "window after rst_core_n");
    check_capture(1'b1, 4'd7, "window after rst_core_n");

    // all three resets together inside a window
    open_capture(1'b1, 4'd2);
    core_cycles(700);
    rst_core_n = 1'b0;
    fb_rst_n = 1'b0;
    tx_rst_n = 1'b0;
    #40000;
    rst_core_n = 1'b1;
    fb_rst_n = 1'b1;
    tx_rst_n = 1'b1;
    @(posedge core_rst_n);
    open_capture(1'b1, 4'd2);
    expect_end(1'b1, 1'b0, "window after all resets");
    check_capture(1'b1, 4'd2, "window after all resets");

    if (stray_writes != 0) begin
      fail($sformatf("%0d RAM writes while cap_busy was low", stray_writes));
    end
    $display("feedback words %0d, reference words %0d, restarts %0d", fb_words, ref_words, restarts);
    if (errors != 0) begin
      $fatal(1, "FAIL: %0d errors", errors);
    end
    $display("PASS");
    $finish;
  end

endmodule

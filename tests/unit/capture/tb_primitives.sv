// Unit testbench of the synchronizers, FIFO, clock gate and RAM wrappers.
`timescale 1ps/1ps
module tb_primitives;

  int errors = 0;

  task automatic fail(input string text);
    errors++;
    $display("%0t ERROR %s", $time, text);
  endtask

  // CLOCKS
  logic clk_fast = 1'b0;    // clk_core, 1111 ps
  logic clk_mid = 1'b0;     // fb_clk, 2034 ps
  logic clk_slow = 1'b0;    // clk_tx, 4068 ps

  int mid_start = 200 + $urandom_range(0, 2033);
  int slow_start = 200 + $urandom_range(0, 4067);

  initial begin
    forever begin
      #555 clk_fast = 1'b1;
      #556 clk_fast = 1'b0;
    end
  end

  initial begin
    #mid_start;
    forever begin
      #1017 clk_mid = ~clk_mid;
    end
  end

  initial begin
    #slow_start;
    forever begin
      #2034 clk_slow = ~clk_slow;
    end
  end

  // RESET SYNCHRONIZER TIMING
  // The output must assert on the second rising edge after the input falls
  // and release on the fourth after it rises.
  logic rst_pin_n = 1'b1;
  logic rst_fast_n;
  logic rst_mid_n;
  logic rst_slow_n;

  dpd_reset_sync u_rst_fast (.clk(clk_fast), .rst_in_n(rst_pin_n), .rst_out_n(rst_fast_n));
  dpd_reset_sync u_rst_mid  (.clk(clk_mid),  .rst_in_n(rst_pin_n), .rst_out_n(rst_mid_n));
  dpd_reset_sync u_rst_slow (.clk(clk_slow), .rst_in_n(rst_pin_n), .rst_out_n(rst_slow_n));

  int   fast_edges = 0;      // rising edges since the pin last changed
  logic rst_pin_seen = 1'b1;

  always @(posedge clk_fast) begin
    if (rst_pin_n !== rst_pin_seen) begin
      fast_edges = 1;
      rst_pin_seen = rst_pin_n;
    end else begin
      fast_edges++;
    end
    #1;
    if (!rst_pin_n && fast_edges >= 2 && rst_fast_n !== 1'b0) begin
      fail("reset synchronizer did not assert by the second edge");
    end
    if (rst_pin_n && fast_edges < 4 && rst_fast_n !== 1'b0) begin
      fail("reset synchronizer released before the fourth edge");
    end
    if (rst_pin_n && fast_edges >= 4 && rst_fast_n !== 1'b1) begin
      fail("reset synchronizer did not release on the fourth edge");
    end
  end

  // FIFO WITH A FAST READER
  // Writer on the 2034 ps clock and reader on the 1111 ps clock, as for the
  // feedback stream. Each word holds a reset epoch and a sequence number, so
  // the reader can tell a stale word from a lost one.
  typedef struct packed {
    logic [7:0]  epoch;
    logic [15:0] seq;
  } word_t;

  logic  up_wr_rst_n;
  logic  up_rd_rst_n;
  logic  up_wr_en = 1'b0;
  word_t up_wr_data = '0;
  logic  up_full;
  logic  up_rd_en = 1'b0;
  word_t up_rd_data;
  logic  up_empty;

  assign up_wr_rst_n = rst_mid_n;
  assign up_rd_rst_n = rst_fast_n;

  dpd_afifo #(
    .WIDTH (24),
    .DEPTH (8)
  ) u_fifo_up (
    .wr_clk   (clk_mid),
    .wr_rst_n (up_wr_rst_n),
    .wr_en    (up_wr_en),
    .wr_data  (up_wr_data),
    .wr_full  (up_full),
    .rd_clk   (clk_fast),
    .rd_rst_n (up_rd_rst_n),
    .rd_en    (up_rd_en),
    .rd_data  (up_rd_data),
    .rd_empty (up_empty)
  );

  // FIFO WITH A SLOW READER
  // Writer on the 1111 ps clock and reader on the 4068 ps clock, as for the
  // coefficient port. The writer clears its pointer at least two fast cycles
  // after the reset pin falls, so the reader's own reset gets there no later.
  logic  down_wr_rst_n;
  logic  down_rd_rst_n;
  logic  down_wr_en = 1'b0;
  word_t down_wr_data = '0;
  logic  down_full;
  logic  down_rd_en = 1'b0;
  word_t down_rd_data;
  logic  down_empty;

  assign down_wr_rst_n = rst_fast_n;
  assign down_rd_rst_n = rst_slow_n;

  dpd_afifo #(
    .WIDTH (24),
    .DEPTH (8)
  ) u_fifo_down (
    .wr_clk   (clk_fast),
    .wr_rst_n (down_wr_rst_n),
    .wr_en    (down_wr_en),
    .wr_data  (down_wr_data),
    .wr_full  (down_full),
    .rd_clk   (clk_slow),
    .rd_rst_n (down_rd_rst_n),
    .rd_en    (down_rd_en),
    .rd_data  (down_rd_data),
    .rd_empty (down_empty)
  );

  // FIFO TRAFFIC
  logic up_wr_en_last = 1'b0;
  logic up_full_last = 1'b0;
  int   write_share = 50;
  int   read_share = 50;
  logic [7:0] epoch = 8'd0;

  always @(posedge clk_mid) begin
    #1;
    up_wr_en = 1'b0;
    if (up_wr_rst_n) begin
      if (up_wr_en_last && !up_full_last) begin
        up_wr_data.seq = up_wr_data.seq + 16'd1;
      end
    end else begin
      up_wr_data = '{epoch: epoch, seq: 16'd0};
    end
    up_wr_en = up_wr_rst_n && ($urandom_range(0, 99) < write_share);
  end

  always @(posedge clk_mid) begin
    up_wr_en_last = up_wr_en;
    up_full_last = up_full;
  end

  logic down_wr_en_last = 1'b0;
  logic down_full_last = 1'b0;

  always @(posedge clk_fast) begin
    down_wr_en_last = down_wr_en;
    down_full_last = down_full;
  end

  always @(posedge clk_fast) begin
    #1;
    if (down_wr_rst_n) begin
      if (down_wr_en_last && !down_full_last) begin
        down_wr_data.seq = down_wr_data.seq + 16'd1;
      end
    end else begin
      down_wr_data = '{epoch: epoch, seq: 16'd0};
    end
    down_wr_en = down_wr_rst_n && ($urandom_range(0, 99) < write_share);
  end

  // FIFO CHECKERS
  word_t up_expect = '0;
  word_t down_expect = '0;
  int    up_words = 0;
  int    down_words = 0;
  int    up_fulls = 0;

  always @(posedge clk_fast) begin
    if (up_rd_rst_n && up_rd_en && !up_empty) begin
      if ($isunknown(up_rd_data)) begin
        fail("fast-reader FIFO gave an unknown word");
      end else if (up_rd_data.epoch != up_expect.epoch) begin
        if (up_rd_data.epoch - up_expect.epoch > 8'd4 || up_rd_data.seq != 16'd0) begin
          fail($sformatf("fast-reader FIFO: epoch %0d word %0d after epoch %0d word %0d",
                         up_rd_data.epoch, up_rd_data.seq, up_expect.epoch, up_expect.seq));
        end
      end else if (up_rd_data.seq != up_expect.seq) begin
        fail($sformatf("fast-reader FIFO: word %0d, expected %0d", up_rd_data.seq, up_expect.seq));
      end
      up_expect = up_rd_data;
      up_expect.seq = up_expect.seq + 16'd1;
      up_words++;
    end
    #1;
    up_rd_en = up_rd_rst_n && ($urandom_range(0, 99) < read_share);
  end

  always @(posedge clk_mid) begin
    if (up_wr_rst_n && up_wr_en && up_full) begin
      up_fulls++;
    end
  end

  always @(posedge clk_slow) begin
    if (down_rd_rst_n && down_rd_en && !down_empty) begin
      if ($isunknown(down_rd_data)) begin
        fail("slow-reader FIFO gave an unknown word");
      end else if (down_rd_data.epoch != down_expect.epoch) begin
        if (down_rd_data.epoch - down_expect.epoch > 8'd4 || down_rd_data.seq != 16'd0) begin
          fail($sformatf("slow-reader FIFO: epoch %0d word %0d after epoch %0d word %0d",
                         down_rd_data.epoch, down_rd_data.seq, down_expect.epoch, down_expect.seq));
        end
      end else if (down_rd_data.seq != down_expect.seq) begin
        fail($sformatf("slow-reader FIFO: word %0d, expected %0d", down_rd_data.seq, down_expect.seq));
      end
      down_expect = down_rd_data;
      down_expect.seq = down_expect.seq + 16'd1;
      down_words++;
    end
    #1;
    down_rd_en = down_rd_rst_n && ($urandom_range(0, 99) < read_share);
  end

  // SYNCHRONIZER LATENCY
  logic [3:0] sync_in = '0;
  logic [3:0] sync_out;

  dpd_sync #(
    .STAGES    (3),
    .WIDTH     (4),
    .USE_RESET (1'b1)
  ) u_sync (
    .clk      (clk_fast),
    .rst_n    (rst_fast_n),
    .data_in  (sync_in),
    .data_out (sync_out)
  );

  // CLOCK GATE
  logic gate_enable = 1'b0;
  logic gate_test = 1'b0;
  logic gclk;
  int   gclk_pulses = 0;
  int   gclk_short = 0;
  time  gclk_rise;

  dpd_clock_gate u_gate (
    .clk         (clk_fast),
    .enable      (gate_enable),
    .test_enable (gate_test),
    .gclk        (gclk)
  );

  always @(posedge gclk) begin
    gclk_pulses++;
    gclk_rise = $time;
  end

  always @(negedge gclk) begin
    if ($time - gclk_rise < 550) begin
      gclk_short++;
    end
  end

  // RAM WRAPPERS
  logic         scan_mode = 1'b0;
  logic         sram_ce = 1'b0;
  logic         sram_we = 1'b0;
  logic [7:0]   sram_addr = '0;
  logic [127:0] sram_wdata = '0;
  logic [127:0] sram_rdata;
  logic [63:0]  sram64_rdata;
  logic         rf_ren = 1'b0;
  logic [6:0]   rf_raddr = '0;
  logic [63:0]  rf_rdata;
  logic         rf_wen = 1'b0;
  logic [6:0]   rf_waddr = '0;
  logic [63:0]  rf_wdata = '0;

  dpd_sram_256x128 u_sram_128 (
    .clk       (clk_fast),
    .scan_mode (scan_mode),
    .ce        (sram_ce),
    .we        (sram_we),
    .addr      (sram_addr),
    .wdata     (sram_wdata),
    .rdata     (sram_rdata)
  );

  dpd_sram_256x64 u_sram_64 (
    .clk       (clk_fast),
    .scan_mode (scan_mode),
    .ce        (sram_ce),
    .we        (sram_we),
    .addr      (sram_addr),
    .wdata     (sram_wdata[63:0]),
    .rdata     (sram64_rdata)
  );

  dpd_rf_128x64 u_rf (
    .clk       (clk_fast),
    .scan_mode (scan_mode),
    .ren       (rf_ren),
    .raddr     (rf_raddr),
    .rdata     (rf_rdata),
    .wen       (rf_wen),
    .waddr     (rf_waddr),
    .wdata     (rf_wdata)
  );

  task automatic sram_access(input bit write, input logic [7:0] addr, input logic [127:0] data);
    @(negedge clk_fast);
    sram_ce = 1'b1;
    sram_we = write;
    sram_addr = addr;
    sram_wdata = data;
    @(negedge clk_fast);
    sram_ce = 1'b0;
    sram_we = 1'b0;
  endtask

  function automatic logic [127:0] pattern(input int index);
    return {4{32'(index) * 32'h9e37_79b9}};
  endfunction

  // TEST SEQUENCE
  initial begin
    // reset release and traffic
    #100;
    rst_pin_n = 1'b0;
    #20000;
    rst_pin_n = 1'b1;
    #100000;

    // resets in mid traffic, at random phases and at the shortest length
    for (int pulse = 0; pulse < 40; pulse++) begin
      #($urandom_range(3000, 600000));
      write_share = $urandom_range(10, 100);
      read_share = $urandom_range(10, 100);
      rst_pin_n = 1'b0;
      epoch = epoch + 8'd1;
      #($urandom_range(16300, 20000));
      rst_pin_n = 1'b1;
    end
    #100000;
    if (up_words < 1000 || down_words < 1000) begin
      fail($sformatf("too little FIFO traffic: %0d and %0d words", up_words, down_words));
    end
    if (up_fulls == 0) begin
      fail("the fast-reader FIFO was never full");
    end

    // synchronizer latency of three edges
    @(negedge clk_fast);
    sync_in = 4'ha;
    repeat (2) @(posedge clk_fast);
    #1;
    if (sync_out == 4'ha) begin
      fail("synchronizer passed the value in two edges");
    end
    @(posedge clk_fast);
    #1;
    if (sync_out != 4'ha) begin
      fail("synchronizer did not pass the value in three edges");
    end

    // clock gate: off, on, enable changed in the high phase, test enable
    gclk_pulses = 0;
    repeat (10) @(negedge clk_fast);
    if (gclk_pulses != 0) begin
      fail("clock gate passed pulses while disabled");
    end
    gate_enable = 1'b1;
    repeat (10) @(negedge clk_fast);
    if (gclk_pulses != 10) begin
      fail($sformatf("clock gate passed %0d of 10 pulses", gclk_pulses));
    end
    @(posedge clk_fast);
    #100;
    gate_enable = 1'b0;
    #300;
    gate_enable = 1'b1;
    #100;
    gate_enable = 1'b0;
    gclk_pulses = 0;
    repeat (10) @(negedge clk_fast);
    if (gclk_pulses != 0) begin
      fail("clock gate passed pulses after the enable fell");
    end
    gate_test = 1'b1;
    repeat (10) @(negedge clk_fast);
    if (gclk_pulses != 10) begin
      fail($sformatf("clock gate passed %0d of 10 pulses under test enable", gclk_pulses));
    end
    gate_test = 1'b0;
    if (gclk_short != 0) begin
      fail($sformatf("clock gate gave %0d short pulses", gclk_short));
    end

    // single-port RAMs: write, read one cycle after ce, shift mode blocks writes
    for (int index = 0; index < 256; index++) begin
      sram_access(1'b1, 8'(index), pattern(index));
    end
    scan_mode = 1'b1;
    sram_access(1'b1, 8'd17, '0);
    scan_mode = 1'b0;
    for (int index = 0; index < 256; index++) begin
      sram_access(1'b0, 8'(index), '0);
      if (sram_rdata != pattern(index) || sram64_rdata != pattern(index) >> 64) begin
        fail($sformatf("RAM word %0d reads %h", index, sram_rdata));
      end
    end

    // register file: same-address read during a write returns the old word
    @(negedge clk_fast);
    rf_wen = 1'b1;
    rf_waddr = 7'd5;
    rf_wdata = 64'h1111_2222_3333_4444;
    @(negedge clk_fast);
    rf_wdata = 64'h5555_6666_7777_8888;
    rf_ren = 1'b1;
    rf_raddr = 7'd5;
    @(negedge clk_fast);
    rf_wen = 1'b0;
    if (rf_rdata != 64'h1111_2222_3333_4444) begin
      fail($sformatf("register file read during write gave %h", rf_rdata));
    end
    @(negedge clk_fast);
    rf_ren = 1'b0;
    if (rf_rdata != 64'h5555_6666_7777_8888) begin
      fail($sformatf("register file read after write gave %h", rf_rdata));
    end
    scan_mode = 1'b1;
    @(negedge clk_fast);
    rf_wen = 1'b1;
    rf_wdata = '0;
    @(negedge clk_fast);
    rf_wen = 1'b0;
    scan_mode = 1'b0;
    rf_ren = 1'b1;
    @(negedge clk_fast);
    rf_ren = 1'b0;
    if (rf_rdata != 64'h5555_6666_7777_8888) begin
      fail("register file was written in shift mode");
    end

    $display("FIFO words %0d and %0d, full %0d times, %0d resets", up_words, down_words, up_fulls, epoch);
    if (errors != 0) begin
      $fatal(1, "FAIL: %0d errors", errors);
    end
    $display("PASS");
    $finish;
  end

endmodule

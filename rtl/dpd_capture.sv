// Capture controller that fills the reference and feedback RAMs from both streams.
module dpd_capture (
  // CLOCKS AND RESETS
  input  logic          clk_core,
  input  logic          core_rst_n,
  input  logic          fb_rst_core_n,
  input  logic          tx_rst_core_n,
  input  logic          fb_clk,
  input  logic          fb_rst_fb_n,
  input  logic          core_rst_fb_n,
  input  logic          clk_tx,
  input  logic          tx_rst_tx_n,
  input  logic          core_rst_tx_n,

  // PINS
  input  logic [6:0]    fb_lane,
  input  logic          fb_frame,
  input  logic [63:0]   tx_ref_data,
  input  logic          tx_ref_valid,

  // CONTROL
  input  logic          search_start,
  input  logic          window_start,
  input  logic [3:0]    delay,
  output logic          cap_busy,
  output logic          cap_done,
  output logic          cap_abandon,
  output logic          stream_restart,
  output logic          flag_ref_gap,
  output logic          flag_align_range,
  output logic          flag_stream_fault,
  output logic [95:0]   prologue_0,
  output logic [95:0]   prologue_1,

  // RAM WRITES
  output logic          ref_we,
  output logic [7:0]    ref_addr,
  output logic [127:0]  ref_wdata_0,
  output logic [127:0]  ref_wdata_1,
  output logic          fb_we,
  output logic [7:0]    fb_addr,
  output logic [63:0]   fb_wdata_0,
  output logic [63:0]   fb_wdata_1
);

  localparam logic [8:0]  FB_LAST_SEARCH = 9'd63;
  localparam logic [8:0]  FB_LAST_WINDOW = 9'd511;
  localparam logic [10:0] REF_LAST_SEARCH = 11'd143;
  localparam logic [10:0] REF_LAST_WINDOW = 11'd1023;
  localparam logic [10:0] REF_FIRST_WINDOW = -11'sd3;    // prologue positions -3 to -1

  // FEEDBACK RECEIVER AND FIFO
  logic        fb_wr_rst_n;
  logic        fb_rd_rst_n;
  logic        fb_push;
  logic [56:0] fb_push_data;
  logic        fb_full;
  logic [56:0] fb_word;
  logic        fb_empty;

  assign fb_wr_rst_n = fb_rst_fb_n & core_rst_fb_n;
  assign fb_rd_rst_n = fb_rst_core_n & core_rst_n;

  dpd_fb_rx u_fb_rx (
    .fb_clk    (fb_clk),
    .rst_n     (fb_wr_rst_n),
    .fb_lane   (fb_lane),
    .fb_frame  (fb_frame),
    .fifo_full (fb_full),
    .fifo_push (fb_push),
    .fifo_data (fb_push_data)
  );

  dpd_afifo #(
    .WIDTH (57),
    .DEPTH (8)
  ) u_fb_fifo (
    .wr_clk   (fb_clk),
    .wr_rst_n (fb_wr_rst_n),
    .wr_en    (fb_push),
    .wr_data  (fb_push_data),
    .wr_full  (fb_full),
    .rd_clk   (clk_core),
    .rd_rst_n (fb_rd_rst_n),
    .rd_en    (1'b1),
    .rd_data  (fb_word),
    .rd_empty (fb_empty)
  );

  // REFERENCE RECEIVER AND FIFO
  logic        ref_wr_rst_n;
  logic        ref_rd_rst_n;
  logic        ref_push;
  logic [65:0] ref_push_data;
  logic        ref_full;
  logic [65:0] ref_word;
  logic        ref_empty;

  assign ref_wr_rst_n = tx_rst_tx_n & core_rst_tx_n;
  assign ref_rd_rst_n = tx_rst_core_n & core_rst_n;

  dpd_ref_rx u_ref_rx (
    .clk_tx       (clk_tx),
    .rst_n        (ref_wr_rst_n),
    .tx_ref_data  (tx_ref_data),
    .tx_ref_valid (tx_ref_valid),
    .fifo_full    (ref_full),
    .fifo_push    (ref_push),
    .fifo_data    (ref_push_data)
  );

  dpd_afifo #(
    .WIDTH (66),
    .DEPTH (8)
  ) u_ref_fifo (
    .wr_clk   (clk_tx),
    .wr_rst_n (ref_wr_rst_n),
    .wr_en    (ref_push),
    .wr_data  (ref_push_data),
    .wr_full  (ref_full),
    .rd_clk   (clk_core),
    .rd_rst_n (ref_rd_rst_n),
    .rd_en    (1'b1),
    .rd_data  (ref_word),
    .rd_empty (ref_empty)
  );

  // WORDS POPPED
  // Both FIFOs pop in every cycle that they hold a word, and the word is used
  // straight from the FIFO output in that cycle.
  logic fb_pop;
  logic ref_pop;
  logic fb_fault;
  logic ref_fault;
  logic restart_event;
  logic restart_event_q;

  assign fb_pop = ~fb_empty;
  assign ref_pop = ~ref_empty;
  assign fb_fault = fb_pop & fb_word[56];
  assign ref_fault = ref_pop & ref_word[65];
  assign restart_event = fb_fault | ref_fault | ~fb_rst_core_n | ~tx_rst_core_n;

  // ARRIVAL COUNTS
  // After a restart event both counts stay at zero, and words are dropped,
  // until a feedback word arrives while the reference stream runs again. A
  // stream that resumes late (the feedback link relocking) then leaves no gap
  // between the counts, and the streams restart within one reference sample
  // of the same phase.
  logic [15:0] fb_count_q;
  logic [15:0] ref_count_q;
  logic        counts_held_q;
  logic        ref_seen_q;
  logic        fb_counted;
  logic        ref_counted;

  assign fb_counted = fb_pop & ~counts_held_q;
  assign ref_counted = ref_pop & ~counts_held_q;

  always_ff @(posedge clk_core) begin
    if (!core_rst_n) begin
      fb_count_q <= '0;
      ref_count_q <= '0;
      counts_held_q <= 1'b1;
      ref_seen_q <= 1'b0;
      restart_event_q <= 1'b0;
    end else begin
      restart_event_q <= restart_event;
      if (restart_event) begin
        fb_count_q <= '0;
        ref_count_q <= '0;
        counts_held_q <= 1'b1;
        ref_seen_q <= 1'b0;
      end else if (counts_held_q) begin
        ref_seen_q <= ref_seen_q | ref_pop;
        counts_held_q <= ~(fb_pop & (ref_seen_q | ref_pop));
      end else begin
        fb_count_q <= fb_count_q + 16'(fb_pop);
        ref_count_q <= ref_count_q + 16'(ref_pop);
      end
    end
  end

  // CAPTURE START
  logic        busy_q;
  logic        window_q;
  logic        start;
  logic        check_q;
  logic [15:0] fb_start_q;
  logic [15:0] ref_start_q;
  logic [15:0] ref_offset;
  logic [15:0] ref_margin;
  logic        align_bad_q;

  assign start = (search_start | window_start) & ~busy_q;

  // A window's first reference word is 2 (F + 16) - delay - 3, at prologue position -3.
  assign ref_offset = window_start ? 16'(5'd29 - {1'b0, delay}) : 16'd16;

  always_ff @(posedge clk_core) begin
    if (start) begin
      fb_start_q <= fb_count_q + 16'd16;
      ref_start_q <= {fb_count_q[14:0], 1'b0} + ref_offset;
    end
  end

  // ALIGNMENT RANGE
  // The check is registered, which is safe because a count that has passed
  // the first position never equals it again within the capture.
  assign ref_margin = ref_start_q - ref_count_q;

  always_ff @(posedge clk_core) begin
    if (!core_rst_n) begin
      check_q <= 1'b0;
      align_bad_q <= 1'b0;
    end else begin
      check_q <= start;
      align_bad_q <= check_q & ref_margin[15];
    end
  end

  // FEEDBACK TAKE
  logic       fb_wait_q;
  logic       fb_take_q;
  logic [8:0] fb_pos_q;
  logic [8:0] fb_last_q;
  logic       fb_take;
  logic       fb_final;

  assign fb_take = busy_q & fb_counted & (fb_take_q | (fb_wait_q & (fb_count_q == fb_start_q)));
  assign fb_final = fb_pos_q == fb_last_q;

  // REFERENCE TAKE
  logic        ref_wait_q;
  logic        ref_take_q;
  logic [10:0] ref_pos_q;
  logic [10:0] ref_last_q;
  logic        ref_take;
  logic        ref_final;
  logic        ref_gap;

  assign ref_take = busy_q & ref_counted & (ref_take_q | (ref_wait_q & (ref_count_q == ref_start_q)));
  assign ref_final = ref_pos_q == ref_last_q;
  assign ref_gap = ref_take & ~ref_word[64];

  // CAPTURE END
  logic abandon;
  logic finished;

  assign abandon = (busy_q | start) & (restart_event | ref_gap | align_bad_q);
  assign finished = busy_q & ~fb_wait_q & ~fb_take_q & ~ref_wait_q & ~ref_take_q;

  // CAPTURE STATE
  always_ff @(posedge clk_core) begin
    if (!core_rst_n) begin
      busy_q <= 1'b0;
      window_q <= 1'b0;
      fb_wait_q <= 1'b0;
      fb_take_q <= 1'b0;
      ref_wait_q <= 1'b0;
      ref_take_q <= 1'b0;
    end else if (abandon || finished) begin
      busy_q <= 1'b0;
      fb_wait_q <= 1'b0;
      fb_take_q <= 1'b0;
      ref_wait_q <= 1'b0;
      ref_take_q <= 1'b0;
    end else if (start) begin
      busy_q <= 1'b1;
      window_q <= window_start;
      fb_wait_q <= 1'b1;
      ref_wait_q <= 1'b1;
    end else begin
      if (fb_take) begin
        fb_wait_q <= 1'b0;
        fb_take_q <= ~fb_final;
      end
      if (ref_take) begin
        ref_wait_q <= 1'b0;
        ref_take_q <= ~ref_final;
      end
    end
  end

  // POSITIONS
  always_ff @(posedge clk_core) begin
    if (start) begin
      fb_pos_q <= '0;
      fb_last_q <= window_start ? FB_LAST_WINDOW : FB_LAST_SEARCH;
      ref_pos_q <= window_start ? REF_FIRST_WINDOW : '0;
      ref_last_q <= window_start ? REF_LAST_WINDOW : REF_LAST_SEARCH;
    end else begin
      if (fb_take) begin
        fb_pos_q <= fb_pos_q + 9'd1;
      end
      if (ref_take) begin
        ref_pos_q <= ref_pos_q + 11'd1;
      end
    end
  end

  // STATUS STROBES
  logic cap_done_q;
  logic cap_abandon_q;
  logic stream_restart_q;
  logic flag_ref_gap_q;
  logic flag_align_range_q;
  logic flag_stream_fault_q;

  always_ff @(posedge clk_core) begin
    if (!core_rst_n) begin
      cap_done_q <= 1'b0;
      cap_abandon_q <= 1'b0;
      stream_restart_q <= 1'b0;
      flag_ref_gap_q <= 1'b0;
      flag_align_range_q <= 1'b0;
      flag_stream_fault_q <= 1'b0;
    end else begin
      cap_done_q <= finished & ~abandon;
      cap_abandon_q <= abandon;
      stream_restart_q <= restart_event & ~restart_event_q;
      flag_ref_gap_q <= abandon & ref_gap;
      flag_align_range_q <= abandon & align_bad_q;
      flag_stream_fault_q <= fb_fault | ref_fault;
    end
  end

  assign cap_busy = busy_q;
  assign cap_done = cap_done_q;
  assign cap_abandon = cap_abandon_q;
  assign stream_restart = stream_restart_q;
  assign flag_ref_gap = flag_ref_gap_q;
  assign flag_align_range = flag_align_range_q;
  assign flag_stream_fault = flag_stream_fault_q;

  // PROLOGUE
  logic [95:0] prologue_0_q;
  logic [95:0] prologue_1_q;

  always_ff @(posedge clk_core) begin
    if (!core_rst_n) begin
      prologue_0_q <= '0;
      prologue_1_q <= '0;
    end else if (ref_take && ref_pos_q[10] && window_q) begin
      case (ref_pos_q[1:0])
        2'd1: begin
          prologue_0_q[95:64] <= ref_word[31:0];
          prologue_1_q[95:64] <= ref_word[63:32];
        end
        2'd2: begin
          prologue_0_q[63:32] <= ref_word[31:0];
          prologue_1_q[63:32] <= ref_word[63:32];
        end
        default: begin
          prologue_0_q[31:0] <= ref_word[31:0];
          prologue_1_q[31:0] <= ref_word[63:32];
        end
      endcase
    end
  end

  assign prologue_0 = prologue_0_q;
  assign prologue_1 = prologue_1_q;

  // REFERENCE PACKING
  // Four samples a RAM word. The packing register is also the write data
  // register, because the next sample comes at least three cycles later.
  logic [127:0] ref_pack_0_q;
  logic [127:0] ref_pack_1_q;
  logic         ref_we_q;
  logic [7:0]   ref_addr_q;
  logic         ref_slot;

  assign ref_slot = ref_take & ~ref_pos_q[10];

  always_ff @(posedge clk_core) begin
    if (ref_slot) begin
      case (ref_pos_q[1:0])
        2'd0: begin
          ref_pack_0_q[31:0] <= ref_word[31:0];
          ref_pack_1_q[31:0] <= ref_word[63:32];
        end
        2'd1: begin
          ref_pack_0_q[63:32] <= ref_word[31:0];
          ref_pack_1_q[63:32] <= ref_word[63:32];
        end
        2'd2: begin
          ref_pack_0_q[95:64] <= ref_word[31:0];
          ref_pack_1_q[95:64] <= ref_word[63:32];
        end
        default: begin
          ref_pack_0_q[127:96] <= ref_word[31:0];
          ref_pack_1_q[127:96] <= ref_word[63:32];
        end
      endcase
    end
  end

  always_ff @(posedge clk_core) begin
    if (!core_rst_n) begin
      ref_we_q <= 1'b0;
      ref_addr_q <= '0;
    end else begin
      ref_we_q <= ref_slot & (ref_pos_q[1:0] == 2'd3) & ~abandon;
      if (ref_slot) begin
        ref_addr_q <= ref_pos_q[9:2];
      end
    end
  end

  assign ref_we = ref_we_q;
  assign ref_addr = ref_addr_q;
  assign ref_wdata_0 = ref_pack_0_q;
  assign ref_wdata_1 = ref_pack_1_q;

  // FEEDBACK PACKING
  // Two samples a RAM word. Only the 28 bits of each sample are stored, and the
  // sign extension to 16-bit parts is wired at the output.
  logic [27:0] fb_pack_0_q [2];
  logic [27:0] fb_pack_1_q [2];
  logic        fb_we_q;
  logic [7:0]  fb_addr_q;

  always_ff @(posedge clk_core) begin
    if (fb_take) begin
      fb_pack_0_q[fb_pos_q[0]] <= fb_word[27:0];
      fb_pack_1_q[fb_pos_q[0]] <= fb_word[55:28];
    end
  end

  always_ff @(posedge clk_core) begin
    if (!core_rst_n) begin
      fb_we_q <= 1'b0;
      fb_addr_q <= '0;
    end else begin
      fb_we_q <= fb_take & fb_pos_q[0] & ~abandon;
      if (fb_take) begin
        fb_addr_q <= fb_pos_q[8:1];
      end
    end
  end

  assign fb_we = fb_we_q;
  assign fb_addr = fb_addr_q;

  for (genvar slot = 0; slot < 2; slot++) begin : g_fb_slot
    assign fb_wdata_0[32*slot+31:32*slot] = {{2{fb_pack_0_q[slot][27]}}, fb_pack_0_q[slot][27:14], {2{fb_pack_0_q[slot][13]}}, fb_pack_0_q[slot][13:0]};
    assign fb_wdata_1[32*slot+31:32*slot] = {{2{fb_pack_1_q[slot][27]}}, fb_pack_1_q[slot][27:14], {2{fb_pack_1_q[slot][13]}}, fb_pack_1_q[slot][13:0]};
  end

endmodule

// Reference and feedback sources of the testbench, on one time base.
`timescale 1ns/1ps

module dpd_tb_streams (
  output logic        fb_clk,
  output logic        clk_tx,
  output logic [6:0]  fb_lane,
  output logic        fb_frame,
  output logic [63:0] tx_ref_data,
  output logic        tx_ref_valid,
  output int          tx_cycle,        // clk_tx rising edges so far
  output int          fb_sample,       // feedback sample on the lanes
  input  int          actuator_bank,
  input  int          actuator_switch  // first reference sample of that bank
);

  localparam int REF_WORDS = 4096;
  localparam int FB_WORDS = 2048;
  localparam int BANKS = 8;

  logic [63:0] ref_memory [REF_WORDS];
  logic [55:0] fb_memory [BANKS * FB_WORDS];

  int banks_loaded;
  int tau;                // loop delay of the case, reference samples
  int ref_offset;         // the reference stream lags its content by this
  int feedback_bank;      // bank on the lanes now
  int gap_from;           // first reference sample with tx_ref_valid low
  int gap_length;
  bit frame_break;        // spoil the frame pattern of the next word
  int search_parity;      // -1, or the parity of the feedback samples moved late
  int frame_breaks;

  // DATA
  function automatic int wrap(input int value, input int size);
    return ((value % size) + size) % size;
  endfunction

  task automatic load(input string folder, input int case_tau, input int bank_count);
    string name;
    tau = case_tau;
    $readmemh({folder, "/ref.hex"}, ref_memory);
    for (int bank = 0; bank < bank_count && bank < BANKS; bank++) begin
      name = $sformatf("%s/fb_bank%0d.hex", folder, bank);
      $readmemh(name, fb_memory, bank * FB_WORDS, bank * FB_WORDS + FB_WORDS - 1);
    end
    banks_loaded = bank_count;
  endtask

  // Physical loop delay, never negative so that no bank shows early.
  function automatic int loop_delay();
    return (tau - ref_offset < 0) ? 0 : tau - ref_offset;
  endfunction

  task automatic shift_reference(input int samples);
    ref_offset = ref_offset + samples;
  endtask

  task automatic drop_valid(input int from_now, input int length);
    gap_from = tx_cycle + from_now;
    gap_length = length;
  endtask

  task automatic break_frame();
    frame_break = 1'b1;
  endtask

  // CLOCKS AND LANES
  // Each half fb_clk period starts with an edge; lanes change 508 ps before
  // the next edge, which centres the data on it. clk_tx rises with every
  // second fb_clk rising edge, so one feedback word spans two references.
  int half;
  logic [55:0] word;
  bit broken;

  task automatic drive_bit_time(input int edge_index);
    int time_index;
    int sample;
    time_index = edge_index % 8;
    sample = edge_index / 8;
    if (time_index == 0) begin
      if (actuator_bank != feedback_bank &&
          2 * sample - loop_delay() >= actuator_switch) begin
        feedback_bank = actuator_bank;
      end
      if (feedback_bank < banks_loaded) begin
        word = fb_memory[feedback_bank * FB_WORDS + wrap(sample, FB_WORDS)];
      end else begin
        word = '0;
      end
      broken = frame_break;
      if (frame_break) begin
        frame_breaks++;
      end
      frame_break = 1'b0;
      fb_sample = sample;
    end
    for (int lane = 0; lane < 7; lane++) begin
      fb_lane[lane] = word[8 * lane + 7 - time_index];
    end
    fb_frame = broken ? (time_index == 4) : (time_index < 4);
  endtask

  // Band 0 of the feedback samples of one parity reads zero at the loop delay
  // and matches at one sample less. The other samples match at the loop delay
  // and read the negated reference at one less. Band 1 is zero.
  function automatic logic [63:0] search_word(input int content);
    logic [31:0] value;
    int phase;
    phase = wrap(content + tau, 4);
    if (phase % 2 == 0) begin
      value = (phase / 2 == search_parity) ? 32'h0 : ref_memory[wrap(content, REF_WORDS)][31:0];
    end else begin
      value = ref_memory[wrap(content - 1, REF_WORDS)][31:0];
      if (phase / 2 != search_parity) begin
        value = {-value[31:16], -value[15:0]};
      end
    end
    return {32'h0, value};
  endfunction

  task automatic drive_reference(input int sample);
    tx_ref_data = ref_memory[wrap(sample - ref_offset, REF_WORDS)];
    if (search_parity >= 0) begin
      tx_ref_data = search_word(sample - ref_offset);
    end
    tx_ref_valid = !(sample >= gap_from && sample < gap_from + gap_length);
  endtask

  initial begin
    banks_loaded = 0;
    tau = 0;
    ref_offset = 0;
    feedback_bank = 0;
    gap_from = 0;
    gap_length = 0;
    frame_break = 1'b0;
    frame_breaks = 0;
    search_parity = -1;
    half = 0;
    word = '0;
    broken = 1'b0;
    tx_cycle = 0;
    fb_sample = 0;
    fb_clk = 1'b0;
    clk_tx = 1'b0;
    fb_lane = '0;
    fb_frame = 1'b0;
    tx_ref_data = '0;
    tx_ref_valid = 1'b0;
    #3.2;
    forever begin
      fb_clk = (half % 2 == 0);
      clk_tx = (half % 4 < 2);
      if (half % 4 == 0) begin
        tx_cycle = half / 4;
      end
      #0.509;
      drive_bit_time(half + 1);
      if (half % 4 == 2) begin
        drive_reference(half / 4 + 1);
      end
      #0.508;
      half++;
    end
  end

endmodule

// Feedback lane receiver: DDR capture, frame alignment and 1:8 deserializing.
module dpd_fb_rx (
  input  logic        fb_clk,
  input  logic        rst_n,
  input  logic [6:0]  fb_lane,
  input  logic        fb_frame,
  input  logic        fifo_full,
  output logic        fifo_push,
  output logic [56:0] fifo_data    // {fault, word[55:0]}
);

  logic [7:0] lane_rise_q;         // index 7 is the frame lane
  logic [7:0] lane_fall_q;
  logic [7:0] pair_rise_q;
  logic [7:0] pair_fall_q;
  logic [7:0] shift_q [7];

  logic [1:0] frame_now;
  logic [1:0] frame_prev_q;
  logic       start_seen;
  logic       pair_good;
  logic       word_end;
  logic       word_bad;

  logic       aligned_q;
  logic       locked_q;
  logic       good_q;
  logic [1:0] phase_q;
  logic       bad_q;
  logic       push_q;
  logic       fault_q;
  logic       overflow_q;

  // CAPTURE FLOPS
  // Only the pins drive these flops, so their input paths can be matched.
  always_ff @(posedge fb_clk) begin
    lane_rise_q <= {fb_frame, fb_lane};
  end

  always_ff @(negedge fb_clk) begin
    lane_fall_q <= {fb_frame, fb_lane};
  end

  // RETIMING
  // The falling-edge bits have half a cycle to reach the rising-edge flops.
  always_ff @(posedge fb_clk) begin
    pair_rise_q <= lane_rise_q;
    pair_fall_q <= lane_fall_q;
  end

  // DESERIALIZING
  for (genvar lane = 0; lane < 7; lane++) begin : g_lane
    always_ff @(posedge fb_clk) begin
      shift_q[lane] <= {shift_q[lane][5:0], pair_rise_q[lane], pair_fall_q[lane]};
    end
  end

  // FRAME PATTERN
  assign frame_now = {pair_rise_q[7], pair_fall_q[7]};
  assign start_seen = (frame_prev_q == 2'b00) && (frame_now == 2'b11);
  assign pair_good = frame_now == (phase_q[1] ? 2'b00 : 2'b11);
  assign word_end = aligned_q && (phase_q == 2'd3);
  assign word_bad = bad_q | ~pair_good;

  always_ff @(posedge fb_clk) begin
    frame_prev_q <= frame_now;
  end

  // ALIGNMENT AND LOCK
  always_ff @(posedge fb_clk) begin
    if (!rst_n) begin
      aligned_q <= 1'b0;
      locked_q <= 1'b0;
      good_q <= 1'b0;
      phase_q <= 2'd0;
      bad_q <= 1'b0;
    end else if (!aligned_q) begin
      if (start_seen) begin
        aligned_q <= 1'b1;
        phase_q <= 2'd1;
        bad_q <= 1'b0;
      end
    end else begin
      phase_q <= phase_q + 2'd1;
      bad_q <= word_end ? 1'b0 : word_bad;
      if (word_end && word_bad) begin
        aligned_q <= 1'b0;
        locked_q <= 1'b0;
        good_q <= 1'b0;
      end else if (word_end && !locked_q) begin
        good_q <= 1'b1;
        locked_q <= good_q;
      end
    end
  end

  // PUSH TO THE FEEDBACK FIFO
  // A word dropped on a full FIFO marks the next pushed word as faulty.
  always_ff @(posedge fb_clk) begin
    if (!rst_n) begin
      push_q <= 1'b0;
      fault_q <= 1'b0;
      overflow_q <= 1'b0;
    end else begin
      push_q <= word_end & locked_q;
      fault_q <= word_bad;
      if (push_q) begin
        overflow_q <= fifo_full;
      end
    end
  end

  assign fifo_push = push_q;
  assign fifo_data = {fault_q | overflow_q, shift_q[6], shift_q[5], shift_q[4], shift_q[3], shift_q[2], shift_q[1], shift_q[0]};

endmodule

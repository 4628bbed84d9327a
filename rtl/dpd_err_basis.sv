// Delay search, error, basis rows and residuals of both bands.
module dpd_err_basis (
  input  logic         clk,
  input  logic         rst_n,

  // CONTROL
  input  logic         search_start,
  output logic         search_done,
  output logic [3:0]   found_delay,
  input  logic         fold_start,
  input  logic [9:0]   rows,
  input  logic [31:0]  gain_0,
  input  logic [31:0]  gain_1,
  input  logic [95:0]  prologue_0,
  input  logic [95:0]  prologue_1,
  output logic         eb_busy,
  output logic         fold_rows_done,
  output logic [31:0]  resid_0,
  output logic [31:0]  resid_1,

  // REFERENCE AND FEEDBACK RAM READS
  output logic         ref_ce,
  output logic [7:0]   ref_addr,
  input  logic [127:0] ref_rdata_0,
  input  logic [127:0] ref_rdata_1,
  output logic         fb_ce,
  output logic [7:0]   fb_addr,
  input  logic [63:0]  fb_rdata_0,
  input  logic [63:0]  fb_rdata_1,

  // RESIDUAL RAM WRITES
  output logic         res_we,
  output logic [7:0]   res_addr,
  output logic [127:0] res_wdata,

  // ROW STREAM
  output logic         row_valid,
  input  logic         row_ready,
  output logic         row_band,
  output logic [4:0]   row_col,
  output logic [35:0]  row_data
);

  localparam logic [1:0] STATE_IDLE = 2'd0;
  localparam logic [1:0] STATE_SEARCH = 2'd1;
  localparam logic [1:0] STATE_FOLD = 2'd2;

  // Eight credits over the twelve-cycle loop from issue to pop give two
  // thirds of the full element rate, well above what the array takes.
  localparam int FIFO_DEPTH = 8;

  logic [1:0] state_q;
  logic       issue_done_q;
  logic       band_q;
  logic       half_q;
  logic [3:0] search_delay_q;
  logic [5:0] search_index_q;
  logic [9:0] row_q;
  logic [4:0] column_q;
  logic [1:0] tap_q;
  logic [2:0] envelope_q;
  logic [3:0] outstanding_q;

  logic       searching;
  logic       folding;
  logic       issue_search;
  logic       issue_fold;
  logic       column_error;
  logic       issue_push;
  logic       row_pop;
  logic       search_finish;
  logic       fold_finish;

  assign searching = state_q == STATE_SEARCH;
  assign folding = state_q == STATE_FOLD;
  assign issue_search = searching & ~issue_done_q;
  assign issue_fold = folding & ~issue_done_q & (outstanding_q < 4'(FIFO_DEPTH));
  assign column_error = column_q == 5'd20;
  assign issue_push = issue_fold & ~(column_error & ~half_q);

  // STATE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state_q <= STATE_IDLE;
    end else if (state_q == STATE_IDLE) begin
      if (search_start) begin
        state_q <= STATE_SEARCH;
      end else if (fold_start) begin
        state_q <= STATE_FOLD;
      end
    end else if (search_finish || fold_finish) begin
      state_q <= STATE_IDLE;
    end
  end

  assign eb_busy = state_q != STATE_IDLE;

  // ISSUE COUNTERS
  // A search walks d, then the sample i, then the band. A fold walks the
  // row n, then the band, then the column. Every error takes two passes,
  // e_i and then e_q, since the unit has two first-stage multipliers.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issue_done_q <= 1'b0;
      band_q <= 1'b0;
      half_q <= 1'b0;
      search_delay_q <= '0;
      search_index_q <= '0;
      row_q <= '0;
      column_q <= '0;
      tap_q <= '0;
      envelope_q <= '0;
    end else if (state_q == STATE_IDLE) begin
      issue_done_q <= fold_start & ~search_start & (rows == 10'd0);
      band_q <= 1'b0;
      half_q <= 1'b0;
      search_delay_q <= '0;
      search_index_q <= '0;
      row_q <= '0;
      column_q <= '0;
      tap_q <= '0;
      envelope_q <= '0;
    end else if (issue_search) begin
      half_q <= ~half_q;
      if (half_q) begin
        band_q <= ~band_q;
      end
      if (half_q && band_q) begin
        search_index_q <= search_index_q + 1'b1;
        if (search_index_q == 6'd63) begin
          search_delay_q <= search_delay_q + 1'b1;
          issue_done_q <= search_delay_q == 4'd15;
        end
      end
    end else if (issue_fold) begin
      if (column_error && !half_q) begin
        half_q <= 1'b1;
      end else if (column_error) begin
        half_q <= 1'b0;
        column_q <= '0;
        tap_q <= '0;
        envelope_q <= '0;
        band_q <= ~band_q;
        if (band_q) begin
          row_q <= row_q + 1'b1;
          issue_done_q <= row_q == rows - 10'd1;
        end
      end else begin
        column_q <= column_q + 1'b1;
        if (envelope_q == 3'd4) begin
          envelope_q <= '0;
          tap_q <= tap_q + 1'b1;
        end else begin
          envelope_q <= envelope_q + 1'b1;
        end
      end
    end
  end

  // TAP POSITIONS
  // Search sample i of delay d reads reference position 2i - d + 16. Row n
  // reads positions 2n - m, and the three below 0 come from the prologue.
  logic [7:0]  search_position;
  logic [1:0]  fold_tap;
  logic [11:0] fold_position;
  logic        fold_prologue;

  assign search_position = {1'b0, search_index_q, 1'b0} + 8'd16 - {4'd0, search_delay_q};
  assign fold_tap = column_error ? 2'd0 : tap_q;
  assign fold_position = {1'b0, row_q, 1'b0} - {10'd0, fold_tap};
  assign fold_prologue = fold_position[11];

  // RAM READ ISSUE
  logic       issue_valid_q;
  logic       issue_search_q;
  logic       issue_error_q;
  logic       issue_half_q;
  logic       issue_band_q;
  logic [2:0] issue_envelope_q;
  logic       issue_first_q;
  logic       issue_last_q;
  logic [3:0] issue_delay_q;
  logic       issue_prologue_q;
  logic [1:0] issue_prologue_slot_q;
  logic [1:0] issue_ref_slot_q;
  logic       issue_fb_slot_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ref_ce <= 1'b0;
      ref_addr <= '0;
      fb_ce <= 1'b0;
      fb_addr <= '0;
      issue_valid_q <= 1'b0;
    end else begin
      ref_ce <= issue_search | (issue_fold & ~fold_prologue);
      ref_addr <= searching ? {2'd0, search_position[7:2]} : fold_position[9:2];
      fb_ce <= issue_search | (issue_fold & column_error);
      fb_addr <= searching ? {3'd0, search_index_q[5:1]} : row_q[8:1];
      issue_valid_q <= issue_search | issue_fold;
    end
  end

  always_ff @(posedge clk) begin
    issue_search_q <= searching;
    issue_error_q <= searching | column_error;
    issue_half_q <= half_q;
    issue_band_q <= band_q;
    issue_envelope_q <= envelope_q;
    issue_first_q <= (search_index_q == 6'd0) & ~band_q & ~half_q;
    issue_last_q <= (search_index_q == 6'd63) & band_q & half_q;
    issue_delay_q <= search_delay_q;
    issue_prologue_q <= ~searching & fold_prologue;
    issue_prologue_slot_q <= ~fold_position[1:0];
    issue_ref_slot_q <= searching ? search_position[1:0] : fold_position[1:0];
    issue_fb_slot_q <= searching ? search_index_q[0] : row_q[0];
  end

  // RAM READ CYCLE
  logic       read_valid_q;
  logic       read_search_q;
  logic       read_error_q;
  logic       read_half_q;
  logic       read_band_q;
  logic [2:0] read_envelope_q;
  logic       read_first_q;
  logic       read_last_q;
  logic [3:0] read_delay_q;
  logic       read_prologue_q;
  logic [1:0] read_prologue_slot_q;
  logic [1:0] read_ref_slot_q;
  logic       read_fb_slot_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid_q <= 1'b0;
    end else begin
      read_valid_q <= issue_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    read_search_q <= issue_search_q;
    read_error_q <= issue_error_q;
    read_half_q <= issue_half_q;
    read_band_q <= issue_band_q;
    read_envelope_q <= issue_envelope_q;
    read_first_q <= issue_first_q;
    read_last_q <= issue_last_q;
    read_delay_q <= issue_delay_q;
    read_prologue_q <= issue_prologue_q;
    read_prologue_slot_q <= issue_prologue_slot_q;
    read_ref_slot_q <= issue_ref_slot_q;
    read_fb_slot_q <= issue_fb_slot_q;
  end

  // ARITHMETIC
  logic               metric_valid;
  logic               metric_first;
  logic               metric_last;
  logic [3:0]         metric_delay;
  logic signed [17:0] metric_value;
  logic               out_valid;
  logic               out_band;
  logic               out_error;
  logic [35:0]        out_data;
  logic [35:0]        out_energy;

  dpd_eb_datapath u_datapath (
    .clk              (clk),
    .rst_n            (rst_n),
    .in_valid         (read_valid_q),
    .in_search        (read_search_q),
    .in_error         (read_error_q),
    .in_half          (read_half_q),
    .in_band          (read_band_q),
    .in_envelope      (read_envelope_q),
    .in_first         (read_first_q),
    .in_last          (read_last_q),
    .in_delay         (read_delay_q),
    .in_prologue      (read_prologue_q),
    .in_prologue_slot (read_prologue_slot_q),
    .in_ref_slot      (read_ref_slot_q),
    .in_fb_slot       (read_fb_slot_q),
    .ref_rdata_0      (ref_rdata_0),
    .ref_rdata_1      (ref_rdata_1),
    .fb_rdata_0       (fb_rdata_0),
    .fb_rdata_1       (fb_rdata_1),
    .prologue_0       (prologue_0),
    .prologue_1       (prologue_1),
    .gain_0           (gain_0),
    .gain_1           (gain_1),
    .metric_valid     (metric_valid),
    .metric_first     (metric_first),
    .metric_last      (metric_last),
    .metric_delay     (metric_delay),
    .metric_value     (metric_value),
    .out_valid        (out_valid),
    .out_band         (out_band),
    .out_error        (out_error),
    .out_data         (out_data),
    .out_energy       (out_energy)
  );

  // SEARCH METRIC
  logic [17:0] magnitude;
  logic [25:0] metric_sum_q;
  logic [25:0] best_metric_q;
  logic [3:0]  best_delay_q;
  logic        compare_valid_q;
  logic [3:0]  compare_delay_q;
  logic        compare_take;

  assign magnitude = metric_value[17] ? 18'(-metric_value) : metric_value;

  always_ff @(posedge clk) begin
    if (metric_valid) begin
      metric_sum_q <= (metric_first ? 26'd0 : metric_sum_q) + 26'(magnitude);
    end
    compare_delay_q <= metric_delay;
  end

  // The strict compare keeps the smaller d on a tie, because d rises.
  assign compare_take = (compare_delay_q == 4'd0) | (metric_sum_q < best_metric_q);
  assign search_finish = compare_valid_q & (compare_delay_q == 4'd15);

  always_ff @(posedge clk) begin
    if (compare_valid_q && compare_take) begin
      best_metric_q <= metric_sum_q;
      best_delay_q <= compare_delay_q;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      compare_valid_q <= 1'b0;
      search_done <= 1'b0;
      found_delay <= '0;
    end else begin
      compare_valid_q <= metric_valid & metric_last;
      search_done <= search_finish;
      if (search_finish) begin
        found_delay <= compare_take ? compare_delay_q : best_delay_q;
      end
    end
  end

  // ROW BUFFER
  dpd_eb_row_fifo #(
    .WIDTH (36),
    .DEPTH (FIFO_DEPTH)
  ) u_row_fifo (
    .clk       (clk),
    .rst_n     (rst_n),
    .push      (out_valid),
    .push_data (out_data),
    .pop       (row_ready),
    .not_empty (row_valid),
    .head      (row_data)
  );

  assign row_pop = row_valid & row_ready;

  // Issue stops when every buffer entry is spoken for, so elements already
  // in the pipeline always find room.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      outstanding_q <= '0;
    end else begin
      outstanding_q <= outstanding_q + 4'(issue_push) - 4'(row_pop);
    end
  end

  // ROW STREAM POSITION
  always_ff @(posedge clk) begin
    if (!rst_n || state_q == STATE_IDLE) begin
      row_col <= '0;
      row_band <= 1'b0;
    end else if (row_pop) begin
      if (row_col == 5'd20) begin
        row_col <= '0;
        row_band <= ~row_band;
      end else begin
        row_col <= row_col + 1'b1;
      end
    end
  end

  // RESIDUAL WORDS
  // Errors leave in the order of index 2n + b. The first three of a word
  // are held, and the fourth goes to the RAM straight from the pipeline.
  logic [1:0]  residual_slot_q;
  logic [95:0] residual_held_q;
  logic        residual_in;

  assign residual_in = out_valid & out_error;

  // One enable per slot, since a variable part-select on the left was read
  // as a different write by one synthesis front end.
  always_ff @(posedge clk) begin
    if (residual_in && residual_slot_q == 2'd0) begin
      residual_held_q[31:0] <= {out_data[35:20], out_data[17:2]};
    end
    if (residual_in && residual_slot_q == 2'd1) begin
      residual_held_q[63:32] <= {out_data[35:20], out_data[17:2]};
    end
    if (residual_in && residual_slot_q == 2'd2) begin
      residual_held_q[95:64] <= {out_data[35:20], out_data[17:2]};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || state_q == STATE_IDLE) begin
      residual_slot_q <= '0;
      res_addr <= '0;
    end else if (residual_in) begin
      residual_slot_q <= residual_slot_q + 1'b1;
      if (residual_slot_q == 2'd3) begin
        res_addr <= res_addr + 1'b1;
      end
    end
  end

  assign res_we = residual_in & (residual_slot_q == 2'd3);
  assign res_wdata = {out_data[35:20], out_data[17:2], residual_held_q};

  // RESIDUAL ENERGY
  logic [44:0] energy_0_q;
  logic [44:0] energy_1_q;
  logic [44:0] energy_sum;

  assign energy_sum = (out_band ? energy_1_q : energy_0_q) + 45'(out_energy);

  always_ff @(posedge clk) begin
    if (state_q == STATE_IDLE) begin
      energy_0_q <= '0;
      energy_1_q <= '0;
    end else if (residual_in && out_band) begin
      energy_1_q <= energy_sum;
    end else if (residual_in) begin
      energy_0_q <= energy_sum;
    end
  end

  // FOLD END
  assign fold_finish = folding & issue_done_q & (outstanding_q == 4'd0) & ~res_we;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fold_rows_done <= 1'b0;
      resid_0 <= '0;
      resid_1 <= '0;
    end else begin
      fold_rows_done <= fold_finish;
      if (fold_finish) begin
        resid_0 <= {3'd0, energy_0_q[44:16]};
        resid_1 <= {3'd0, energy_1_q[44:16]};
      end
    end
  end

endmodule

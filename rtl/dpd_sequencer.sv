// Iteration sequencer with the clk_core shadows and the clock-gate enables.
module dpd_sequencer (
  input  logic        clk,
  input  logic        rst_n,

  // STAGING AND COMMANDS
  input  logic [9:0]  cfg_rows,
  input  logic [15:0] cfg_lambda,
  input  logic [15:0] cfg_mu,
  input  logic [31:0] cfg_gain_0,
  input  logic [31:0] cfg_gain_1,
  input  logic [15:0] cfg_settle,
  input  logic [7:0]  cfg_iterations,
  input  logic        cfg_reuse_delay,
  input  logic        cmd_start,
  input  logic        cmd_stop,

  // SHADOWS
  output logic [9:0]  rows,
  output logic [15:0] lambda,
  output logic [15:0] mu,
  output logic [31:0] gain_0,
  output logic [31:0] gain_1,

  // CAPTURE
  output logic        cap_search_start,
  output logic        window_start,
  output logic [3:0]  delay,
  input  logic        cap_done,
  input  logic        cap_abandon,
  input  logic        stream_restart,

  // ERROR AND BASIS, QR ARRAY
  output logic        eb_search_start,
  input  logic        search_done,
  input  logic [3:0]  found_delay,
  output logic        fold_start,
  input  logic        fold_done,

  // BACK-SUBSTITUTION
  output logic        solve_start,
  input  logic        solve_done,
  output logic        write_start,
  input  logic        write_done,
  input  logic        write_pending,
  input  logic        write_abandoned,
  input  logic        in_step,

  // CLOCK-GATE ENABLES
  output logic        enable_err_basis,
  output logic        enable_qr,
  output logic        enable_solve,

  // STATUS
  output logic        busy,
  output logic [3:0]  phase,
  output logic [15:0] iter_count,
  output logic        delay_valid,
  output logic        iter_done,
  output logic        iter_abandoned,
  output logic        flag_capture_abandoned,
  output logic        flag_start_refused
);

  // PHASES
  // The state code is the phase that STATUS reports.
  typedef enum logic [2:0] {
    S_IDLE      = 3'd0,
    S_WAIT_SWAP = 3'd1,
    S_SETTLE    = 3'd2,
    S_SEARCH    = 3'd3,
    S_CAPTURE   = 3'd4,
    S_FOLD      = 3'd5,
    S_SOLVE     = 3'd6,
    S_WRITE     = 3'd7
  } phase_t;

  // Gated units keep their clock this many cycles past their phase, so their
  // busy outputs can fall before the clock stops.
  localparam logic [2:0] GATE_TAIL = 3'd7;

  phase_t      state_q;
  logic        busy_q;
  logic        stop_q;
  logic        searching_q;          // search capture done, search running
  logic        restart_seen_q;
  logic        write_seen_q;
  logic        last_iteration_q;
  logic [15:0] settle_count_q;
  logic [15:0] iter_count_q;
  logic [3:0]  delay_q;
  logic        delay_valid_q;

  logic [7:0]  iterations_q;
  logic        reuse_delay_q;

  logic        cap_search_start_q;
  logic        window_start_q;
  logic        eb_search_start_q;
  logic        fold_start_q;
  logic        solve_start_q;
  logic        write_start_q;
  logic        iter_done_q;
  logic        iter_abandoned_q;
  logic        flag_capture_abandoned_q;
  logic        flag_start_refused_q;

  logic [2:0]  tail_err_basis_q;
  logic [2:0]  tail_qr_q;
  logic [2:0]  tail_solve_q;
  logic        enable_err_basis_q;
  logic        enable_qr_q;
  logic        enable_solve_q;

  logic        iteration_end;
  logic        iteration_abandon;
  logic        run_complete;
  logic        restart_hit;
  logic        active_err_basis;
  logic        active_qr;
  logic        active_solve;

  // ITERATION END
  assign restart_hit = restart_seen_q | stream_restart;

  always_comb begin
    iteration_end     = 1'b0;
    iteration_abandon = 1'b0;
    case (state_q)
      S_SEARCH: begin
        if (!searching_q && cap_abandon) begin
          iteration_end     = 1'b1;
          iteration_abandon = 1'b1;
        end else if (searching_q && search_done && restart_hit) begin
          iteration_end     = 1'b1;
          iteration_abandon = 1'b1;
        end
      end
      S_CAPTURE: begin
        if (cap_abandon || (cap_done && restart_hit)) begin
          iteration_end     = 1'b1;
          iteration_abandon = 1'b1;
        end
      end
      S_WRITE: begin
        if (write_done) begin
          iteration_end = 1'b1;
        end else if (write_abandoned || (write_seen_q && !write_pending)) begin
          iteration_end     = 1'b1;
          iteration_abandon = 1'b1;
        end
      end
      default: ;
    endcase
  end

  // The count and its shadow are steady for many cycles before an iteration
  // ends, so the last-iteration test is registered off the state path.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_iteration_q <= 1'b0;
    end else begin
      last_iteration_q <= (iterations_q != 8'd0) & ((iter_count_q + 16'd1) >= {8'd0, iterations_q});
    end
  end

  assign run_complete = stop_q | cmd_stop | last_iteration_q;

  // STATE MACHINE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state_q                  <= S_IDLE;
      busy_q                   <= 1'b0;
      stop_q                   <= 1'b0;
      searching_q              <= 1'b0;
      restart_seen_q           <= 1'b0;
      write_seen_q             <= 1'b0;
      settle_count_q           <= 16'd0;
      iter_count_q             <= 16'd0;
      cap_search_start_q       <= 1'b0;
      window_start_q           <= 1'b0;
      eb_search_start_q        <= 1'b0;
      fold_start_q             <= 1'b0;
      solve_start_q            <= 1'b0;
      write_start_q            <= 1'b0;
      iter_done_q              <= 1'b0;
      iter_abandoned_q         <= 1'b0;
      flag_capture_abandoned_q <= 1'b0;
      flag_start_refused_q     <= 1'b0;
    end else begin
      cap_search_start_q       <= 1'b0;
      window_start_q           <= 1'b0;
      eb_search_start_q        <= 1'b0;
      fold_start_q             <= 1'b0;
      solve_start_q            <= 1'b0;
      write_start_q            <= 1'b0;
      iter_done_q              <= 1'b0;
      iter_abandoned_q         <= 1'b0;
      flag_capture_abandoned_q <= 1'b0;
      flag_start_refused_q     <= 1'b0;

      if (cmd_start) begin
        flag_start_refused_q <= busy_q | ~in_step;
      end

      if (cmd_stop && busy_q) begin
        stop_q <= 1'b1;
      end

      if (stream_restart) begin
        restart_seen_q <= 1'b1;
      end

      case (state_q)
        S_IDLE: begin
          if (cmd_start && in_step) begin
            state_q      <= S_WAIT_SWAP;
            busy_q       <= 1'b1;
            stop_q       <= 1'b0;
            iter_count_q <= 16'd0;
          end
        end

        // The previous write must have its swap confirmed, and a store that a
        // reset put out of step ends the run.
        S_WAIT_SWAP: begin
          if (!write_pending) begin
            if (in_step) begin
              state_q        <= S_SETTLE;
              settle_count_q <= cfg_settle;
            end else begin
              state_q <= S_IDLE;
              busy_q  <= 1'b0;
            end
          end
        end

        S_SETTLE: begin
          if (settle_count_q == 16'd0) begin
            restart_seen_q <= stream_restart;
            if (reuse_delay_q && delay_valid_q && !stream_restart) begin
              state_q        <= S_CAPTURE;
              window_start_q <= 1'b1;
            end else begin
              state_q            <= S_SEARCH;
              searching_q        <= 1'b0;
              cap_search_start_q <= 1'b1;
            end
          end else begin
            settle_count_q <= settle_count_q - 16'd1;
          end
        end

        S_SEARCH: begin
          if (!searching_q && cap_done && !cap_abandon) begin
            searching_q       <= 1'b1;
            eb_search_start_q <= 1'b1;
          end else if (searching_q && search_done && !restart_hit) begin
            state_q        <= S_CAPTURE;
            window_start_q <= 1'b1;
          end
        end

        S_CAPTURE: begin
          if (cap_done && !cap_abandon && !restart_hit) begin
            state_q      <= S_FOLD;
            fold_start_q <= 1'b1;
          end
        end

        S_FOLD: begin
          if (fold_done) begin
            state_q       <= S_SOLVE;
            solve_start_q <= 1'b1;
          end
        end

        S_SOLVE: begin
          if (solve_done) begin
            state_q       <= S_WRITE;
            write_start_q <= 1'b1;
            write_seen_q  <= 1'b0;
          end
        end

        S_WRITE: begin
          if (write_pending) begin
            write_seen_q <= 1'b1;
          end
        end

      endcase

      if (iteration_end) begin
        iter_done_q              <= 1'b1;
        iter_abandoned_q         <= iteration_abandon;
        flag_capture_abandoned_q <= iteration_abandon & (state_q != S_WRITE);
        iter_count_q             <= iter_count_q + 16'd1;
        if (run_complete) begin
          state_q <= S_IDLE;
          busy_q  <= 1'b0;
        end else begin
          state_q <= S_WAIT_SWAP;
        end
      end
    end
  end

  // SHADOWS
  // Loaded only when an iteration leaves the swap wait. The settle counter loads
  // from the same staging value there and stands in for its shadow.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rows          <= 10'd512;
      lambda        <= 16'h0400;
      mu            <= 16'h4000;
      gain_0        <= 32'h4000_0000;
      gain_1        <= 32'h4000_0000;
      iterations_q  <= 8'd1;
      reuse_delay_q <= 1'b0;
    end else if (state_q == S_WAIT_SWAP && !write_pending && in_step) begin
      rows          <= cfg_rows;
      lambda        <= cfg_lambda;
      mu            <= cfg_mu;
      gain_0        <= cfg_gain_0;
      gain_1        <= cfg_gain_1;
      iterations_q  <= cfg_iterations;
      reuse_delay_q <= cfg_reuse_delay;
    end
  end

  // DELAY
  // A restart in the search makes its result stale, so it is not marked valid.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      delay_q       <= 4'd0;
      delay_valid_q <= 1'b0;
    end else if (stream_restart) begin
      delay_valid_q <= 1'b0;
    end else if (state_q == S_SEARCH && searching_q && search_done && !restart_seen_q) begin
      delay_q       <= found_delay;
      delay_valid_q <= 1'b1;
    end
  end

  // CLOCK-GATE ENABLES
  assign active_err_basis = (state_q == S_SEARCH && searching_q) || eb_search_start_q || state_q == S_FOLD;
  assign active_qr        = state_q == S_FOLD || state_q == S_SOLVE;
  assign active_solve     = state_q == S_SOLVE;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tail_err_basis_q   <= 3'd0;
      tail_qr_q          <= 3'd0;
      tail_solve_q       <= 3'd0;
      enable_err_basis_q <= 1'b0;
      enable_qr_q        <= 1'b0;
      enable_solve_q     <= 1'b0;
    end else begin
      tail_err_basis_q   <= active_err_basis ? GATE_TAIL : tail_err_basis_q - {2'd0, tail_err_basis_q != 3'd0};
      tail_qr_q          <= active_qr ? GATE_TAIL : tail_qr_q - {2'd0, tail_qr_q != 3'd0};
      tail_solve_q       <= active_solve ? GATE_TAIL : tail_solve_q - {2'd0, tail_solve_q != 3'd0};
      enable_err_basis_q <= active_err_basis | (tail_err_basis_q != 3'd0) | (cap_done & state_q == S_SEARCH) | (cap_done & state_q == S_CAPTURE);
      enable_qr_q        <= active_qr | (tail_qr_q != 3'd0) | (cap_done & state_q == S_CAPTURE);
      enable_solve_q     <= active_solve | (tail_solve_q != 3'd0) | fold_done;
    end
  end

  // OUTPUTS
  assign cap_search_start       = cap_search_start_q;
  assign window_start           = window_start_q;
  assign delay                  = delay_q;
  assign eb_search_start        = eb_search_start_q;
  assign fold_start             = fold_start_q;
  assign solve_start            = solve_start_q;
  assign write_start            = write_start_q;
  assign enable_err_basis       = enable_err_basis_q;
  assign enable_qr              = enable_qr_q;
  assign enable_solve           = enable_solve_q;
  assign busy                   = busy_q;
  assign phase                  = {1'b0, state_q};
  assign iter_count             = iter_count_q;
  assign delay_valid            = delay_valid_q;
  assign iter_done              = iter_done_q;
  assign iter_abandoned         = iter_abandoned_q;
  assign flag_capture_abandoned = flag_capture_abandoned_q;
  assign flag_start_refused     = flag_start_refused_q;

endmodule

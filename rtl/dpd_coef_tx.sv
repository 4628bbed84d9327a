// Coefficient store and the write path to the actuator port in clk_tx.
module dpd_coef_tx (
  input  logic        clk,
  input  logic        core_rst_n,
  input  logic        tx_rst_core_n,
  input  logic        clk_tx,
  input  logic        tx_rst_tx_n,
  input  logic        core_rst_tx_n,

  // CONTROL
  input  logic        write_start,
  input  logic        store_write,
  input  logic        store_in_step,
  input  logic        solving,
  output logic        write_pending,
  output logic        write_done,
  output logic        in_step,
  output logic        flag_write_abandoned,

  // REGISTER ACCESS
  input  logic        coef_en,
  input  logic        coef_we,
  input  logic [5:0]  coef_idx,
  input  logic [31:0] coef_wdata,
  output logic [31:0] coef_rdata,

  // SOLVER ACCESS
  input  logic [5:0]  term_entry,
  output logic        store_grant,
  output logic [31:0] current_data,
  input  logic        pending_we,
  input  logic [31:0] pending_data,

  // ACTUATOR PORT
  output logic [31:0] tx_coef_data,
  output logic [5:0]  tx_coef_addr,
  output logic        tx_coef_strobe,
  output logic        tx_coef_swap
);

  localparam int ENTRIES = 40;
  localparam logic [31:0] UNITY = {16'd16384, 16'd0};

  localparam logic [1:0] WRITE_IDLE = 2'd0;
  localparam logic [1:0] WRITE_SEND = 2'd1;
  localparam logic [1:0] WRITE_CONFIRM = 2'd2;

  // STORE
  // Two banks, one current and one pending. A confirmed swap of the pending
  // set flips current_bank instead of copying 40 words.
  logic [31:0] bank_0 [ENTRIES];
  logic [31:0] bank_1 [ENTRIES];
  logic        current_bank;
  logic [5:0]  register_entry;
  logic        register_valid;
  logic        register_write;
  logic [5:0]  read_entry;
  logic [31:0] read_0;
  logic [31:0] read_1;
  logic [31:0] current_read;
  logic [31:0] pending_read;
  logic        store_we;
  logic        store_bank;
  logic [5:0]  store_entry;
  logic [31:0] store_data;

  // WRITE SEQUENCER
  logic [1:0]  write_state;
  logic        source_pending;
  logic [5:0]  write_count;
  logic        staged_valid;
  logic [38:0] staged_word;
  logic        stage_free;
  logic        stage_coefficient;
  logic        stage_swap;
  logic [5:0]  write_addr;
  logic        fifo_push;
  logic        fifo_full;
  logic [15:0] fifo_reset_line;
  logic        fifo_wr_rst_n;
  logic        swap_toggle_core;
  logic        swap_seen;
  logic        swap_confirmed;
  logic        write_request;

  // ACTUATOR SIDE
  logic        tx_side_rst_n;
  logic        fifo_empty;
  logic [38:0] fifo_head;
  logic        fifo_pop;
  logic        swap_toggle;

  // READ PORT
  // Register access has priority. The solver and the write sequencer share
  // the port and wait in a cycle with coef_en high.
  assign register_entry = coef_idx[5] ? 6'd20 + {1'b0, coef_idx[4:0]} : {1'b0, coef_idx[4:0]};
  assign register_valid = coef_idx[4:0] < 5'd20;
  assign store_grant = ~coef_en;

  always_comb begin
    if (coef_en) begin
      read_entry = register_entry;
    end else if (write_state == WRITE_SEND) begin
      read_entry = write_count;
    end else begin
      read_entry = term_entry;
    end
  end

  assign read_0 = (read_entry < 6'(ENTRIES)) ? bank_0[read_entry] : 32'd0;
  assign read_1 = (read_entry < 6'(ENTRIES)) ? bank_1[read_entry] : 32'd0;
  assign current_read = current_bank ? read_1 : read_0;
  assign pending_read = current_bank ? read_0 : read_1;
  assign current_data = current_read;

  always_ff @(posedge clk) begin
    if (coef_en) begin
      coef_rdata <= register_valid ? current_read : 32'd0;
    end
  end

  // WRITE PORT
  assign register_write = coef_en && coef_we && register_valid && !write_pending && !solving;
  assign store_we = register_write || pending_we;
  assign store_bank = register_write ? current_bank : ~current_bank;
  assign store_entry = register_write ? register_entry : term_entry;
  assign store_data = register_write ? coef_wdata : pending_data;

  always_ff @(posedge clk) begin
    for (int e = 0; e < ENTRIES; e++) begin
      if (!core_rst_n) begin
        bank_0[e] <= (e == 0 || e == 20) ? UNITY : 32'd0;
      end else if (store_we && !store_bank && store_entry == 6'(e)) begin
        bank_0[e] <= store_data;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < ENTRIES; e++) begin
      if (store_we && store_bank && store_entry == 6'(e)) begin
        bank_1[e] <= store_data;
      end
    end
  end

  // FIFO WRITE RESET
  // The write side of the FIFO is reset 16 cycles after the core sees a reset.
  // The clk_tx side is in reset by then, so the write pointer returning to
  // zero is never read there as a run of stale entries.
  always_ff @(posedge clk) begin
    fifo_reset_line <= {fifo_reset_line[14:0], core_rst_n & tx_rst_core_n};
  end

  assign fifo_wr_rst_n = fifo_reset_line[15];

  // WRITE SEQUENCE
  // A write that arrives while the FIFO is still in reset is refused and
  // flagged as abandoned, so the sequencer never waits for its swap.
  assign write_request = (write_start || store_write) && !solving && fifo_wr_rst_n;
  assign write_addr = (write_count < 6'd20) ? write_count : write_count + 6'd12;
  assign fifo_push = staged_valid && !fifo_full;
  assign stage_free = !staged_valid || fifo_push;
  assign stage_coefficient = write_state == WRITE_SEND && write_count < 6'(ENTRIES) && stage_free && !coef_en;
  assign stage_swap = write_state == WRITE_SEND && write_count == 6'(ENTRIES) && stage_free;
  assign swap_confirmed = swap_toggle_core ^ swap_seen;
  assign write_pending = write_state != WRITE_IDLE;

  always_ff @(posedge clk) begin
    if (stage_coefficient) begin
      staged_word <= {1'b0, write_addr, source_pending ? pending_read : current_read};
    end else if (stage_swap) begin
      staged_word <= {1'b1, 38'd0};
    end
  end

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      write_state <= WRITE_IDLE;
      source_pending <= 1'b0;
      write_count <= 6'd0;
      staged_valid <= 1'b0;
      current_bank <= 1'b0;
      in_step <= 1'b0;
      write_done <= 1'b0;
      flag_write_abandoned <= 1'b0;
    end else if (!tx_rst_core_n) begin
      write_state <= WRITE_IDLE;
      staged_valid <= 1'b0;
      in_step <= 1'b0;
      write_done <= 1'b0;
      flag_write_abandoned <= write_state != WRITE_IDLE || write_start || store_write;
    end else begin
      write_done <= 1'b0;
      flag_write_abandoned <= 1'b0;
      if (register_write) begin
        in_step <= 1'b0;
      end
      case (write_state)
        WRITE_IDLE: begin
          if (write_request) begin
            source_pending <= write_start;
            write_count <= 6'd0;
            write_state <= WRITE_SEND;
          end else if (write_start || store_write) begin
            flag_write_abandoned <= !fifo_wr_rst_n;
          end else if (store_in_step) begin
            in_step <= 1'b1;
          end
        end

        WRITE_SEND: begin
          if (stage_coefficient || stage_swap) begin
            write_count <= write_count + 6'd1;
            staged_valid <= 1'b1;
          end else if (fifo_push) begin
            staged_valid <= 1'b0;
          end
          if (fifo_push && staged_word[38]) begin
            write_state <= WRITE_CONFIRM;
          end
        end

        WRITE_CONFIRM: begin
          if (swap_confirmed) begin
            if (source_pending) begin
              current_bank <= ~current_bank;
            end
            in_step <= 1'b1;
            write_done <= 1'b1;
            write_state <= WRITE_IDLE;
          end
        end

        default: begin
          write_state <= WRITE_IDLE;
        end
      endcase
    end
  end

  // SWAP CONFIRMATION
  dpd_sync #(
    .STAGES (2),
    .WIDTH  (1)
  ) u_sync_swap (
    .clk      (clk),
    .rst_n    (core_rst_n),
    .data_in  (swap_toggle),
    .data_out (swap_toggle_core)
  );

  always_ff @(posedge clk) begin
    swap_seen <= swap_toggle_core;
  end

  // CROSSING
  dpd_afifo #(
    .WIDTH (39),
    .DEPTH (8)
  ) u_fifo (
    .wr_clk   (clk),
    .wr_rst_n (fifo_wr_rst_n),
    .wr_en    (fifo_push),
    .wr_data  (staged_word),
    .wr_full  (fifo_full),
    .rd_clk   (clk_tx),
    .rd_rst_n (tx_side_rst_n),
    .rd_en    (fifo_pop),
    .rd_data  (fifo_head),
    .rd_empty (fifo_empty)
  );

  // ACTUATOR PORT
  assign tx_side_rst_n = tx_rst_tx_n & core_rst_tx_n;
  assign fifo_pop = !fifo_empty && tx_side_rst_n;

  always_ff @(posedge clk_tx) begin
    if (!tx_side_rst_n) begin
      tx_coef_strobe <= 1'b0;
      tx_coef_swap <= 1'b0;
      tx_coef_addr <= 6'd0;
      tx_coef_data <= 32'd0;
      swap_toggle <= 1'b0;
    end else begin
      tx_coef_strobe <= fifo_pop && !fifo_head[38];
      tx_coef_swap <= fifo_pop && fifo_head[38];
      tx_coef_addr <= (fifo_pop && !fifo_head[38]) ? fifo_head[37:32] : 6'd0;
      tx_coef_data <= (fifo_pop && !fifo_head[38]) ? fifo_head[31:0] : 32'd0;
      if (fifo_pop && fifo_head[38]) begin
        swap_toggle <= ~swap_toggle;
      end
    end
  end

endmodule

// Givens QR array with its row scheduler, row buffers and R-RAM ports.
module dpd_qr_array #(
  parameter int ROT_CELLS = 2
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         fold_start,
  input  logic [9:0]   rows,
  input  logic [15:0]  lambda,
  input  logic         row_valid,
  output logic         row_ready,
  input  logic         row_band,
  input  logic [4:0]   row_col,
  input  logic [35:0]  row_data,
  output logic         fold_done,
  output logic [23:0]  fold_cycles,
  output logic         qr_busy,
  input  logic         bs_rd_en,
  input  logic         bs_rd_band,
  input  logic [4:0]   bs_rd_k,
  input  logic [4:0]   bs_rd_j,
  output logic [63:0]  bs_rd_data,
  output logic [3:0]   r_ren,
  output logic [27:0]  r_raddr,
  input  logic [255:0] r_rdata,
  output logic [3:0]   r_wen,
  output logic [27:0]  r_waddr,
  output logic [255:0] r_wdata
);

  localparam int SLOTS = 4;           // rows in flight, slot parity is the band
  localparam int LAST = 20;           // column of z
  localparam int CLEAR_LAST = 114;    // highest address in use
  localparam int MASK_DEPTH = 10;
  localparam int EVENT_DEPTH = 19;
  localparam int CELL_DEPTH = 9;
  localparam int DAMPING_ROWS = 40;

  // Pipeline offsets from the decision cycle of a boundary event
  localparam int EVENT_DIAG_READ = 6;
  localparam int EVENT_START_X = 8;
  localparam int EVENT_BOUNDARY = 9;
  localparam int EVENT_CS_READY = 16;
  localparam int EVENT_CS_WRITE = 18;
  localparam int EVENT_DIAG_WRITE = 19;

  // Column j is rotated by cell j mod 2 only, so a row buffer entry has one
  // write-back source and each cell reads only its own columns.
  function automatic int column_cell(input int column);
    column_cell = (ROT_CELLS == 2) ? (column % 2) : 0;
  endfunction

  // ADDRESS MAP
  function automatic logic [6:0] column_base(input logic [4:0] column);
    case (column)
      5'd1:    column_base = 7'd0;
      5'd2:    column_base = 7'd0;
      5'd3:    column_base = 7'd1;
      5'd4:    column_base = 7'd2;
      5'd5:    column_base = 7'd4;
      5'd6:    column_base = 7'd6;
      5'd7:    column_base = 7'd9;
      5'd8:    column_base = 7'd12;
      5'd9:    column_base = 7'd16;
      5'd10:   column_base = 7'd20;
      5'd11:   column_base = 7'd25;
      5'd12:   column_base = 7'd30;
      5'd13:   column_base = 7'd36;
      5'd14:   column_base = 7'd42;
      5'd15:   column_base = 7'd49;
      5'd16:   column_base = 7'd56;
      5'd17:   column_base = 7'd64;
      5'd18:   column_base = 7'd72;
      5'd19:   column_base = 7'd81;
      5'd20:   column_base = 7'd90;
      default: column_base = 7'd0;
    endcase
  endfunction

  // Diagonals k = 2 mod 4 sit with the even columns, the other 15 with the odd.
  function automatic logic diagonal_parity(input logic [4:0] k);
    diagonal_parity = (k[1:0] != 2'd2);
  endfunction

  function automatic logic [6:0] diagonal_address(input logic [4:0] k);
    logic [4:0] k_next;
    k_next = k + 5'd1;
    if (k[1:0] == 2'd2) begin
      diagonal_address = 7'd110 + {4'd0, k[4:2]};
    end else begin
      diagonal_address = 7'd100 + {2'd0, k} - {4'd0, k_next[4:2]};
    end
  endfunction

  // CONTROL STATE
  typedef enum logic [1:0] {
    IDLE,
    CLEAR,
    FOLD
  } state_t;

  state_t     state;
  logic [6:0] clear_address;
  logic [1:0] alloc;
  logic       load_active;
  logic [1:0] load_slot;
  logic [10:0] data_rows_accepted;
  logic [5:0] damping_count;
  logic [10:0] rows_done;
  logic [10:0] data_rows_done;
  logic       counting;
  logic       fold_done_q;

  logic        slot_valid    [SLOTS];
  logic        slot_loaded   [SLOTS];
  logic        slot_started  [SLOTS];
  logic        slot_issuing  [SLOTS];
  logic        slot_depends  [SLOTS];
  logic        slot_damping  [SLOTS];
  logic [4:0]  slot_step     [SLOTS];
  logic [1:0]  slot_ready    [SLOTS];
  logic [4:0]  slot_next     [SLOTS][2];
  logic [20:0] slot_busy     [SLOTS];

  // ROW DATA
  logic [35:0] buffer [SLOTS][21];
  logic [53:0] bank   [SLOTS][2];      // {c, s_i, s_q} by step parity
  logic [17:0] damping_value;

  assign damping_value = lambda[15] ? 18'h1FFFF : {1'b0, lambda[14:0], 2'b00};

  // RESERVATIONS
  // mask[ram][d] blocks cell reads of that RAM in the cycle d + 1 ahead.
  logic [MASK_DEPTH-1:0] mask [4];

  // PIPELINE TAGS
  logic       event_valid [1:EVENT_DEPTH];
  logic       event_start [1:EVENT_DEPTH];
  logic [1:0] event_slot  [1:EVENT_DEPTH];
  logic [4:0] event_step  [1:EVENT_DEPTH];

  logic       cell_valid [ROT_CELLS][1:CELL_DEPTH];
  logic       cell_final [ROT_CELLS][1:CELL_DEPTH];
  logic       cell_data  [ROT_CELLS][1:CELL_DEPTH];
  logic [1:0] cell_slot  [ROT_CELLS][1:CELL_DEPTH];
  logic [4:0] cell_step  [ROT_CELLS][1:CELL_DEPTH];
  logic [4:0] cell_col   [ROT_CELLS][1:CELL_DEPTH];
  logic [1:0] cell_ram   [ROT_CELLS][1:CELL_DEPTH];
  logic [6:0] cell_addr  [ROT_CELLS][1:CELL_DEPTH];

  // ROW STREAM
  logic       data_left;
  logic       accept;
  logic       damping_alloc;
  logic       alloc_now;
  logic [1:0] load_target;

  assign data_left = data_rows_accepted != {rows, 1'b0};
  assign row_ready = rst_n && (state == FOLD) && (load_active || (data_left && !slot_valid[alloc]));
  assign accept = row_valid && row_ready;
  assign damping_alloc = (state == FOLD) && !load_active && !data_left && (damping_count != 6'(DAMPING_ROWS)) && !slot_valid[alloc];
  assign alloc_now = (accept && !load_active) || damping_alloc;
  assign load_target = load_active ? load_slot : alloc;

  // SCHEDULER
  logic [4:0] candidate_step  [SLOTS];
  logic [4:0] candidate_first [SLOTS];
  logic       candidate_ready [SLOTS];
  logic       first_pending   [SLOTS];
  logic       first_busy      [SLOTS];
  logic       first_rule      [SLOTS];
  logic       first_candidate [SLOTS];
  logic       start_candidate [SLOTS];
  logic       start_rule      [SLOTS];
  logic       column_busy     [SLOTS][ROT_CELLS];
  logic       op_candidate    [SLOTS][ROT_CELLS];
  logic [1:0] age_slot        [SLOTS];  // oldest first
  logic       pick_first;
  logic       pick_start;
  logic       start_found;
  logic [1:0] pick_slot;
  logic [4:0] pick_step;
  logic       op_valid [ROT_CELLS];
  logic [1:0] op_slot  [ROT_CELLS];
  logic [4:0] op_col   [ROT_CELLS];
  logic [1:0] op_ram   [ROT_CELLS];

  always_comb begin
    for (int i = 0; i < SLOTS; i++) begin
      age_slot[i] = alloc + 2'(i);
    end
  end

  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      candidate_step[s] = slot_step[s];
      candidate_first[s] = slot_step[s] + 5'd1;
      candidate_ready[s] = slot_ready[s][slot_step[s][0]];
      if (ROT_CELLS == 2) begin
        first_pending[s] = (slot_step[s] != 5'd19) && (slot_next[s][candidate_first[s][0]] == candidate_first[s]);
      end else begin
        first_pending[s] = (slot_step[s] != 5'd19) && (slot_next[s][0] == candidate_first[s]);
      end
      first_rule[s] = !slot_depends[s] || (slot_step[s ^ 2] > candidate_first[s]);
      first_busy[s] = (candidate_first[s] <= 5'(LAST)) ? slot_busy[s][candidate_first[s]] : 1'b1;
      first_candidate[s] = slot_valid[s] && slot_started[s] && candidate_ready[s] && first_pending[s] && !first_busy[s] && !mask[{candidate_first[s][0], 1'(s)}][0] && first_rule[s];
      start_candidate[s] = slot_valid[s] && slot_loaded[s] && !slot_started[s];
      start_rule[s] = !slot_depends[s] || (slot_step[s ^ 2] > candidate_step[s]);
    end
  end

  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      for (int c = 0; c < ROT_CELLS; c++) begin
        column_busy[s][c] = (slot_next[s][c] <= 5'(LAST)) ? slot_busy[s][slot_next[s][c]] : 1'b1;
        op_candidate[s][c] = slot_valid[s] && slot_started[s] && candidate_ready[s] && !first_pending[s] && !column_busy[s][c] && !mask[{(ROT_CELLS == 2) ? 1'(c) : slot_next[s][c][0], 1'(s)}][0];
      end
    end
  end

  // boundary event, oldest row first
  always_comb begin
    pick_first = 1'b0;
    pick_start = 1'b0;
    start_found = 1'b0;
    pick_slot = 2'd0;
    for (int i = 0; i < SLOTS; i++) begin
      if (!pick_first && first_candidate[age_slot[i]]) begin
        pick_first = 1'b1;
        pick_slot = age_slot[i];
      end
    end
    for (int i = 0; i < SLOTS; i++) begin
      if (!pick_first && !start_found && start_candidate[age_slot[i]]) begin
        start_found = 1'b1;
        pick_start = start_rule[age_slot[i]];
        pick_slot = age_slot[i];
      end
    end
    pick_step = pick_first ? candidate_first[pick_slot] : candidate_step[pick_slot];
  end

  // cell ops, the first op of a step ahead of all others
  always_comb begin
    for (int c = 0; c < ROT_CELLS; c++) begin
      op_valid[c] = pick_first && ((ROT_CELLS == 1) || (pick_step[0] == 1'(c)));
      op_slot[c] = pick_slot;
      op_col[c] = pick_step;
      for (int i = 0; i < SLOTS; i++) begin
        if (!op_valid[c] && op_candidate[age_slot[i]][c]) begin
          op_valid[c] = 1'b1;
          op_slot[c] = age_slot[i];
          op_col[c] = slot_next[age_slot[i]][c];
        end
      end
      if (ROT_CELLS == 2) begin
        op_ram[c] = {1'(c), op_slot[c][0]};
      end else begin
        op_ram[c] = {op_col[c][0], op_slot[c][0]};
      end
    end
  end

  // SLOT UPDATES
  logic [4:0] next_after [SLOTS][2];
  logic       advance    [SLOTS];
  logic       freeing    [SLOTS];

  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      next_after[s][0] = slot_next[s][0];
      next_after[s][1] = slot_next[s][1];
      for (int c = 0; c < ROT_CELLS; c++) begin
        if (op_valid[c] && (op_slot[c] == 2'(s))) begin
          next_after[s][c] = slot_next[s][c] + ((ROT_CELLS == 2) ? 5'd2 : 5'd1);
        end
      end
      if (ROT_CELLS == 2) begin
        advance[s] = slot_valid[s] && slot_started[s] && slot_issuing[s] && (next_after[s][0] > 5'(LAST)) && (next_after[s][1] > 5'(LAST));
      end else begin
        advance[s] = slot_valid[s] && slot_started[s] && slot_issuing[s] && (next_after[s][0] > 5'(LAST));
      end
      freeing[s] = 1'b0;
      for (int c = 0; c < ROT_CELLS; c++) begin
        if (cell_valid[c][2] && cell_final[c][2] && (cell_slot[c][2] == 2'(s))) begin
          freeing[s] = 1'b1;
        end
      end
    end
  end

  function automatic logic [4:0] pointer_start(input logic [4:0] first, input logic parity);
    if (ROT_CELLS == 1) begin
      pointer_start = first;
    end else if (first[0] == parity) begin
      pointer_start = first;
    end else begin
      pointer_start = first + 5'd1;
    end
  endfunction

  always_ff @(posedge clk) begin
    if (!rst_n || (state == IDLE)) begin
      for (int s = 0; s < SLOTS; s++) begin
        slot_valid[s] <= 1'b0;
        slot_loaded[s] <= 1'b0;
        slot_started[s] <= 1'b0;
        slot_issuing[s] <= 1'b0;
        slot_depends[s] <= 1'b0;
        slot_damping[s] <= 1'b0;
        slot_step[s] <= 5'd0;
        slot_ready[s] <= 2'b00;
        slot_next[s][0] <= 5'd0;
        slot_next[s][1] <= 5'd0;
        slot_busy[s] <= 21'd0;
      end
    end else begin
      for (int s = 0; s < SLOTS; s++) begin
        logic [4:0] step_next;

        // issue and step advance
        for (int c = 0; c < ROT_CELLS; c++) begin
          if (op_valid[c] && (op_slot[c] == 2'(s))) begin
            slot_busy[s][op_col[c]] <= 1'b1;
          end
        end
        step_next = slot_step[s] + 5'd1;
        if (advance[s] && (slot_step[s] == 5'd19)) begin
          slot_issuing[s] <= 1'b0;
        end else if (advance[s]) begin
          slot_step[s] <= step_next;
          slot_ready[s][slot_step[s][0]] <= 1'b0;
          slot_next[s][0] <= pointer_start(step_next + 5'd1, 1'b0);
          slot_next[s][1] <= pointer_start(step_next + 5'd1, 1'b1);
        end else if (pick_start && (pick_slot == 2'(s))) begin
          slot_started[s] <= 1'b1;
          slot_next[s][0] <= pointer_start(slot_step[s] + 5'd1, 1'b0);
          slot_next[s][1] <= pointer_start(slot_step[s] + 5'd1, 1'b1);
        end else begin
          slot_next[s][0] <= next_after[s][0];
          slot_next[s][1] <= next_after[s][1];
        end

        // boundary results
        if (event_valid[EVENT_CS_READY] && (event_slot[EVENT_CS_READY] == 2'(s))) begin
          slot_ready[s][event_step[EVENT_CS_READY][0]] <= 1'b1;
        end

        // x written back
        for (int c = 0; c < ROT_CELLS; c++) begin
          if (cell_valid[c][CELL_DEPTH] && !cell_final[c][CELL_DEPTH] && (cell_slot[c][CELL_DEPTH] == 2'(s))) begin
            slot_busy[s][cell_col[c][CELL_DEPTH]] <= 1'b0;
          end
        end

        // row loaded
        if (accept && load_active && (load_slot == 2'(s)) && (row_col == 5'(LAST))) begin
          slot_loaded[s] <= 1'b1;
        end

        // retire after the last x read
        if (freeing[s]) begin
          slot_valid[s] <= 1'b0;
        end
        if (freeing[s ^ 2]) begin
          slot_depends[s] <= 1'b0;
        end

        // allocation
        if (alloc_now && (alloc == 2'(s))) begin
          slot_valid[s] <= 1'b1;
          slot_loaded[s] <= damping_alloc;
          slot_started[s] <= 1'b0;
          slot_issuing[s] <= 1'b1;
          slot_depends[s] <= slot_valid[s ^ 2] && !freeing[s ^ 2];
          slot_damping[s] <= damping_alloc;
          slot_step[s] <= damping_alloc ? damping_count[5:1] : 5'd0;
          slot_ready[s] <= 2'b00;
          slot_busy[s] <= 21'd0;
        end
      end
    end
  end

  // FOLD CONTROL
  logic        write_final;
  logic        write_data;
  logic [10:0] rows_total;

  assign rows_total = {rows, 1'b0} + 11'(DAMPING_ROWS);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      clear_address <= 7'd0;
      alloc <= 2'd0;
      load_active <= 1'b0;
      load_slot <= 2'd0;
      data_rows_accepted <= 11'd0;
      damping_count <= 6'd0;
      rows_done <= 11'd0;
      data_rows_done <= 11'd0;
      counting <= 1'b0;
      fold_cycles <= 24'd0;
      fold_done_q <= 1'b0;
    end else begin
      fold_done_q <= 1'b0;
      case (state)
        IDLE: begin
          if (fold_start) begin
            state <= CLEAR;
            clear_address <= 7'd0;
            alloc <= 2'd0;
            load_active <= 1'b0;
            data_rows_accepted <= 11'd0;
            damping_count <= 6'd0;
            rows_done <= 11'd0;
            data_rows_done <= 11'd0;
            counting <= 1'b0;
            fold_cycles <= 24'd0;
          end
        end
        CLEAR: begin
          clear_address <= clear_address + 7'd1;
          if (clear_address == 7'(CLEAR_LAST)) begin
            state <= FOLD;
          end
        end
        default: begin
          if (alloc_now) begin
            alloc <= alloc + 2'd1;
          end
          if (accept && !load_active) begin
            load_active <= 1'b1;
            load_slot <= alloc;
          end
          if (accept && load_active && (row_col == 5'(LAST))) begin
            load_active <= 1'b0;
            data_rows_accepted <= data_rows_accepted + 11'd1;
          end
          if (damping_alloc) begin
            damping_count <= damping_count + 6'd1;
          end
          if (accept && (data_rows_accepted == 11'd0) && !load_active) begin
            counting <= 1'b1;
            fold_cycles <= 24'd1;
          end else if (counting) begin
            fold_cycles <= fold_cycles + 24'd1;
          end
          if (write_final) begin
            rows_done <= rows_done + 11'd1;
            if (rows_done + 11'd1 == rows_total) begin
              fold_done_q <= 1'b1;
              state <= IDLE;
            end
          end
          if (write_final && write_data) begin
            data_rows_done <= data_rows_done + 11'd1;
            if (data_rows_done + 11'd1 == {rows, 1'b0}) begin
              counting <= 1'b0;
            end
          end
        end
      endcase
    end
  end

  assign fold_done = fold_done_q;
  assign qr_busy = state != IDLE;

  // RESERVATION UPDATE
  logic [1:0] pick_ram;

  assign pick_ram = {diagonal_parity(pick_step), pick_slot[0]};

  always_ff @(posedge clk) begin
    if (!rst_n || (state == IDLE)) begin
      for (int r = 0; r < 4; r++) begin
        mask[r] <= '0;
      end
    end else begin
      for (int r = 0; r < 4; r++) begin
        logic [MASK_DEPTH-1:0] shifted;
        shifted = mask[r] >> 1;
        if ((pick_first || pick_start) && (pick_ram == 2'(r))) begin
          shifted[EVENT_DIAG_READ - 1] = 1'b1;
          shifted[MASK_DEPTH - 1] = 1'b1;
        end
        mask[r] <= shifted;
      end
    end
  end

  // EVENT AND CELL TAG PIPELINES
  always_ff @(posedge clk) begin
    if (!rst_n || (state == IDLE)) begin
      for (int d = 1; d <= EVENT_DEPTH; d++) begin
        event_valid[d] <= 1'b0;
      end
      for (int c = 0; c < ROT_CELLS; c++) begin
        for (int d = 1; d <= CELL_DEPTH; d++) begin
          cell_valid[c][d] <= 1'b0;
        end
      end
    end else begin
      event_valid[1] <= pick_first || pick_start;
      for (int d = 2; d <= EVENT_DEPTH; d++) begin
        event_valid[d] <= event_valid[d - 1];
      end
      for (int c = 0; c < ROT_CELLS; c++) begin
        cell_valid[c][1] <= op_valid[c];
        for (int d = 2; d <= CELL_DEPTH; d++) begin
          cell_valid[c][d] <= cell_valid[c][d - 1];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    event_start[1] <= pick_start;
    event_slot[1] <= pick_slot;
    event_step[1] <= pick_step;
    for (int d = 2; d <= EVENT_DEPTH; d++) begin
      event_start[d] <= event_start[d - 1];
      event_slot[d] <= event_slot[d - 1];
      event_step[d] <= event_step[d - 1];
    end
    for (int c = 0; c < ROT_CELLS; c++) begin
      cell_final[c][1] <= slot_step[op_slot[c]] == 5'd19;
      cell_data[c][1] <= !slot_damping[op_slot[c]];
      cell_slot[c][1] <= op_slot[c];
      cell_step[c][1] <= slot_step[op_slot[c]];
      cell_col[c][1] <= op_col[c];
      cell_ram[c][1] <= op_ram[c];
      cell_addr[c][1] <= column_base(op_col[c]) + {2'd0, slot_step[op_slot[c]]};
      for (int d = 2; d <= CELL_DEPTH; d++) begin
        cell_final[c][d] <= cell_final[c][d - 1];
        cell_data[c][d] <= cell_data[c][d - 1];
        cell_slot[c][d] <= cell_slot[c][d - 1];
        cell_step[c][d] <= cell_step[c][d - 1];
        cell_col[c][d] <= cell_col[c][d - 1];
        cell_ram[c][d] <= cell_ram[c][d - 1];
        cell_addr[c][d] <= cell_addr[c][d - 1];
      end
    end
  end

  // R-RAM READ PORTS
  logic [3:0]  read_enable;
  logic [6:0]  read_address [4];
  logic [63:0] read_data    [4];        // registered RAM output
  logic [1:0]  bs_ram  [1:3];
  logic        bs_diagonal;
  logic [1:0]  event_read_ram;

  assign bs_diagonal = bs_rd_k == bs_rd_j;
  assign event_read_ram = {diagonal_parity(event_step[EVENT_DIAG_READ]), event_slot[EVENT_DIAG_READ][0]};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_enable <= 4'd0;
    end else begin
      for (int r = 0; r < 4; r++) begin
        logic enable;
        enable = 1'b0;
        for (int c = 0; c < ROT_CELLS; c++) begin
          if (op_valid[c] && (op_ram[c] == 2'(r))) begin
            enable = 1'b1;
          end
        end
        if (event_valid[EVENT_DIAG_READ] && (event_read_ram == 2'(r))) begin
          enable = 1'b1;
        end
        if ((state == IDLE) && bs_rd_en) begin
          if (bs_diagonal && ({diagonal_parity(bs_rd_k), bs_rd_band} == 2'(r))) begin
            enable = 1'b1;
          end
          if (!bs_diagonal && ({bs_rd_j[0], bs_rd_band} == 2'(r))) begin
            enable = 1'b1;
          end
        end
        read_enable[r] <= enable;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int r = 0; r < 4; r++) begin
      logic [6:0] address;
      address = read_address[r];
      for (int c = 0; c < ROT_CELLS; c++) begin
        if (op_valid[c] && (op_ram[c] == 2'(r))) begin
          address = column_base(op_col[c]) + {2'd0, slot_step[op_slot[c]]};
        end
      end
      if (event_valid[EVENT_DIAG_READ] && (event_read_ram == 2'(r))) begin
        address = diagonal_address(event_step[EVENT_DIAG_READ]);
      end
      if (state == IDLE) begin
        address = bs_diagonal ? diagonal_address(bs_rd_k) : column_base(bs_rd_j) + {2'd0, bs_rd_k};
      end
      read_address[r] <= address;
      read_data[r] <= r_rdata[64 * r +: 64];
    end
    bs_ram[1] <= bs_diagonal ? {diagonal_parity(bs_rd_k), bs_rd_band} : {bs_rd_j[0], bs_rd_band};
    bs_ram[2] <= bs_ram[1];
    bs_ram[3] <= bs_ram[2];
  end

  assign bs_rd_data = read_data[bs_ram[3]];

  // ROTATION CELLS
  logic [35:0] x_select  [ROT_CELLS];
  logic [35:0] x_operand [ROT_CELLS];
  logic signed [31:0] cell_r_re [ROT_CELLS];
  logic signed [31:0] cell_r_im [ROT_CELLS];
  logic signed [17:0] cell_x_i  [ROT_CELLS];
  logic signed [17:0] cell_x_q  [ROT_CELLS];
  logic [53:0] cell_cs [ROT_CELLS];
  logic [63:0] cell_r  [ROT_CELLS];

  always_comb begin
    for (int c = 0; c < ROT_CELLS; c++) begin
      x_select[c] = 36'd0;
      for (int s = 0; s < SLOTS; s++) begin
        for (int j = 1; j <= LAST; j++) begin
          if ((column_cell(j) == c) && (cell_slot[c][2] == 2'(s)) && (cell_col[c][2] == 5'(j))) begin
            x_select[c] = buffer[s][j];
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int c = 0; c < ROT_CELLS; c++) begin
      x_operand[c] <= x_select[c];
    end
  end

  always_comb begin
    for (int c = 0; c < ROT_CELLS; c++) begin
      cell_cs[c] = bank[cell_slot[c][3]][cell_step[c][3][0]];
      cell_r[c] = read_data[cell_ram[c][3]];
    end
  end

  dpd_qr_rotate u_rotate_0 (
    .clk      (clk),
    .c        (cell_cs[0][53:36]),
    .s_i      (cell_cs[0][35:18]),
    .s_q      (cell_cs[0][17:0]),
    .r_re     (cell_r[0][63:32]),
    .r_im     (cell_r[0][31:0]),
    .x_i      (x_operand[0][35:18]),
    .x_q      (x_operand[0][17:0]),
    .r_new_re (cell_r_re[0]),
    .r_new_im (cell_r_im[0]),
    .x_new_i  (cell_x_i[0]),
    .x_new_q  (cell_x_q[0])
  );

  if (ROT_CELLS == 2) begin : g_rotate_1
    dpd_qr_rotate u_rotate_1 (
      .clk      (clk),
      .c        (cell_cs[1][53:36]),
      .s_i      (cell_cs[1][35:18]),
      .s_q      (cell_cs[1][17:0]),
      .r_re     (cell_r[1][63:32]),
      .r_im     (cell_r[1][31:0]),
      .x_i      (x_operand[1][35:18]),
      .x_q      (x_operand[1][17:0]),
      .r_new_re (cell_r_re[1]),
      .r_new_im (cell_r_im[1]),
      .x_new_i  (cell_x_i[1]),
      .x_new_q  (cell_x_q[1])
    );
  end

  // BOUNDARY CELL
  logic [35:0]        start_x;
  logic [35:0]        boundary_x;
  logic [1:0]         boundary_ram;
  logic               boundary_cell;
  logic signed [17:0] boundary_c;
  logic signed [17:0] boundary_s_i;
  logic signed [17:0] boundary_s_q;
  logic [31:0]        boundary_r_new;

  always_ff @(posedge clk) begin
    if (slot_damping[event_slot[EVENT_START_X]]) begin
      start_x <= {damping_value, 18'd0};
    end else begin
      start_x <= buffer[event_slot[EVENT_START_X]][0];
    end
  end

  assign boundary_cell = (ROT_CELLS == 2) ? event_step[EVENT_BOUNDARY][0] : 1'b0;
  assign boundary_ram = {diagonal_parity(event_step[EVENT_BOUNDARY]), event_slot[EVENT_BOUNDARY][0]};

  always_comb begin
    if (event_start[EVENT_BOUNDARY]) begin
      boundary_x = start_x;
    end else begin
      boundary_x = {cell_x_i[boundary_cell], cell_x_q[boundary_cell]};
    end
  end

  dpd_qr_boundary u_boundary (
    .clk   (clk),
    .r     (read_data[boundary_ram][63:32]),
    .x_i   (boundary_x[35:18]),
    .x_q   (boundary_x[17:0]),
    .c     (boundary_c),
    .s_i   (boundary_s_i),
    .s_q   (boundary_s_q),
    .r_new (boundary_r_new)
  );

  // ROW BUFFERS AND C, S BANKS
  always_ff @(posedge clk) begin
    for (int s = 0; s < SLOTS; s++) begin
      for (int j = 0; j <= LAST; j++) begin
        if (damping_alloc && (alloc == 2'(s))) begin
          buffer[s][j] <= 36'd0;
        end else if (accept && (load_target == 2'(s)) && (row_col == 5'(j))) begin
          buffer[s][j] <= row_data;
        end else if (cell_valid[column_cell(j)][CELL_DEPTH] && !cell_final[column_cell(j)][CELL_DEPTH] && (cell_slot[column_cell(j)][CELL_DEPTH] == 2'(s)) && (cell_col[column_cell(j)][CELL_DEPTH] == 5'(j))) begin
          buffer[s][j] <= {cell_x_i[column_cell(j)], cell_x_q[column_cell(j)]};
        end
      end
    end
    if (event_valid[EVENT_CS_WRITE]) begin
      bank[event_slot[EVENT_CS_WRITE]][event_step[EVENT_CS_WRITE][0]] <= {boundary_c, boundary_s_i, boundary_s_q};
    end
  end

  // R-RAM WRITE PORTS
  logic [3:0]  write_enable;
  logic [6:0]  write_address [4];
  logic [63:0] write_word    [4];
  logic [1:0]  event_write_ram;

  assign event_write_ram = {diagonal_parity(event_step[EVENT_DIAG_WRITE]), event_slot[EVENT_DIAG_WRITE][0]};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_enable <= 4'd0;
      write_final <= 1'b0;
      write_data <= 1'b0;
    end else begin
      write_final <= 1'b0;
      write_data <= 1'b0;
      for (int r = 0; r < 4; r++) begin
        logic enable;
        enable = state == CLEAR;
        for (int c = 0; c < ROT_CELLS; c++) begin
          if (cell_valid[c][CELL_DEPTH] && (cell_ram[c][CELL_DEPTH] == 2'(r))) begin
            enable = 1'b1;
          end
        end
        if (event_valid[EVENT_DIAG_WRITE] && (event_write_ram == 2'(r))) begin
          enable = 1'b1;
        end
        write_enable[r] <= enable;
      end
      for (int c = 0; c < ROT_CELLS; c++) begin
        if (cell_valid[c][CELL_DEPTH] && cell_final[c][CELL_DEPTH]) begin
          write_final <= 1'b1;
          write_data <= cell_data[c][CELL_DEPTH];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int r = 0; r < 4; r++) begin
      if (state == CLEAR) begin
        write_address[r] <= clear_address;
        write_word[r] <= 64'd0;
      end
      for (int c = 0; c < ROT_CELLS; c++) begin
        if (cell_valid[c][CELL_DEPTH] && (cell_ram[c][CELL_DEPTH] == 2'(r))) begin
          write_address[r] <= cell_addr[c][CELL_DEPTH];
          write_word[r] <= {cell_r_re[c], cell_r_im[c]};
        end
      end
      if (event_valid[EVENT_DIAG_WRITE] && (event_write_ram == 2'(r))) begin
        write_address[r] <= diagonal_address(event_step[EVENT_DIAG_WRITE]);
        write_word[r] <= {boundary_r_new, 32'd0};
      end
    end
  end

  // PORT CHECK
  // The schedule never reads a word in the cycle that it is written, so the
  // RAM's old-word read is never seen. An unknown reset in four-state
  // simulation counts as asserted.
  for (genvar r = 0; r < 4; r++) begin : g_port_check
    assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !(r_ren[r] && r_wen[r] && (r_raddr[7 * r +: 7] == r_waddr[7 * r +: 7])));
  end

  // PORT PACKING
  always_comb begin
    for (int r = 0; r < 4; r++) begin
      r_ren[r] = read_enable[r];
      r_raddr[7 * r +: 7] = read_address[r];
      r_wen[r] = write_enable[r];
      r_waddr[7 * r +: 7] = write_address[r];
      r_wdata[64 * r +: 64] = write_word[r];
    end
  end

endmodule

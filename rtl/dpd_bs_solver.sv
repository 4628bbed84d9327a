// Back-substitution of R d = z and coefficient update, band 0 then band 1.
module dpd_bs_solver (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        request,          // start and done toggles differ
  output logic        done_toggle,
  input  logic [15:0] mu,
  output logic [1:0]  flag_zero_diag,

  // R READ PORT
  output logic        bs_rd_en,
  output logic        bs_rd_band,
  output logic [4:0]  bs_rd_k,
  output logic [4:0]  bs_rd_j,
  input  logic [63:0] bs_rd_data,

  // COEFFICIENT STORE
  output logic [5:0]  term_entry,       // band x 20 + term
  input  logic        store_grant,
  input  logic [31:0] current_data,
  output logic        pending_we,
  output logic [31:0] pending_data
);

  localparam logic [3:0] IDLE = 4'd0;
  localparam logic [3:0] ROW = 4'd1;
  localparam logic [3:0] DRAIN = 4'd2;
  localparam logic [3:0] ABS = 4'd3;
  localparam logic [3:0] CHECK = 4'd4;
  localparam logic [3:0] DIVIDE = 4'd5;
  localparam logic [3:0] FINISH = 4'd6;
  localparam logic [3:0] ALIGN = 4'd7;
  localparam logic [3:0] UPDATE = 4'd8;
  localparam logic [3:0] DONE = 4'd9;

  localparam logic [1:0] KIND_Z = 2'd0;
  localparam logic [1:0] KIND_OFF = 2'd1;
  localparam logic [1:0] KIND_DIAG = 2'd2;

  localparam int MULT_LATENCY = 3;

  // CONTROL
  logic [3:0]  state;
  logic        band;
  logic [4:0]  row;                     // k in the solve, term in the update
  logic [2:0]  issue_tick;
  logic [4:0]  issue_item;
  logic [4:0]  item_count;
  logic        issue;
  logic [4:0]  issue_j;
  logic [1:0]  issue_kind;
  logic [1:0]  read_kind;
  logic [2:0]  read_valid_pipe;
  logic [5:0]  read_kind_pipe;
  logic        arrive;
  logic [1:0]  arrive_kind;
  logic        mac_busy;
  logic [2:0]  mac_phase;
  logic [MULT_LATENCY-1:0] tag_valid;
  logic [MULT_LATENCY-1:0] tag_imag;
  logic [MULT_LATENCY-1:0] tag_negate;
  logic [MULT_LATENCY-1:0] tag_shift;
  logic [4:0]  step_count;
  logic [2:0]  update_step;

  // DATAPATH
  logic signed [31:0] element_re;
  logic signed [31:0] element_im;
  logic [31:0] diag_magnitude;
  logic        diag_negative;
  logic        diag_zero;
  logic [71:0] acc_re;
  logic [71:0] acc_im;
  logic        negative_re;
  logic        negative_im;
  logic        overflow_re;
  logic        overflow_im;
  logic [63:0] d_line [20];             // d_line[0] is the operand
  logic [63:0] d_new;
  logic        line_rotate;
  logic        line_insert;
  logic signed [31:0] mult_a;
  logic signed [16:0] mult_b;
  logic signed [48:0] product;
  logic [31:0] d_select;
  logic [71:0] addend;
  logic [71:0] acc_operand;
  logic [71:0] acc_result;
  logic [31:0] remainder_re;
  logic [31:0] remainder_im;
  logic [32:0] trial_re;
  logic [32:0] trial_im;
  logic [31:0] coefficient;
  logic signed [23:0] rounded;
  logic [15:0] new_i;

  // SATURATED QUOTIENT
  function automatic logic [31:0] signed_quotient(input logic [31:0] magnitude,
                                                  input logic negative,
                                                  input logic overflow);
    logic [31:0] result;
    if (!negative) begin
      result = (overflow || magnitude[31]) ? 32'h7fff_ffff : magnitude;
    end else begin
      result = (overflow || (magnitude[31] && magnitude[30:0] != 31'd0)) ? 32'h8000_0000 : -magnitude;
    end
    return result;
  endfunction

  function automatic logic [15:0] saturate_16(input logic signed [24:0] value);
    logic [15:0] result;
    if (value > 25'sd32767) begin
      result = 16'h7fff;
    end else if (value < -25'sd32768) begin
      result = 16'h8000;
    end else begin
      result = value[15:0];
    end
    return result;
  endfunction

  // READ ISSUE
  // Every element of row k takes an eight-cycle slot, in the order z, r(k, j)
  // for j = 19 down to k + 1, and the diagonal last.
  assign item_count = 5'd21 - row;
  assign issue = (state == ROW) && (issue_tick == 3'd0) && (issue_item < item_count);

  always_comb begin
    if (issue_item == 5'd0) begin
      issue_j = 5'd20;
      issue_kind = KIND_Z;
    end else if (issue_item == item_count - 5'd1) begin
      issue_j = row;
      issue_kind = KIND_DIAG;
    end else begin
      issue_j = 5'd20 - issue_item;
      issue_kind = KIND_OFF;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bs_rd_en <= 1'b0;
      bs_rd_band <= 1'b0;
      bs_rd_k <= 5'd0;
      bs_rd_j <= 5'd0;
      read_kind <= KIND_Z;
    end else begin
      bs_rd_en <= issue;
      if (issue) begin
        bs_rd_band <= band;
        bs_rd_k <= row;
        bs_rd_j <= issue_j;
        read_kind <= issue_kind;
      end
    end
  end

  // READ RETURN
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid_pipe <= 3'd0;
    end else begin
      read_valid_pipe <= {read_valid_pipe[1:0], bs_rd_en};
    end
  end

  always_ff @(posedge clk) begin
    read_kind_pipe <= {read_kind_pipe[3:0], read_kind};
  end

  assign arrive = read_valid_pipe[2];
  assign arrive_kind = read_kind_pipe[5:4];

  always_ff @(posedge clk) begin
    if (arrive && arrive_kind == KIND_OFF) begin
      element_re <= bs_rd_data[63:32];
      element_im <= bs_rd_data[31:0];
    end
    if (arrive && arrive_kind == KIND_DIAG) begin
      diag_magnitude <= bs_rd_data[63] ? -bs_rd_data[63:32] : bs_rd_data[63:32];
      diag_negative <= bs_rd_data[63];
      diag_zero <= bs_rd_data[63:32] == 32'd0;
    end
  end

  // PRODUCT SCHEDULE
  // Each element takes eight phases. r_re d_re and r_im d_im go into re, then
  // r_re d_im and r_im d_re into im, each as the low and then the high half of d.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mac_busy <= 1'b0;
      mac_phase <= 3'd0;
    end else if (arrive && arrive_kind == KIND_OFF) begin
      mac_busy <= 1'b1;
      mac_phase <= 3'd0;
    end else if (mac_busy) begin
      mac_phase <= mac_phase + 3'd1;
      if (mac_phase == 3'd7) begin
        mac_busy <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tag_valid <= '0;
    end else begin
      tag_valid <= {tag_valid[MULT_LATENCY-2:0], mac_busy};
    end
  end

  always_ff @(posedge clk) begin
    tag_imag <= {tag_imag[MULT_LATENCY-2:0], mac_phase[2]};
    tag_negate <= {tag_negate[MULT_LATENCY-2:0], mac_phase[2:1] != 2'b01};
    tag_shift <= {tag_shift[MULT_LATENCY-2:0], mac_phase[0]};
  end

  // MULTIPLIER
  always_comb begin
    d_select = (mac_phase[1] ^ mac_phase[2]) ? d_line[0][31:0] : d_line[0][63:32];
    if (state == UPDATE) begin
      mult_a = (update_step == 3'd2) ? d_line[0][31:0] : d_line[0][63:32];
      mult_b = {1'b0, mu};
    end else begin
      mult_a = mac_phase[1] ? element_im : element_re;
      mult_b = mac_phase[0] ? {d_select[31], d_select[31:16]} : {1'b0, d_select[15:0]};
    end
  end

  dpd_bs_mult u_mult (
    .clk     (clk),
    .a       (mult_a),
    .b       (mult_b),
    .product (product)
  );

  // ACCUMULATE
  assign addend = tag_shift[MULT_LATENCY-1] ? {{7{product[48]}}, product, 16'd0} : {{23{product[48]}}, product};
  assign acc_operand = tag_imag[MULT_LATENCY-1] ? acc_im : acc_re;
  assign acc_result = tag_negate[MULT_LATENCY-1] ? acc_operand - addend : acc_operand + addend;

  // DIVIDE
  // The quotient is below 2^32 once the overflow test has passed, so the
  // remainder stays in 32 bits and the quotient bits shift into the low word.
  assign remainder_re = acc_re[62:31];
  assign remainder_im = acc_im[62:31];
  assign trial_re = {1'b0, remainder_re} - {1'b0, diag_magnitude};
  assign trial_im = {1'b0, remainder_im} - {1'b0, diag_magnitude};

  always_ff @(posedge clk) begin
    if (arrive && arrive_kind == KIND_Z) begin
      acc_re <= {{16{bs_rd_data[63]}}, bs_rd_data[63:32], 24'd0};
      acc_im <= {{16{bs_rd_data[31]}}, bs_rd_data[31:0], 24'd0};
    end else if (tag_valid[MULT_LATENCY-1]) begin
      if (tag_imag[MULT_LATENCY-1]) begin
        acc_im <= acc_result;
      end else begin
        acc_re <= acc_result;
      end
    end else if (state == ABS) begin
      acc_re <= acc_re[71] ? -acc_re : acc_re;
      acc_im <= acc_im[71] ? -acc_im : acc_im;
    end else if (state == DIVIDE) begin
      acc_re[63:32] <= trial_re[32] ? remainder_re : trial_re[31:0];
      acc_re[31:0] <= {acc_re[30:0], ~trial_re[32]};
      acc_im[63:32] <= trial_im[32] ? remainder_im : trial_im[31:0];
      acc_im[31:0] <= {acc_im[30:0], ~trial_im[32]};
    end
  end

  always_ff @(posedge clk) begin
    if (state == ABS) begin
      negative_re <= acc_re[71];
      negative_im <= acc_im[71];
    end
    if (state == CHECK) begin
      overflow_re <= acc_re[71:32] >= {8'd0, diag_magnitude};
      overflow_im <= acc_im[71:32] >= {8'd0, diag_magnitude};
    end
  end

  // STEP LINE
  // d_j for j above the current row circulate through d_line. Each off-diagonal
  // element moves the head to the tail, d_k then enters at the tail in place
  // of a spent entry, and k more moves bring d_19 back to the head.
  assign d_new = diag_zero ? 64'd0 : {signed_quotient(acc_re[31:0], negative_re ^ diag_negative, overflow_re),
                                      signed_quotient(acc_im[31:0], negative_im ^ diag_negative, overflow_im)};
  assign line_insert = state == FINISH;
  assign line_rotate = (mac_busy && mac_phase == 3'd7)
                     || (state == ALIGN && step_count != 5'd0)
                     || (state == UPDATE && update_step == 3'd6);

  always_ff @(posedge clk) begin
    if (line_insert || line_rotate) begin
      for (int i = 0; i < 19; i++) begin
        d_line[i] <= d_line[i + 1];
      end
      d_line[19] <= line_insert ? d_new : d_line[0];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flag_zero_diag <= 2'b00;
    end else begin
      flag_zero_diag <= (line_insert && diag_zero) ? (band ? 2'b10 : 2'b01) : 2'b00;
    end
  end

  // UPDATE
  // Step 1 waits for the store's read port, steps 1 and 2 issue mu d_re and
  // mu d_im, steps 4 and 5 round them, and step 6 writes the pending term.
  always_ff @(posedge clk) begin
    if (state == UPDATE && update_step == 3'd1 && store_grant) begin
      coefficient <= current_data;
    end
    if (state == UPDATE && (update_step == 3'd4 || update_step == 3'd5)) begin
      rounded <= product[48:25] + 24'(product[24]);
    end
    if (state == UPDATE && update_step == 3'd5) begin
      new_i <= saturate_16(25'($signed(coefficient[31:16])) - 25'(rounded));
    end
    if (state == UPDATE && update_step == 3'd6) begin
      pending_data <= {new_i, saturate_16(25'($signed(coefficient[15:0])) - 25'(rounded))};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending_we <= 1'b0;
      term_entry <= 6'd0;
    end else begin
      pending_we <= state == UPDATE && update_step == 3'd6;
      if (state == UPDATE && update_step == 3'd0) begin
        term_entry <= band ? 6'd20 + {1'b0, row} : {1'b0, row};
      end
    end
  end

  // SEQUENCE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      band <= 1'b0;
      row <= 5'd19;
      issue_tick <= 3'd0;
      issue_item <= 5'd0;
      step_count <= 5'd0;
      update_step <= 3'd0;
      done_toggle <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (request) begin
            band <= 1'b0;
            row <= 5'd19;
            issue_tick <= 3'd0;
            issue_item <= 5'd0;
            state <= ROW;
          end
        end

        ROW: begin
          issue_tick <= issue_tick + 3'd1;
          if (issue) begin
            issue_item <= issue_item + 5'd1;
          end
          if (arrive && arrive_kind == KIND_DIAG) begin
            state <= DRAIN;
          end
        end

        DRAIN: begin
          if (!mac_busy && tag_valid == '0) begin
            state <= ABS;
          end
        end

        ABS: begin
          state <= CHECK;
        end

        CHECK: begin
          step_count <= 5'd0;
          state <= DIVIDE;
        end

        DIVIDE: begin
          step_count <= step_count + 5'd1;
          if (step_count == 5'd31) begin
            state <= FINISH;
          end
        end

        FINISH: begin
          step_count <= row;
          state <= ALIGN;
        end

        ALIGN: begin
          if (step_count != 5'd0) begin
            step_count <= step_count - 5'd1;
          end else if (row == 5'd0) begin
            row <= 5'd19;
            update_step <= 3'd0;
            state <= UPDATE;
          end else begin
            row <= row - 5'd1;
            issue_tick <= 3'd0;
            issue_item <= 5'd0;
            state <= ROW;
          end
        end

        UPDATE: begin
          if (update_step == 3'd1) begin
            if (store_grant) begin
              update_step <= 3'd2;
            end
          end else if (update_step != 3'd6) begin
            update_step <= update_step + 3'd1;
          end else begin
            update_step <= 3'd0;
            if (row != 5'd0) begin
              row <= row - 5'd1;
            end else if (!band) begin
              band <= 1'b1;
              row <= 5'd19;
              issue_tick <= 3'd0;
              issue_item <= 5'd0;
              state <= ROW;
            end else begin
              state <= DONE;
            end
          end
        end

        DONE: begin
          done_toggle <= ~done_toggle;
          state <= IDLE;
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

endmodule

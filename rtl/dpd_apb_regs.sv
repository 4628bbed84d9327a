// APB3 register file with its clk_core side, the staging registers and the flags.
module dpd_apb_regs (
  // APB SIDE
  input  logic         pclk,
  input  logic         apb_rst_n,            // presetn in pclk
  input  logic         core_rst_apb_n,       // rst_core_n in pclk
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [11:0]  apb_paddr,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,
  output logic         irq,

  // CORE SIDE
  input  logic         clk_core,
  input  logic         core_rst_n,

  // STAGING REGISTERS
  output logic [9:0]   cfg_rows,
  output logic [15:0]  cfg_lambda,
  output logic [15:0]  cfg_mu,
  output logic [31:0]  cfg_gain_0,
  output logic [31:0]  cfg_gain_1,
  output logic [15:0]  cfg_settle,
  output logic [7:0]   cfg_iterations,
  output logic         cfg_reuse_delay,

  // COMMANDS
  output logic         cmd_start,
  output logic         cmd_stop,
  output logic         cmd_store_write,
  output logic         cmd_store_in_step,

  // COEFFICIENT STORE ACCESS
  output logic         coef_en,
  output logic         coef_we,
  output logic [5:0]   coef_idx,
  output logic [31:0]  coef_wdata,
  input  logic [31:0]  coef_rdata,

  // RESIDUAL WINDOW
  output logic         res_ce,
  output logic [7:0]   res_addr,
  input  logic [127:0] res_rdata,

  // STATUS
  input  logic         busy,
  input  logic [3:0]   phase,
  input  logic [15:0]  iter_count,
  input  logic [3:0]   delay,
  input  logic         delay_valid,
  input  logic         in_step,
  input  logic         write_pending,
  input  logic [31:0]  resid_0,
  input  logic [31:0]  resid_1,
  input  logic [23:0]  fold_cycles,
  input  logic         iter_done,
  input  logic         iter_abandoned,

  // FLAG STROBES
  input  logic [1:0]   flag_zero_diag,
  input  logic         flag_capture_abandoned,
  input  logic         flag_ref_gap,
  input  logic         flag_align_range,
  input  logic         flag_stream_fault,
  input  logic         flag_write_abandoned,
  input  logic         flag_start_refused
);

  // ADDRESS MAP
  localparam logic [11:0] ADDR_ID          = 12'h000;
  localparam logic [11:0] ADDR_CTRL        = 12'h004;
  localparam logic [11:0] ADDR_STATUS      = 12'h008;
  localparam logic [11:0] ADDR_IRQ_STATUS  = 12'h00C;
  localparam logic [11:0] ADDR_IRQ_ENABLE  = 12'h010;
  localparam logic [11:0] ADDR_ROWS        = 12'h014;
  localparam logic [11:0] ADDR_LAMBDA      = 12'h018;
  localparam logic [11:0] ADDR_MU          = 12'h01C;
  localparam logic [11:0] ADDR_GAIN0       = 12'h020;
  localparam logic [11:0] ADDR_GAIN1       = 12'h024;
  localparam logic [11:0] ADDR_SETTLE      = 12'h028;
  localparam logic [11:0] ADDR_ITERATIONS  = 12'h02C;
  localparam logic [11:0] ADDR_OPTIONS     = 12'h030;
  localparam logic [11:0] ADDR_DELAY       = 12'h040;
  localparam logic [11:0] ADDR_RESID0      = 12'h044;
  localparam logic [11:0] ADDR_RESID1      = 12'h048;
  localparam logic [11:0] ADDR_FOLD_CYCLES = 12'h04C;
  localparam logic [11:0] ADDR_FLAGS       = 12'h050;
  localparam logic [11:0] ADDR_RESID_ADDR  = 12'h060;
  localparam logic [11:0] ADDR_RESID_DATA  = 12'h064;

  localparam logic [31:0] BLOCK_ID = 32'h4450_4401;

  // RESET VALUES
  localparam logic [9:0]  ROWS_RESET       = 10'd512;
  localparam logic [15:0] LAMBDA_RESET     = 16'h0400;
  localparam logic [15:0] MU_RESET         = 16'h4000;
  localparam logic [31:0] GAIN_RESET       = 32'h4000_0000;
  localparam logic [15:0] SETTLE_RESET     = 16'h0100;
  localparam logic [7:0]  ITERATIONS_RESET = 8'd1;

  localparam logic [9:0]  ROWS_MIN   = 10'd64;
  localparam logic [9:0]  ROWS_MAX   = 10'd512;
  localparam logic [15:0] LAMBDA_MIN = 16'd64;

  // Core register selects, decoded in pclk and held with the request.
  localparam logic [3:0] SEL_CTRL        = 4'd0;
  localparam logic [3:0] SEL_STATUS      = 4'd1;
  localparam logic [3:0] SEL_DELAY       = 4'd2;
  localparam logic [3:0] SEL_RESID0      = 4'd3;
  localparam logic [3:0] SEL_RESID1      = 4'd4;
  localparam logic [3:0] SEL_FOLD_CYCLES = 4'd5;
  localparam logic [3:0] SEL_FLAGS       = 4'd6;
  localparam logic [3:0] SEL_RESID_ADDR  = 4'd7;
  localparam logic [3:0] SEL_RESID_DATA  = 4'd8;
  localparam logic [3:0] SEL_COEF        = 4'd9;

  // Staging words, packed in one order on both sides.
  localparam int CFG_BITS = 10 + 16 + 16 + 32 + 32 + 16 + 8 + 1;

  typedef enum logic [1:0] {
    P_IDLE,
    P_LAUNCH,
    P_WAIT
  } apb_state_t;

  typedef enum logic [2:0] {
    C_IDLE,
    C_ISSUE,
    C_WAIT,
    C_DATA,
    C_ACK
  } core_state_t;

  // PCLK REGISTERS
  apb_state_t          apb_state_q;
  logic                pready_q;
  logic                pslverr_q;
  logic [31:0]         prdata_q;
  logic                irq_q;
  logic [1:0]          irq_status_q;
  logic [1:0]          irq_enable_q;
  logic [9:0]          rows_q;
  logic [15:0]         lambda_q;
  logic [15:0]         mu_q;
  logic [31:0]         gain_0_q;
  logic [31:0]         gain_1_q;
  logic [15:0]         settle_q;
  logic [7:0]          iterations_q;
  logic                reuse_delay_q;

  // CONFIGURATION COPY, PCLK SIDE
  logic                cfg_dirty_q;
  logic [1:0]          clamp_pending_q;      // {rows, lambda}
  logic                core_up_q;
  logic                cfg_arm_q;
  logic                cfg_req_q;
  logic                cfg_ack_sync;
  logic [CFG_BITS-1:0] cfg_hold_q;           // held while cfg_req_q is high
  logic [1:0]          clamp_hold_q;
  logic                cfg_quiet;
  logic                cfg_launch;

  // CORE BRIDGE, PCLK SIDE
  logic                bridge_req_q;
  logic                bridge_ack_sync;
  logic [3:0]          pending_sel_q;        // held while bridge_req_q is high
  logic [5:0]          pending_idx_q;
  logic [31:0]         pending_wdata_q;
  logic                pending_write_q;

  // EVENTS, PCLK SIDE
  logic                event_req_sync;
  logic                event_ack_q;
  logic                event_arrive;
  logic [1:0]          event_bits_q;

  // APB DECODE
  logic                straddle_q;
  logic                apb_start;
  logic                apb_finish;
  logic                access_local;
  logic                access_core;
  logic [31:0]         local_rdata;
  logic [3:0]          core_sel;
  logic                write_rows;
  logic                write_lambda;
  logic                write_config;
  logic                write_irq_status;

  // CORE SIDE
  core_state_t         core_state_q;
  logic                bridge_req_sync;
  logic                bridge_ack_q;
  logic [3:0]          core_sel_q;
  logic [5:0]          core_idx_q;
  logic [31:0]         core_wdata_q;
  logic                core_write_q;
  logic [31:0]         core_rdata_q;         // held while bridge_ack_q is high
  logic                core_error_q;
  logic                resid_refused_q;
  logic                resid_step_q;
  logic [9:0]          resid_index_q;
  logic [11:0]         flags_q;
  logic [11:0]         flags_clear_q;
  logic [11:0]         flags_set;
  logic                store_busy_q;
  logic                resid_busy_q;
  logic                cfg_req_sync;
  logic                cfg_ack_q;
  logic                cfg_load;
  logic [1:0]          clamp_seen_q;
  logic [1:0]          event_pending_q;      // {abandoned, done}
  logic [1:0]          event_hold_q;
  logic                event_req_q;
  logic                event_ack_sync;
  logic                event_launch;
  logic                cmd_start_q;
  logic                cmd_stop_q;
  logic                cmd_store_write_q;
  logic                cmd_store_in_step_q;
  logic                coef_en_q;
  logic                coef_we_q;
  logic                res_ce_q;
  logic                store_locked;
  logic [31:0]         resid_word;
  logic [31:0]         core_read_value;

  // PCLK DOMAIN

  // APB DECODE
  // A transfer starts in its setup phase, or in an access phase that was already
  // waiting when the APB reset released.
  assign apb_start  = apb_psel & (~apb_penable | straddle_q) & ~pready_q & (apb_state_q == P_IDLE);
  assign apb_finish = apb_psel & apb_penable & pready_q;

  always_comb begin
    access_local = 1'b0;
    access_core  = 1'b0;
    local_rdata  = 32'd0;
    core_sel     = SEL_CTRL;
    case (apb_paddr)
      ADDR_ID: begin
        access_local = ~apb_pwrite;
        local_rdata  = BLOCK_ID;
      end
      ADDR_CTRL: begin
        access_local = ~apb_pwrite;
        access_core  = apb_pwrite;
        core_sel     = SEL_CTRL;
      end
      ADDR_STATUS: begin
        access_core = ~apb_pwrite;
        core_sel    = SEL_STATUS;
      end
      ADDR_IRQ_STATUS: begin
        access_local = 1'b1;
        local_rdata  = {30'd0, irq_status_q};
      end
      ADDR_IRQ_ENABLE: begin
        access_local = 1'b1;
        local_rdata  = {30'd0, irq_enable_q};
      end
      ADDR_ROWS: begin
        access_local = 1'b1;
        local_rdata  = {22'd0, rows_q};
      end
      ADDR_LAMBDA: begin
        access_local = 1'b1;
        local_rdata  = {16'd0, lambda_q};
      end
      ADDR_MU: begin
        access_local = 1'b1;
        local_rdata  = {16'd0, mu_q};
      end
      ADDR_GAIN0: begin
        access_local = 1'b1;
        local_rdata  = gain_0_q;
      end
      ADDR_GAIN1: begin
        access_local = 1'b1;
        local_rdata  = gain_1_q;
      end
      ADDR_SETTLE: begin
        access_local = 1'b1;
        local_rdata  = {16'd0, settle_q};
      end
      ADDR_ITERATIONS: begin
        access_local = 1'b1;
        local_rdata  = {24'd0, iterations_q};
      end
      ADDR_OPTIONS: begin
        access_local = 1'b1;
        local_rdata  = {31'd0, reuse_delay_q};
      end
      ADDR_DELAY: begin
        access_core = ~apb_pwrite;
        core_sel    = SEL_DELAY;
      end
      ADDR_RESID0: begin
        access_core = ~apb_pwrite;
        core_sel    = SEL_RESID0;
      end
      ADDR_RESID1: begin
        access_core = ~apb_pwrite;
        core_sel    = SEL_RESID1;
      end
      ADDR_FOLD_CYCLES: begin
        access_core = ~apb_pwrite;
        core_sel    = SEL_FOLD_CYCLES;
      end
      ADDR_FLAGS: begin
        access_core = 1'b1;
        core_sel    = SEL_FLAGS;
      end
      ADDR_RESID_ADDR: begin
        access_core = 1'b1;
        core_sel    = SEL_RESID_ADDR;
      end
      ADDR_RESID_DATA: begin
        access_core = ~apb_pwrite;
        core_sel    = SEL_RESID_DATA;
      end
      default: begin
        access_core = (apb_paddr[11:8] == 4'h1) & (apb_paddr[6:0] < 7'h50) & (apb_paddr[1:0] == 2'b00);
        core_sel    = SEL_COEF;
      end
    endcase
  end

  // CLAMPS
  function automatic logic rows_outside(input logic [31:0] value);
    return (value > {22'd0, ROWS_MAX}) || (value < {22'd0, ROWS_MIN});
  endfunction

  function automatic logic [9:0] rows_limited(input logic [31:0] value);
    if (value > {22'd0, ROWS_MAX}) begin
      return ROWS_MAX;
    end else if (value < {22'd0, ROWS_MIN}) begin
      return ROWS_MIN;
    end
    return {value[9:1], 1'b0};
  endfunction

  function automatic logic [15:0] lambda_limited(input logic [15:0] value);
    return (value < LAMBDA_MIN) ? LAMBDA_MIN : value;
  endfunction

  // LOCAL WRITES
  assign write_rows       = apb_start & access_local & apb_pwrite & (apb_paddr == ADDR_ROWS);
  assign write_lambda     = apb_start & access_local & apb_pwrite & (apb_paddr == ADDR_LAMBDA);
  assign write_irq_status = apb_start & access_local & apb_pwrite & (apb_paddr == ADDR_IRQ_STATUS);
  assign write_config     = apb_start & access_local & apb_pwrite & (apb_paddr >= ADDR_ROWS) & (apb_paddr <= ADDR_OPTIONS);

  always_ff @(posedge pclk) begin
    if (!apb_rst_n) begin
      irq_enable_q  <= 2'b00;
      rows_q        <= ROWS_RESET;
      lambda_q      <= LAMBDA_RESET;
      mu_q          <= MU_RESET;
      gain_0_q      <= GAIN_RESET;
      gain_1_q      <= GAIN_RESET;
      settle_q      <= SETTLE_RESET;
      iterations_q  <= ITERATIONS_RESET;
      reuse_delay_q <= 1'b0;
    end else if (apb_start & access_local & apb_pwrite) begin
      case (apb_paddr)
        ADDR_IRQ_ENABLE: irq_enable_q  <= apb_pwdata[1:0];
        ADDR_ROWS:       rows_q        <= rows_limited(apb_pwdata);
        ADDR_LAMBDA:     lambda_q      <= lambda_limited(apb_pwdata[15:0]);
        ADDR_MU:         mu_q          <= apb_pwdata[15:0];
        ADDR_GAIN0:      gain_0_q      <= apb_pwdata;
        ADDR_GAIN1:      gain_1_q      <= apb_pwdata;
        ADDR_SETTLE:     settle_q      <= apb_pwdata[15:0];
        ADDR_ITERATIONS: iterations_q  <= apb_pwdata[7:0];
        ADDR_OPTIONS:    reuse_delay_q <= apb_pwdata[0];
        default: ;
      endcase
    end
  end

  // INTERRUPT
  // An event that arrives in the cycle of a clear stays set.
  always_ff @(posedge pclk) begin
    if (!apb_rst_n) begin
      event_bits_q <= 2'b00;
      irq_status_q <= 2'b00;
      irq_q        <= 1'b0;
    end else begin
      event_bits_q <= event_arrive ? event_hold_q : 2'b00;
      irq_status_q <= (irq_status_q & ~({2{write_irq_status}} & apb_pwdata[1:0])) | event_bits_q;
      irq_q        <= |(irq_status_q & irq_enable_q);
    end
  end

  // APB CONTROL
  always_ff @(posedge pclk) begin
    if (!apb_rst_n) begin
      straddle_q <= 1'b1;
    end else if (!apb_psel || apb_start) begin
      straddle_q <= 1'b0;
    end
  end

  always_ff @(posedge pclk) begin
    if (!apb_rst_n) begin
      apb_state_q <= P_IDLE;
      pready_q    <= 1'b0;
      pslverr_q   <= 1'b0;
      prdata_q    <= 32'd0;
    end else begin
      if (apb_finish) begin
        pready_q  <= 1'b0;
        pslverr_q <= 1'b0;
        prdata_q  <= 32'd0;
      end

      case (apb_state_q)
        P_IDLE: begin
          if (apb_start) begin
            if (access_core & core_rst_apb_n) begin
              apb_state_q <= P_LAUNCH;
            end else begin
              // Unmapped addresses, writes to read-only registers and core
              // registers in the core reset end at once with an error.
              pready_q  <= 1'b1;
              pslverr_q <= ~access_local;
              prdata_q  <= (access_local & ~apb_pwrite) ? local_rdata : 32'd0;
            end
          end
        end
        P_LAUNCH: begin
          if (!core_rst_apb_n) begin
            apb_state_q <= P_IDLE;
            pready_q    <= 1'b1;
            pslverr_q   <= 1'b1;
          end else if (!bridge_req_q & !bridge_ack_sync & cfg_quiet) begin
            apb_state_q <= P_WAIT;
          end
        end
        // P_WAIT, and the unused code with it.
        default: begin
          if (!core_rst_apb_n) begin
            apb_state_q <= P_IDLE;
            pready_q    <= 1'b1;
            pslverr_q   <= 1'b1;
          end else if (bridge_ack_sync) begin
            apb_state_q <= P_IDLE;
            pready_q    <= 1'b1;
            pslverr_q   <= core_error_q;
            prdata_q    <= pending_write_q ? 32'd0 : core_rdata_q;
          end
        end
      endcase
    end
  end

  assign apb_pready  = pready_q;
  assign apb_pslverr = pslverr_q;
  assign apb_prdata  = prdata_q;
  assign irq         = irq_q;

  // CORE BRIDGE REQUEST
  // The held fields take no reset, and the acknowledge synchronizer sees only the
  // core reset. A request that presetn cuts short is then still read whole by the
  // core, and the next one waits until its acknowledge has fallen.
  always_ff @(posedge pclk) begin
    if (apb_start & access_core) begin
      pending_sel_q   <= core_sel;
      pending_idx_q   <= {apb_paddr[7], apb_paddr[6:2]};
      pending_wdata_q <= apb_pwdata;
      pending_write_q <= apb_pwrite;
    end
  end

  always_ff @(posedge pclk) begin
    if (!apb_rst_n || !core_rst_apb_n) begin
      bridge_req_q <= 1'b0;
    end else if (apb_state_q == P_LAUNCH && !bridge_req_q && !bridge_ack_sync && cfg_quiet) begin
      bridge_req_q <= 1'b1;
    end else if (bridge_ack_sync) begin
      bridge_req_q <= 1'b0;
    end
  end

  dpd_sync #(.STAGES(2), .WIDTH(1), .USE_RESET(1'b1)) u_bridge_ack_sync (
    .clk      (pclk),
    .rst_n    (core_rst_apb_n),
    .data_in  (bridge_ack_q),
    .data_out (bridge_ack_sync)
  );

  // CONFIGURATION COPY
  // A copy goes after each configuration write and after each end of the core reset.
  always_ff @(posedge pclk) begin
    if (!core_rst_apb_n) begin
      core_up_q <= 1'b0;
    end else begin
      core_up_q <= 1'b1;
    end
  end

  assign cfg_quiet  = ~cfg_dirty_q & ~cfg_arm_q & ~cfg_req_q & ~cfg_ack_sync;
  assign cfg_launch = cfg_dirty_q & ~cfg_arm_q & ~cfg_req_q & ~cfg_ack_sync & core_rst_apb_n;

  always_ff @(posedge pclk) begin
    if (!apb_rst_n) begin
      cfg_dirty_q     <= 1'b0;
      clamp_pending_q <= 2'b00;
    end else begin
      cfg_dirty_q     <= (cfg_dirty_q & ~cfg_launch) | write_config | (core_rst_apb_n & ~core_up_q);
      clamp_pending_q <= (clamp_pending_q & ~{2{cfg_launch}}) | {write_rows & rows_outside(apb_pwdata), write_lambda & (apb_pwdata[15:0] < LAMBDA_MIN)};
    end
  end

  // The request rises one cycle after the held copy, which then has a whole pclk
  // period to settle before the core can load it.
  always_ff @(posedge pclk) begin
    if (!apb_rst_n || !core_rst_apb_n) begin
      cfg_arm_q <= 1'b0;
      cfg_req_q <= 1'b0;
    end else begin
      cfg_arm_q <= cfg_launch;
      if (cfg_arm_q) begin
        cfg_req_q <= 1'b1;
      end else if (cfg_ack_sync) begin
        cfg_req_q <= 1'b0;
      end
    end
  end

  always_ff @(posedge pclk) begin
    if (cfg_launch) begin
      cfg_hold_q   <= {rows_q, lambda_q, mu_q, gain_0_q, gain_1_q, settle_q, iterations_q, reuse_delay_q};
      clamp_hold_q <= clamp_pending_q;
    end
  end

  dpd_sync #(.STAGES(2), .WIDTH(1), .USE_RESET(1'b1)) u_cfg_ack_sync (
    .clk      (pclk),
    .rst_n    (core_rst_apb_n),
    .data_in  (cfg_ack_q),
    .data_out (cfg_ack_sync)
  );

  // EVENTS FROM THE CORE
  // The acknowledge follows the request even in the APB reset, so an event that
  // arrives then is dropped rather than delivered late.
  dpd_sync #(.STAGES(2), .WIDTH(1), .USE_RESET(1'b1)) u_event_req_sync (
    .clk      (pclk),
    .rst_n    (core_rst_apb_n),
    .data_in  (event_req_q),
    .data_out (event_req_sync)
  );

  always_ff @(posedge pclk) begin
    if (!core_rst_apb_n) begin
      event_ack_q <= 1'b0;
    end else begin
      event_ack_q <= event_req_sync;
    end
  end

  assign event_arrive = event_req_sync & ~event_ack_q;

  // CORE DOMAIN

  // CONFIGURATION STAGING
  dpd_sync #(.STAGES(2), .WIDTH(1), .USE_RESET(1'b1)) u_cfg_req_sync (
    .clk      (clk_core),
    .rst_n    (core_rst_n),
    .data_in  (cfg_req_q),
    .data_out (cfg_req_sync)
  );

  assign cfg_load = cfg_req_sync & ~cfg_ack_q;

  always_ff @(posedge clk_core) begin
    if (!core_rst_n) begin
      cfg_ack_q    <= 1'b0;
      clamp_seen_q <= 2'b00;
    end else begin
      cfg_ack_q    <= cfg_req_sync;
      clamp_seen_q <= cfg_load ? clamp_hold_q : 2'b00;
    end
  end

  always_ff @(posedge clk_core) begin
    if (!core_rst_n) begin
      cfg_rows        <= ROWS_RESET;
      cfg_lambda      <= LAMBDA_RESET;
      cfg_mu          <= MU_RESET;
      cfg_gain_0      <= GAIN_RESET;
      cfg_gain_1      <= GAIN_RESET;
      cfg_settle      <= SETTLE_RESET;
      cfg_iterations  <= ITERATIONS_RESET;
      cfg_reuse_delay <= 1'b0;
    end else if (cfg_load) begin
      {cfg_rows, cfg_lambda, cfg_mu, cfg_gain_0, cfg_gain_1, cfg_settle, cfg_iterations, cfg_reuse_delay} <= cfg_hold_q;
    end
  end

  // BRIDGE, CORE SIDE
  dpd_sync #(.STAGES(2), .WIDTH(1), .USE_RESET(1'b1)) u_bridge_req_sync (
    .clk      (clk_core),
    .rst_n    (core_rst_n),
    .data_in  (bridge_req_q),
    .data_out (bridge_req_sync)
  );

  assign store_locked = busy | write_pending;

  always_ff @(posedge clk_core) begin
    if (!core_rst_n) begin
      core_state_q        <= C_IDLE;
      bridge_ack_q        <= 1'b0;
      core_sel_q          <= SEL_CTRL;
      core_idx_q          <= 6'd0;
      core_wdata_q        <= 32'd0;
      core_write_q        <= 1'b0;
      core_rdata_q        <= 32'd0;
      core_error_q        <= 1'b0;
      resid_refused_q     <= 1'b0;
      resid_step_q        <= 1'b0;
      resid_index_q       <= 10'd0;
      flags_clear_q       <= 12'd0;
      store_busy_q        <= 1'b0;
      resid_busy_q        <= 1'b0;
      cmd_start_q         <= 1'b0;
      cmd_stop_q          <= 1'b0;
      cmd_store_write_q   <= 1'b0;
      cmd_store_in_step_q <= 1'b0;
      coef_en_q           <= 1'b0;
      coef_we_q           <= 1'b0;
      res_ce_q            <= 1'b0;
    end else begin
      flags_clear_q       <= 12'd0;
      store_busy_q        <= 1'b0;
      resid_busy_q        <= 1'b0;
      cmd_start_q         <= 1'b0;
      cmd_stop_q          <= 1'b0;
      cmd_store_write_q   <= 1'b0;
      cmd_store_in_step_q <= 1'b0;
      coef_en_q           <= 1'b0;
      coef_we_q           <= 1'b0;
      res_ce_q            <= 1'b0;
      resid_step_q        <= 1'b0;

      case (core_state_q)
        C_IDLE: begin
          if (bridge_req_sync && !bridge_ack_q) begin
            core_state_q <= C_ISSUE;
            core_sel_q   <= pending_sel_q;
            core_idx_q   <= pending_idx_q;
            core_wdata_q <= pending_wdata_q;
            core_write_q <= pending_write_q;
          end
        end

        // Strobes and RAM enables leave registered, one cycle after this state.
        C_ISSUE: begin
          core_state_q    <= C_WAIT;
          core_error_q    <= 1'b0;
          resid_refused_q <= 1'b0;
          case (core_sel_q)
            SEL_CTRL: begin
              cmd_store_write_q   <= core_wdata_q[2] & ~store_locked;
              store_busy_q        <= core_wdata_q[2] & store_locked;
              cmd_store_in_step_q <= core_wdata_q[3];
            end
            SEL_FLAGS: begin
              flags_clear_q <= core_write_q ? core_wdata_q[11:0] : 12'd0;
            end
            SEL_RESID_ADDR: begin
              if (core_write_q) begin
                resid_index_q <= core_wdata_q[9:0];
              end
            end
            SEL_RESID_DATA: begin
              res_ce_q        <= ~busy;
              resid_refused_q <= busy;
              resid_busy_q    <= busy;
              core_error_q    <= busy;
            end
            SEL_COEF: begin
              coef_en_q    <= ~(core_write_q & store_locked);
              coef_we_q    <= core_write_q & ~store_locked;
              store_busy_q <= core_write_q & store_locked;
              core_error_q <= core_write_q & store_locked;
            end
            default: ;
          endcase
        end

        C_WAIT: begin
          core_state_q <= C_DATA;
        end

        // Read data of the store and the residual RAM is valid in this state.
        // Start and stop leave two cycles after the store commands of the same
        // write, so a start sees the in_step that they set.
        C_DATA: begin
          core_state_q <= C_ACK;
          cmd_start_q  <= (core_sel_q == SEL_CTRL) & core_wdata_q[0];
          cmd_stop_q   <= (core_sel_q == SEL_CTRL) & core_wdata_q[1];
          core_rdata_q <= core_write_q ? 32'd0 : core_read_value;
          resid_step_q <= (core_sel_q == SEL_RESID_DATA) & ~resid_refused_q;
        end

        // C_ACK, and the unused codes with it.
        default: begin
          bridge_ack_q <= 1'b1;
          if (bridge_ack_q && !bridge_req_sync) begin
            bridge_ack_q <= 1'b0;
            core_state_q <= C_IDLE;
          end
        end

      endcase

      if (resid_step_q) begin
        resid_index_q <= resid_index_q + 10'd1;
      end
    end
  end

  // CORE READ DATA
  always_comb begin
    case (resid_index_q[1:0])
      2'd0: resid_word = res_rdata[31:0];
      2'd1: resid_word = res_rdata[63:32];
      2'd2: resid_word = res_rdata[95:64];
      default: resid_word = res_rdata[127:96];
    endcase
  end

  always_comb begin
    case (core_sel_q)
      SEL_STATUS:      core_read_value = {8'd0, iter_count, phase, write_pending, delay_valid, in_step, busy};
      SEL_DELAY:       core_read_value = {23'd0, delay_valid, 4'd0, delay};
      SEL_RESID0:      core_read_value = resid_0;
      SEL_RESID1:      core_read_value = resid_1;
      SEL_FOLD_CYCLES: core_read_value = {8'd0, fold_cycles};
      SEL_FLAGS:       core_read_value = {20'd0, flags_q};
      SEL_RESID_ADDR:  core_read_value = {22'd0, resid_index_q};
      SEL_RESID_DATA:  core_read_value = resid_refused_q ? 32'd0 : resid_word;
      SEL_COEF:        core_read_value = coef_rdata;
      default:         core_read_value = 32'd0;
    endcase
  end

  assign coef_en    = coef_en_q;
  assign coef_we    = coef_we_q;
  assign coef_idx   = core_idx_q;
  assign coef_wdata = core_wdata_q;
  assign res_ce     = res_ce_q;
  assign res_addr   = resid_index_q[9:2];

  assign cmd_start         = cmd_start_q;
  assign cmd_stop          = cmd_stop_q;
  assign cmd_store_write   = cmd_store_write_q;
  assign cmd_store_in_step = cmd_store_in_step_q;

  // FLAGS
  // A set in the cycle of its clear wins.
  assign flags_set = {
    flag_start_refused,
    resid_busy_q,
    store_busy_q,
    flag_write_abandoned,
    flag_stream_fault,
    flag_align_range,
    flag_ref_gap,
    flag_capture_abandoned,
    flag_zero_diag,
    clamp_seen_q
  };

  always_ff @(posedge clk_core) begin
    if (!core_rst_n) begin
      flags_q <= 12'd0;
    end else begin
      flags_q <= (flags_q & ~flags_clear_q) | flags_set;
    end
  end

  // EVENTS TO PCLK
  dpd_sync #(.STAGES(2), .WIDTH(1), .USE_RESET(1'b1)) u_event_ack_sync (
    .clk      (clk_core),
    .rst_n    (core_rst_n),
    .data_in  (event_ack_q),
    .data_out (event_ack_sync)
  );

  assign event_launch = (event_pending_q != 2'b00) & ~event_req_q & ~event_ack_sync;

  always_ff @(posedge clk_core) begin
    if (!core_rst_n) begin
      event_pending_q <= 2'b00;
      event_hold_q    <= 2'b00;
      event_req_q     <= 1'b0;
    end else begin
      event_pending_q <= (event_pending_q & ~{2{event_launch}}) | {iter_abandoned, iter_done};
      if (event_launch) begin
        event_hold_q <= event_pending_q;
        event_req_q  <= 1'b1;
      end else if (event_ack_sync) begin
        event_req_q <= 1'b0;
      end
    end
  end

endmodule

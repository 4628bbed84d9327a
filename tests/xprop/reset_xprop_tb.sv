// Checks that no control output is unknown once every reset has run from an unknown start.
`timescale 1ps/1ps
module reset_xprop_tb;

  // CLOCKS AND RESETS
  localparam int CORE_PERIOD = 1111;
  localparam int FB_PERIOD = 2035;
  localparam int TX_PERIOD = 4069;
  localparam int PCLK_PERIOD = 10000;
  localparam int CORE_RESET = 40000;   // minimum lengths from the specification
  localparam int FB_RESET = 10000;
  localparam int TX_RESET = 20000;
  localparam int APB_RESET = 40000;
  // Every internal reset is out four cycles of its own clock after release,
  // and the partner copies four cycles of theirs, so eight pclk periods
  // cover them all.
  localparam int SETTLE = 8 * PCLK_PERIOD;
  localparam int WATCH = 4000000;
  localparam int STEP = 50;

  logic clk_core = 1'b0;
  logic fb_clk = 1'b0;
  logic clk_tx = 1'b0;
  logic pclk = 1'b0;
  logic rst_core_n = 1'b0;
  logic fb_rst_n = 1'b0;
  logic tx_rst_n = 1'b0;
  logic presetn = 1'b0;

  logic [31:0] tx_coef_data;
  logic [5:0]  tx_coef_addr;
  logic        tx_coef_strobe;
  logic        tx_coef_swap;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;
  logic        irq;
  logic [19:0] scan_out;

  // DUT
  deneb_dpd u_dut (
    .clk_core       (clk_core),
    .rst_core_n     (rst_core_n),
    .fb_clk         (fb_clk),
    .fb_rst_n       (fb_rst_n),
    .fb_lane        (7'd0),
    .fb_frame       (1'b0),
    .clk_tx         (clk_tx),
    .tx_rst_n       (tx_rst_n),
    .tx_ref_data    (64'd0),
    .tx_ref_valid   (1'b0),
    .tx_coef_data   (tx_coef_data),
    .tx_coef_addr   (tx_coef_addr),
    .tx_coef_strobe (tx_coef_strobe),
    .tx_coef_swap   (tx_coef_swap),
    .pclk           (pclk),
    .presetn        (presetn),
    .apb_psel       (1'b0),
    .apb_penable    (1'b0),
    .apb_pwrite     (1'b0),
    .apb_paddr      (12'd0),
    .apb_pwdata     (32'd0),
    .apb_prdata     (apb_prdata),
    .apb_pready     (apb_pready),
    .apb_pslverr    (apb_pslverr),
    .irq            (irq),
    .scan_en        (1'b0),
    .scan_mode      (1'b0),
    .scan_in        (20'd0),
    .scan_out       (scan_out)
  );

  // Each clock starts at a phase drawn from the seed.
  initial begin
    #($urandom_range(CORE_PERIOD - 1));
    forever #(CORE_PERIOD / 2) clk_core = ~clk_core;
  end
  initial begin
    #($urandom_range(FB_PERIOD - 1));
    forever #(FB_PERIOD / 2) fb_clk = ~fb_clk;
  end
  initial begin
    #($urandom_range(TX_PERIOD - 1));
    forever #(TX_PERIOD / 2) clk_tx = ~clk_tx;
  end
  initial begin
    #($urandom_range(PCLK_PERIOD - 1));
    forever #(PCLK_PERIOD / 2) pclk = ~pclk;
  end

  // All resets are asserted from time zero for their minimum length. A clock
  // may not have started yet, so the length is counted from the latest first
  // edge.
  initial begin
    #(PCLK_PERIOD);
    fork
      #(CORE_RESET) rst_core_n = 1'b1;
      #(FB_RESET) fb_rst_n = 1'b1;
      #(TX_RESET) tx_rst_n = 1'b1;
      #(APB_RESET) presetn = 1'b1;
    join
  end

  // CHECK
  function automatic int max(int first, int second);
    return first > second ? first : second;
  endfunction

  function automatic int unknown_bits(logic [63:0] value, int width);
    int count = 0;
    for (int bit_index = 0; bit_index < width; bit_index++) begin
      if ($isunknown(value[bit_index])) count++;
    end
    return count;
  endfunction

  initial begin
    automatic int control_errors = 0;
    automatic int prdata_unknown = 0;
    automatic int coef_unknown = 0;
    automatic string name [6] = '{"apb_pready", "apb_pslverr", "irq", "tx_coef_strobe", "tx_coef_swap", "scan_out"};
    logic [19:0] value [6];
    int first_known [6];
    bit reported [6];

    for (int index = 0; index < 6; index++) first_known[index] = -1;

    #(PCLK_PERIOD + APB_RESET);
    for (int time_ps = 0; time_ps < SETTLE + WATCH; time_ps += STEP) begin
      value = '{{19'd0, apb_pready}, {19'd0, apb_pslverr}, {19'd0, irq}, {19'd0, tx_coef_strobe},
                {19'd0, tx_coef_swap}, scan_out};
      for (int index = 0; index < 6; index++) begin
        if (!$isunknown(value[index]) && first_known[index] < 0) first_known[index] = time_ps;
        if (time_ps >= SETTLE && $isunknown(value[index])) begin
          control_errors++;
          if (!reported[index]) begin
            $display("UNKNOWN %0s at %0d ps after the last release", name[index], time_ps);
            reported[index] = 1'b1;
          end
        end
      end
      if (time_ps >= SETTLE) begin
        prdata_unknown = max(prdata_unknown, unknown_bits({32'd0, apb_prdata}, 32));
        coef_unknown = max(coef_unknown, unknown_bits({26'd0, tx_coef_addr, tx_coef_data}, 38));
      end
      #(STEP);
    end

    for (int index = 0; index < 6; index++) begin
      if (first_known[index] < 0) $display("%0s never known", name[index]);
      else $display("%0s known from %0d ps after the last release", name[index], first_known[index]);
    end
    $display("data outputs after reset: apb_prdata at most %0d of 32 bits unknown, tx_coef_data and tx_coef_addr at most %0d of 38",
             prdata_unknown, coef_unknown);
    if (control_errors != 0) begin
      $error("FAIL reset xprop: a control output was unknown after reset (%0d samples)", control_errors);
    end else begin
      $display("PASS reset xprop: every control output known from %0d ps after the last release", SETTLE);
    end
    $finish;
  end

endmodule

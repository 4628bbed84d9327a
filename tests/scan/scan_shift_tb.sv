// Shifts a pattern through every scan chain of the netlist, checks it at
// scan_out, and then checks that every flop holds the bit of its place in the
// chain list.
`timescale 1ns/10ps
module scan_shift_tb;

  `include "scan_chains.svh"

  localparam int CHAINS = 20;
  localparam real PERIOD = 10.0;   // 100 MHz shift clock
  localparam int CHECKED = 96;     // pattern bits compared after each chain has filled
  localparam int ORDER_CYCLES = 8; // cycles in which every flop is checked

  logic        scan_clk = 1'b0;
  logic [19:0] scan_in = '0;
  logic [19:0] scan_out;
  logic [19:0] pattern [$];
  int          errors = 0;
  int          compared = 0;
  int          longest = 0;
  int          order_errors = 0;
  int          order_checked = 0;
  int          last_cycle = 0;

  // CHAIN ORDER
  // The flop at place k of a chain holds the bit driven delay cycles before
  // last_cycle's, and its QN shows it inverted k + 1 times.
  task automatic check_stage(int chain, int place, int delay, logic qn);
    logic expected;
    expected = pattern[last_cycle - delay][chain] ^ ((place + 1) % 2 == 1);
    order_checked++;
    if (qn !== expected) begin
      order_errors++;
      if (order_errors <= 20) begin
        $display("ORDER chain %0d place %0d cycle %0d: QN %b, expected %b", chain, place, last_cycle, qn, expected);
      end
    end
  endtask

  // DUT
  deneb_dpd u_dut (
    .clk_core       (scan_clk),
    .rst_core_n     (1'b1),
    .fb_clk         (scan_clk),
    .fb_rst_n       (1'b1),
    .fb_lane        (7'd0),
    .fb_frame       (1'b0),
    .clk_tx         (scan_clk),
    .tx_rst_n       (1'b1),
    .tx_ref_data    (64'd0),
    .tx_ref_valid   (1'b0),
    .tx_coef_data   (),
    .tx_coef_addr   (),
    .tx_coef_strobe (),
    .tx_coef_swap   (),
    .pclk           (scan_clk),
    .presetn        (1'b1),
    .apb_psel       (1'b0),
    .apb_penable    (1'b0),
    .apb_pwrite     (1'b0),
    .apb_paddr      (12'd0),
    .apb_pwdata     (32'd0),
    .apb_prdata     (),
    .apb_pready     (),
    .apb_pslverr    (),
    .irq            (),
    .scan_en        (1'b1),
    .scan_mode      (1'b1),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  always #(PERIOD / 2) scan_clk = ~scan_clk;

  // PATTERN
  // A 31-bit LFSR per chain, each seeded apart, so that no two chains carry
  // the same sequence.
  function automatic logic [30:0] lfsr_step(logic [30:0] state);
    return {state[29:0], state[30] ^ state[27]};
  endfunction

  // SHIFT AND CHECK
  // scan_in is driven 1 ns after each rising edge and scan_out is sampled
  // 1 ns before the next one.
  initial begin
    logic [30:0] state [CHAINS];
    logic [19:0] bits;
    logic        expected;
    int          cycle;

    for (int chain = 0; chain < CHAINS; chain++) begin
      state[chain] = 31'h1234567 + 31'(chain) * 31'h9e3779b;
      if (CHAIN_DELAY[chain] > longest) longest = CHAIN_DELAY[chain];
    end

    for (cycle = 0; cycle < longest + CHECKED; cycle++) begin
      @(posedge scan_clk);
      #1;
      for (int chain = 0; chain < CHAINS; chain++) begin
        state[chain] = lfsr_step(state[chain]);
        bits[chain] = state[chain][0];
      end
      scan_in = bits;
      pattern.push_back(bits);
      #(PERIOD - 2);
      // In the last ORDER_CYCLES cycles every chain has filled, and every
      // flop is checked against its place in the chain list. A flop in
      // another place shows the wrong bit in about half of these cycles.
      if (cycle >= longest + CHECKED - ORDER_CYCLES) begin
        last_cycle = cycle;
        `include "scan_order.svh"
      end
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle >= CHAIN_DELAY[chain] && cycle < CHAIN_DELAY[chain] + CHECKED) begin
          expected = pattern[cycle - CHAIN_DELAY[chain]][chain] ^ CHAIN_INVERTS[chain];
          compared++;
          if (scan_out[chain] !== expected) begin
            errors++;
            if (errors <= 20) begin
              $display("MISMATCH chain %0d cycle %0d: scan_out %b, expected %b", chain, cycle, scan_out[chain], expected);
            end
          end
        end
      end
    end

    if (errors != 0 || compared != CHAINS * CHECKED || order_errors != 0 || order_checked == 0) begin
      $error("FAIL scan shift: %0d mismatches in %0d compared bits, %0d of %0d flop readings out of chain order",
             errors, compared, order_errors, order_checked);
    end else begin
      $display("PASS scan shift: %0d chains, %0d bits compared, longest chain delay %0d cycles, %0d flops in chain order in %0d cycles",
               CHAINS, compared, longest, order_checked / ORDER_CYCLES, ORDER_CYCLES);
    end
    $finish;
  end

endmodule

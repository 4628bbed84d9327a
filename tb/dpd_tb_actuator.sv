// Actuator and amplifier model with the coefficient port checker.
`timescale 1ns/1ps

module dpd_tb_actuator (
  input  logic        clk_tx,
  input  logic        tx_rst_n,
  input  logic        rst_core_n,
  input  logic [31:0] tx_coef_data,
  input  logic [5:0]  tx_coef_addr,
  input  logic        tx_coef_strobe,
  input  logic        tx_coef_swap,
  input  int          tx_cycle,
  output int          bank,           // coefficient bank in use
  output int          switch_sample   // reference sample where it took over
);

  localparam int BANKS = 8;
  localparam int COEFS = 40;
  localparam logic [31:0] UNITY = 32'h4000_0000;

  // What the bench allows at the next swap
  localparam int ALLOW_NONE = 0;   // no write at all
  localparam int ALLOW_STEP = 1;   // an iteration's update, within the model's range
  localparam int ALLOW_STORE = 2;  // exactly the store's current set
  localparam int ALLOW_ANY = 3;    // an update that the bench checks itself

  int allow;
  logic [31:0] store_set [COEFS];

  // Model ranges for the set that makes bank k, per i and q part
  int low_i [BANKS * COEFS];
  int high_i [BANKS * COEFS];
  int low_q [BANKS * COEFS];
  int high_q [BANKS * COEFS];
  int expected_banks;

  logic [31:0] bank_set [BANKS * COEFS];  // values seen for each bank
  logic [31:0] current [COEFS];           // the active bank
  logic [31:0] previous [COEFS];          // the active bank before the last swap
  logic [31:0] written [COEFS];           // the inactive bank
  int writes;                             // strobes since the last swap or reset
  int strobes;
  int swaps;
  int step_swaps;
  int failures;
  bit armed;                              // checks start once reset has acted

  function automatic int address_of(input int index);
    return (index < 20) ? index : index + 12;
  endfunction

  function automatic int signed_part(input logic [15:0] value);
    return int'($signed(value));
  endfunction

  task automatic fail(input string message);
    failures++;
    $display("ERROR %0.3f ns actuator: %s", $realtime, message);
  endtask

  // EXPECTED RANGES
  // Each coefficient line holds the address and the low and high limits of
  // its i and q parts; "resid" lines give the residual energy of each band.
  int resid_low [BANKS * 2];
  int resid_high [BANKS * 2];

  task automatic load_expected(input string folder, input int count);
    int handle;
    string line;
    int address;
    int li, hi, lq, hq;
    int index;
    int band;
    expected_banks = 0;
    for (int k = 1; k <= count && k < BANKS; k++) begin
      handle = $fopen($sformatf("%s/expect_%0d.txt", folder, k), "r");
      if (handle == 0) begin
        fail($sformatf("no expected ranges for bank %0d in %s", k, folder));
        break;
      end
      index = 0;
      while ($fgets(line, handle) > 0) begin
        if ($sscanf(line, "resid %d %d %d", band, li, hi) == 3) begin
          resid_low[k * 2 + band] = li;
          resid_high[k * 2 + band] = hi;
        end else if ($sscanf(line, "%d %d %d %d %d", address, li, hi, lq, hq) == 5 &&
                     index < COEFS) begin
          if (address != address_of(index)) begin
            fail($sformatf("expect_%0d.txt line %0d has address %0d", k, index, address));
          end
          low_i[k * COEFS + index] = li;
          high_i[k * COEFS + index] = hi;
          low_q[k * COEFS + index] = lq;
          high_q[k * COEFS + index] = hq;
          index++;
        end
      end
      $fclose(handle);
      if (index != COEFS) begin
        fail($sformatf("expect_%0d.txt holds %0d ranges", k, index));
      end
      expected_banks = k;
    end
  endtask

  // RESET WINDOWS
  // The port is silent from the fourth clk_tx edge after either reset falls
  // until the fourth edge after it rises: three edges for the synchronizer
  // and one for the output register.
  int tx_low_edges;
  int tx_high_edges;
  int core_low_edges;
  int core_high_edges;

  always @(posedge clk_tx) begin
    tx_low_edges <= tx_rst_n ? 0 : tx_low_edges + 1;
    tx_high_edges <= tx_rst_n ? tx_high_edges + 1 : 0;
    core_low_edges <= rst_core_n ? 0 : core_low_edges + 1;
    core_high_edges <= rst_core_n ? core_high_edges + 1 : 0;
  end

  function automatic bit quiet();
    return (!tx_rst_n && tx_low_edges >= 4) || (tx_rst_n && tx_high_edges < 4) ||
           (!rst_core_n && core_low_edges >= 4) || (rst_core_n && core_high_edges < 4);
  endfunction

  // PORT CHECKS AND BANKS
  function automatic bit same_set(input int base);
    for (int index = 0; index < COEFS; index++) begin
      if (written[index] !== bank_set[base * COEFS + index]) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  function automatic string set_text();
    string text;
    text = "";
    for (int index = 0; index < COEFS; index++) begin
      text = {text, $sformatf(" %0d,%0d", signed_part(written[index][31:16]),
                              signed_part(written[index][15:0]))};
    end
    return text;
  endfunction

  task automatic take_swap();
    int found;
    if (writes != COEFS) begin
      fail($sformatf("swap after %0d writes", writes));
      writes = 0;
      return;
    end
    case (allow)
      ALLOW_STEP, ALLOW_ANY: begin
        if (allow == ALLOW_ANY) begin
          $display("NOTE %0.3f ns actuator: update outside the case ranges", $realtime);
        end else if (bank + 1 > expected_banks) begin
          fail($sformatf("update to bank %0d, beyond the case", bank + 1));
        end else begin
          for (int index = 0; index < COEFS; index++) begin
            int part_i;
            int part_q;
            int slot;
            slot = (bank + 1) * COEFS + index;
            part_i = signed_part(written[index][31:16]);
            part_q = signed_part(written[index][15:0]);
            if (part_i < low_i[slot] || part_i > high_i[slot] ||
                part_q < low_q[slot] || part_q > high_q[slot]) begin
              fail($sformatf("bank %0d addr %0d wrote %0d, %0d, ranges %0d..%0d, %0d..%0d",
                             bank + 1, address_of(index), part_i, part_q,
                             low_i[slot], high_i[slot], low_q[slot], high_q[slot]));
            end
          end
        end
        bank = bank + 1;
        step_swaps++;
        $display("NOTE %0.3f ns actuator: bank %0d set %s", $realtime, bank, set_text());
        for (int index = 0; index < COEFS; index++) begin
          bank_set[bank * COEFS + index] = written[index];
        end
      end
      ALLOW_STORE: begin
        for (int index = 0; index < COEFS; index++) begin
          if (written[index] !== store_set[index]) begin
            fail($sformatf("store write addr %0d wrote %08h, store holds %08h",
                           address_of(index), written[index], store_set[index]));
          end
        end
        found = -1;
        for (int k = 0; k <= bank && k < BANKS; k++) begin
          if (found < 0 && same_set(k)) begin
            found = k;
          end
        end
        if (found < 0) begin
          fail("store write matches no bank the amplifier model knows");
        end else begin
          bank = found;
        end
      end
      default: fail("swap that the bench did not allow");
    endcase
    for (int index = 0; index < COEFS; index++) begin
      previous[index] = current[index];
      current[index] = written[index];
    end
    swaps++;
    writes = 0;
    switch_sample = tx_cycle + 1;
  endtask

  always @(negedge clk_tx) begin
    if (armed) begin
      if (tx_coef_strobe === 1'bx || tx_coef_swap === 1'bx) begin
        fail("strobe or swap unknown");
      end
      if (tx_coef_strobe && tx_coef_swap) begin
        fail("strobe and swap together");
      end
      if (!tx_coef_strobe && (tx_coef_data !== '0 || tx_coef_addr !== '0)) begin
        fail($sformatf("data %08h addr %0d with the strobe low", tx_coef_data, tx_coef_addr));
      end
      if ((tx_coef_strobe || tx_coef_swap) && quiet()) begin
        fail($sformatf("%s while a reset holds the port",
                       tx_coef_strobe ? "strobe" : "swap"));
      end
      if ((tx_coef_strobe || tx_coef_swap) && allow == ALLOW_NONE) begin
        fail($sformatf("%s that the bench did not allow",
                       tx_coef_strobe ? "strobe" : "swap"));
      end
      if (tx_coef_strobe) begin
        strobes++;
        if (writes >= COEFS) begin
          fail("more than 40 writes before a swap");
        end else begin
          if (tx_coef_addr != address_of(writes)) begin
            fail($sformatf("write %0d went to addr %0d, not %0d",
                           writes, tx_coef_addr, address_of(writes)));
          end
          written[writes] = tx_coef_data;
          writes++;
        end
      end
      if (tx_coef_swap && !tx_coef_strobe) begin
        take_swap();
      end
      if ((!tx_rst_n && tx_low_edges == 4) || (!rst_core_n && core_low_edges == 4)) begin
        writes = 0;
      end
    end
  end

  initial begin
    allow = ALLOW_NONE;
    bank = 0;
    switch_sample = 0;
    expected_banks = 0;
    writes = 0;
    strobes = 0;
    swaps = 0;
    step_swaps = 0;
    failures = 0;
    armed = 1'b0;
    tx_low_edges = 0;
    tx_high_edges = 0;
    core_low_edges = 0;
    core_high_edges = 0;
    for (int index = 0; index < COEFS; index++) begin
      current[index] = (index == 0 || index == 20) ? UNITY : '0;
      previous[index] = current[index];
      written[index] = '0;
      store_set[index] = '0;
    end
    for (int slot = 0; slot < BANKS * COEFS; slot++) begin
      bank_set[slot] = (slot == 0 || slot == 20) ? UNITY : '0;
      low_i[slot] = 0;
      high_i[slot] = 0;
      low_q[slot] = 0;
      high_q[slot] = 0;
    end
    for (int slot = 0; slot < BANKS * 2; slot++) begin
      resid_low[slot] = 0;
      resid_high[slot] = 0;
    end
  end

endmodule

// Sample selection, error and basis arithmetic of the error and basis unit.
module dpd_eb_datapath (
  input  logic               clk,
  input  logic               rst_n,

  // OPERATION IN THE RAM READ CYCLE
  input  logic               in_valid,
  input  logic               in_search,
  input  logic               in_error,      // error pass of a search or row
  input  logic               in_half,       // error pass for e_q
  input  logic               in_band,
  input  logic [2:0]         in_envelope,   // k of term 5m + k
  input  logic               in_first,      // first pass of a search delay
  input  logic               in_last,       // last pass of a search delay
  input  logic [3:0]         in_delay,
  input  logic               in_prologue,   // tap position below 0
  input  logic [1:0]         in_prologue_slot,
  input  logic [1:0]         in_ref_slot,
  input  logic               in_fb_slot,

  // RAM READ DATA AND HELD INPUTS
  input  logic [127:0]       ref_rdata_0,
  input  logic [127:0]       ref_rdata_1,
  input  logic [63:0]        fb_rdata_0,
  input  logic [63:0]        fb_rdata_1,
  input  logic [95:0]        prologue_0,
  input  logic [95:0]        prologue_1,
  input  logic [31:0]        gain_0,
  input  logic [31:0]        gain_1,

  // SEARCH ERRORS
  output logic               metric_valid,
  output logic               metric_first,
  output logic               metric_last,
  output logic [3:0]         metric_delay,
  output logic signed [17:0] metric_value,  // e_i or e_q

  // ROW ELEMENTS
  output logic               out_valid,
  output logic               out_band,
  output logic               out_error,
  output logic [35:0]        out_data,      // {i[17:0], q[17:0]}
  output logic [35:0]        out_energy     // e_i^2 + e_q^2 of an error column
);

  // CLAMPS
  function automatic logic [17:0] sat18(input logic signed [36:0] value);
    if (value > 37'sd131071) begin
      return 18'h1FFFF;
    end
    if (value < -37'sd131072) begin
      return 18'h20000;
    end
    return value[17:0];
  endfunction

  function automatic logic [17:0] usat18(input logic signed [36:0] value);
    if (value < 37'sd0) begin
      return 18'h00000;
    end
    if (value > 37'sd262143) begin
      return 18'h3FFFF;
    end
    return value[17:0];
  endfunction

  // READ DATA REGISTER
  logic [127:0] ref_word_0_q;
  logic [127:0] ref_word_1_q;
  logic [63:0]  fb_word_0_q;
  logic [63:0]  fb_word_1_q;
  logic         word_valid_q;
  logic         word_search_q;
  logic         word_error_q;
  logic         word_half_q;
  logic         word_band_q;
  logic [2:0]   word_envelope_q;
  logic         word_first_q;
  logic         word_last_q;
  logic [3:0]   word_delay_q;
  logic         word_prologue_q;
  logic [1:0]   word_prologue_slot_q;
  logic [1:0]   word_ref_slot_q;
  logic         word_fb_slot_q;

  always_ff @(posedge clk) begin
    ref_word_0_q <= ref_rdata_0;
    ref_word_1_q <= ref_rdata_1;
    fb_word_0_q <= fb_rdata_0;
    fb_word_1_q <= fb_rdata_1;
    word_search_q <= in_search;
    word_error_q <= in_error;
    word_half_q <= in_half;
    word_band_q <= in_band;
    word_envelope_q <= in_envelope;
    word_first_q <= in_first;
    word_last_q <= in_last;
    word_delay_q <= in_delay;
    word_prologue_q <= in_prologue;
    word_prologue_slot_q <= in_prologue_slot;
    word_ref_slot_q <= in_ref_slot;
    word_fb_slot_q <= in_fb_slot;
  end

  // SAMPLE SELECT
  logic [31:0]        ram_sample_0;
  logic [31:0]        ram_sample_1;
  logic [31:0]        prologue_sample_0;
  logic [31:0]        prologue_sample_1;
  logic [31:0]        sample_0;
  logic [31:0]        sample_1;
  logic [31:0]        own_sample;
  logic [31:0]        other_sample;
  logic [31:0]        fb_sample;
  logic [31:0]        gain;
  logic signed [15:0] y_i;
  logic signed [15:0] y_q;

  assign ram_sample_0 = ref_word_0_q[32*word_ref_slot_q +: 32];
  assign ram_sample_1 = ref_word_1_q[32*word_ref_slot_q +: 32];

  always_comb begin
    case (word_prologue_slot_q)
      2'd0: prologue_sample_0 = prologue_0[31:0];
      2'd1: prologue_sample_0 = prologue_0[63:32];
      default: prologue_sample_0 = prologue_0[95:64];
    endcase
  end

  always_comb begin
    case (word_prologue_slot_q)
      2'd0: prologue_sample_1 = prologue_1[31:0];
      2'd1: prologue_sample_1 = prologue_1[63:32];
      default: prologue_sample_1 = prologue_1[95:64];
    endcase
  end

  assign sample_0 = word_prologue_q ? prologue_sample_0 : ram_sample_0;
  assign sample_1 = word_prologue_q ? prologue_sample_1 : ram_sample_1;
  assign own_sample = word_band_q ? sample_1 : sample_0;
  assign other_sample = word_band_q ? sample_0 : sample_1;
  assign fb_sample = word_band_q ? fb_word_1_q[32*word_fb_slot_q +: 32] : fb_word_0_q[32*word_fb_slot_q +: 32];
  assign gain = word_band_q ? gain_1 : gain_0;

  // Take the 14-bit fields, not the stored sign extension.
  assign y_i = {{2{fb_sample[29]}}, fb_sample[29:16]};
  assign y_q = {{2{fb_sample[13]}}, fb_sample[13:0]};

  // PRODUCT OPERANDS
  // The two multipliers give one level a pass: e_i (y_q negated so that the
  // lanes only add), e_q, the own envelope a, or at k = 0 the other band's
  // envelope a_o, which the later terms of the tap take from a hold.
  logic signed [15:0] operand_a [2];
  logic signed [15:0] operand_b [2];

  always_comb begin
    if (word_error_q && !word_half_q) begin
      operand_a[0] = y_i;
      operand_b[0] = gain[31:16];
      operand_a[1] = -y_q;
      operand_b[1] = gain[15:0];
    end else if (word_error_q) begin
      operand_a[0] = y_i;
      operand_b[0] = gain[15:0];
      operand_a[1] = y_q;
      operand_b[1] = gain[31:16];
    end else if (word_envelope_q == 3'd0) begin
      operand_a[0] = other_sample[31:16];
      operand_b[0] = other_sample[31:16];
      operand_a[1] = other_sample[15:0];
      operand_b[1] = other_sample[15:0];
    end else begin
      operand_a[0] = own_sample[31:16];
      operand_b[0] = own_sample[31:16];
      operand_a[1] = own_sample[15:0];
      operand_b[1] = own_sample[15:0];
    end
  end

  logic signed [15:0] operand_a_q [2];
  logic signed [15:0] operand_b_q [2];
  logic [31:0]        operand_x_q;
  logic               operand_valid_q;
  logic               operand_search_q;
  logic               operand_error_q;
  logic               operand_half_q;
  logic               operand_band_q;
  logic [2:0]         operand_envelope_q;
  logic               operand_first_q;
  logic               operand_last_q;
  logic [3:0]         operand_delay_q;

  always_ff @(posedge clk) begin
    for (int j = 0; j < 2; j++) begin
      operand_a_q[j] <= operand_a[j];
      operand_b_q[j] <= operand_b[j];
    end
    operand_x_q <= own_sample;
    operand_search_q <= word_search_q;
    operand_error_q <= word_error_q;
    operand_half_q <= word_half_q;
    operand_band_q <= word_band_q;
    operand_envelope_q <= word_envelope_q;
    operand_first_q <= word_first_q;
    operand_last_q <= word_last_q;
    operand_delay_q <= word_delay_q;
  end

  // FIRST PRODUCTS
  logic signed [31:0] first_product_q [2];
  logic [31:0]        first_x_q;
  logic               first_valid_q;
  logic               first_search_q;
  logic               first_error_q;
  logic               first_half_q;
  logic               first_band_q;
  logic [2:0]         first_envelope_q;
  logic               first_first_q;
  logic               first_last_q;
  logic [3:0]         first_delay_q;

  always_ff @(posedge clk) begin
    for (int j = 0; j < 2; j++) begin
      first_product_q[j] <= operand_a_q[j] * operand_b_q[j];
    end
    first_x_q <= operand_x_q;
    first_search_q <= operand_search_q;
    first_error_q <= operand_error_q;
    first_half_q <= operand_half_q;
    first_band_q <= operand_band_q;
    first_envelope_q <= operand_envelope_q;
    first_first_q <= operand_first_q;
    first_last_q <= operand_last_q;
    first_delay_q <= operand_delay_q;
  end

  // ENVELOPE OR ERROR
  // The error's rounding half and its 4 x subtraction share one sum,
  // because (v + 512 - 4096 x) >>> 10 equals rnd(v, 10) - 4 x exactly.
  logic signed [15:0] error_x;
  logic signed [33:0] level_offset;
  logic signed [33:0] level_sum;
  logic [17:0]        level;

  assign error_x = first_half_q ? first_x_q[15:0] : first_x_q[31:16];
  assign level_offset = first_error_q ? 34'sd512 - (34'(error_x) <<< 12) : 34'sd4096;
  assign level_sum = 34'(first_product_q[0]) + 34'(first_product_q[1]) + level_offset;
  assign level = first_error_q ? sat18(37'(level_sum >>> 10)) : usat18(37'(level_sum >>> 13));

  logic [17:0]        level_q;
  logic [31:0]        level_x_q;
  logic               level_valid_q;
  logic               level_search_q;
  logic               level_error_q;
  logic               level_half_q;
  logic               level_band_q;
  logic [2:0]         level_envelope_q;
  logic               level_first_q;
  logic               level_last_q;
  logic [3:0]         level_delay_q;

  always_ff @(posedge clk) begin
    level_q <= level;
    level_x_q <= first_x_q;
    level_search_q <= first_search_q;
    level_error_q <= first_error_q;
    level_half_q <= first_half_q;
    level_band_q <= first_band_q;
    level_envelope_q <= first_envelope_q;
    level_first_q <= first_first_q;
    level_last_q <= first_last_q;
    level_delay_q <= first_delay_q;
  end

  assign metric_valid = level_valid_q & level_search_q;
  assign metric_first = level_first_q;
  assign metric_last = level_last_q;
  assign metric_delay = level_delay_q;
  assign metric_value = level_q;

  // PARTNER HOLD
  // Holds a_o from the k = 0 pass of a tap, or e_i from the first error
  // pass, for the passes that follow it in order.
  logic [17:0] partner_q;
  logic        partner_load;

  assign partner_load = level_valid_q & ~level_search_q & (level_error_q ? ~level_half_q : level_envelope_q == 3'd0);

  always_ff @(posedge clk) begin
    if (partner_load) begin
      partner_q <= level_q;
    end
  end

  // ENVELOPE PRODUCT
  logic [17:0] envelope_b;

  assign envelope_b = (level_envelope_q == 3'd4) ? partner_q : level_q;

  logic [35:0] envelope_product_q;
  logic [17:0] envelope_level_q;
  logic [17:0] envelope_partner_q;
  logic [31:0] envelope_x_q;
  logic        envelope_valid_q;
  logic        envelope_error_q;
  logic        envelope_band_q;
  logic [2:0]  envelope_envelope_q;

  always_ff @(posedge clk) begin
    envelope_product_q <= level_q * envelope_b;
    envelope_level_q <= level_q;
    envelope_partner_q <= partner_q;
    envelope_x_q <= level_x_q;
    envelope_error_q <= level_error_q;
    envelope_band_q <= level_band_q;
    envelope_envelope_q <= level_envelope_q;
  end

  // ENVELOPE SELECT
  logic [17:0]        envelope_square;
  logic [17:0]        envelope;
  logic signed [17:0] term_x_i;
  logic signed [17:0] term_x_q;
  logic signed [18:0] term_m_i;
  logic signed [18:0] term_m_q;

  assign envelope_square = usat18(37'((37'(envelope_product_q) + 37'd65536) >> 17));

  always_comb begin
    case (envelope_envelope_q)
      3'd1: envelope = envelope_level_q;
      3'd2: envelope = envelope_partner_q;
      default: envelope = envelope_square;
    endcase
  end

  // The error column squares e through the term multipliers for the energy.
  always_comb begin
    if (envelope_error_q) begin
      term_x_i = envelope_partner_q;
      term_x_q = envelope_level_q;
      term_m_i = {envelope_partner_q[17], envelope_partner_q};
      term_m_q = {envelope_level_q[17], envelope_level_q};
    end else begin
      term_x_i = {envelope_x_q[31:16], 2'b00};
      term_x_q = {envelope_x_q[15:0], 2'b00};
      term_m_i = {1'b0, envelope};
      term_m_q = {1'b0, envelope};
    end
  end

  logic signed [17:0] term_x_i_q;
  logic signed [17:0] term_x_q_q;
  logic signed [18:0] term_m_i_q;
  logic signed [18:0] term_m_q_q;
  logic               term_valid_q;
  logic               term_error_q;
  logic               term_band_q;
  logic [2:0]         term_envelope_q;

  always_ff @(posedge clk) begin
    term_x_i_q <= term_x_i;
    term_x_q_q <= term_x_q;
    term_m_i_q <= term_m_i;
    term_m_q_q <= term_m_q;
    term_error_q <= envelope_error_q;
    term_band_q <= envelope_band_q;
    term_envelope_q <= envelope_envelope_q;
  end

  // TERM PRODUCTS
  logic signed [36:0] product_i_q;
  logic signed [36:0] product_q_q;
  logic signed [17:0] product_x_i_q;
  logic signed [17:0] product_x_q_q;
  logic               product_valid_q;
  logic               product_error_q;
  logic               product_band_q;
  logic [2:0]         product_envelope_q;

  always_ff @(posedge clk) begin
    product_i_q <= term_x_i_q * term_m_i_q;
    product_q_q <= term_x_q_q * term_m_q_q;
    product_x_i_q <= term_x_i_q;
    product_x_q_q <= term_x_q_q;
    product_error_q <= term_error_q;
    product_band_q <= term_band_q;
    product_envelope_q <= term_envelope_q;
  end

  // TERMS AND ENERGY
  logic [17:0]        term_i;
  logic [17:0]        term_q;
  logic               pass_x;
  logic signed [36:0] energy_sum;

  assign term_i = sat18((product_i_q + 37'sd65536) >>> 17);
  assign term_q = sat18((product_q_q + 37'sd65536) >>> 17);
  assign pass_x = product_error_q | (product_envelope_q == 3'd0);
  assign energy_sum = product_i_q + product_q_q;

  always_ff @(posedge clk) begin
    out_data <= pass_x ? {product_x_i_q, product_x_q_q} : {term_i, term_q};
    out_energy <= energy_sum[35:0];
    out_band <= product_band_q;
    out_error <= product_error_q;
  end

  // VALID PIPELINE
  // Search passes end at the level stage, and the first error pass of a
  // row ends in the partner hold.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      word_valid_q <= 1'b0;
      operand_valid_q <= 1'b0;
      first_valid_q <= 1'b0;
      level_valid_q <= 1'b0;
      envelope_valid_q <= 1'b0;
      term_valid_q <= 1'b0;
      product_valid_q <= 1'b0;
      out_valid <= 1'b0;
    end else begin
      word_valid_q <= in_valid;
      operand_valid_q <= word_valid_q;
      first_valid_q <= operand_valid_q;
      level_valid_q <= first_valid_q;
      envelope_valid_q <= level_valid_q & ~level_search_q & ~(level_error_q & ~level_half_q);
      term_valid_q <= envelope_valid_q;
      product_valid_q <= term_valid_q;
      out_valid <= product_valid_q;
    end
  end

endmodule

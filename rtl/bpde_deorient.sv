// ============================================================================
// bpde_deorient.sv: orientation angle and coherency matrix rotation
// ============================================================================

module bpde_deorient
  import bpde_coeff_pkg::*;
#(
  // The schedule below serves one pixel every four cycles, so any value of 4
  // or more is met without a change
  /* verilator lint_off UNUSEDPARAM */
  parameter int CYCLES_PER_PIXEL = 4
  /* verilator lint_on UNUSEDPARAM */
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               in_valid,
  input  logic signed [15:0] t11,
  input  logic signed [15:0] t22,
  input  logic signed [15:0] t33,
  input  logic signed [15:0] t12_re,
  input  logic signed [15:0] t12_im,
  input  logic signed [15:0] t13_re,
  input  logic signed [15:0] t13_im,
  input  logic signed [15:0] t23_re,
  input  logic signed [15:0] t23_im,
  output logic               out_valid,
  output logic signed [15:0] t11_o,
  output logic signed [17:0] t22r,
  output logic signed [17:0] t33r,
  output logic signed [17:0] t12r_re,
  output logic signed [17:0] t12r_im,
  output logic signed [15:0] t23_im_o
);

  // Pixels arrive at least four cycles apart. A register loaded by a stage
  // valid bit holds its value for four cycles, and every shared multiplier
  // serves one pixel within a window of four cycles. A multiplier reduces its
  // partial products and addend to a registered sum and carry word, and the
  // carry-propagate add, shift and operand selection follow in the next cycle.
  //
  // Every register but the valid bits and the two feedback selects is clock
  // gated. A multiplier's operand and result registers load only in
  // the cycles whose product is read later, so they hold stale values in the
  // other cycles of a pixel's window, where nothing reads them.

  localparam int LAST_STAGE = 23;

  // ==========================================================================
  // Widths
  // ==========================================================================

  localparam int NORM_WIDTH    = 17;
  localparam int NORM_FRAC     = 16;

  localparam int LINEAR_SHIFT  = REC_T_BITS - REC_GUARD;
  localparam int LINEAR_WIDTH  = LINEAR_SHIFT + REC_Y1_WIDTH;

  localparam int REC_A_WIDTH   = REC_Y_WIDTH;
  localparam int REC_B_WIDTH   = NORM_WIDTH;
  localparam int RECIP_WIDTH   = REC_Y_WIDTH - 1;
  localparam int Q_SHIFT       = NORM_FRAC + REC_DATA_FRAC - Q_FRAC;
  localparam int REC_WIDTH     = Q_SHIFT + Q_FRAC + 1;

  localparam int ATN_A_WIDTH   = ATN_Y1_WIDTH;
  localparam int ATN_B_WIDTH   = ATN_T_BITS;
  localparam int ATN_SHIFT     = ATN_T_BITS - ATN_GUARD;
  localparam int ALPHA_WIDTH   = ATN_DATA_FRAC - 2;
  localparam int ATN_WIDTH     = ATN_T_BITS + ALPHA_WIDTH;
  localparam int ANGLE_FRAC    = ATN_DATA_FRAC + 1;
  localparam int G_SHIFT       = ANGLE_FRAC - G_FRAC;
  localparam int G_WIDTH       = G_FRAC - 2;

  localparam int SC_A_WIDTH    = SC_Y1_WIDTH;
  localparam int SC_B_WIDTH    = SC_T_BITS;
  localparam int SC_SHIFT      = SC_T_BITS - SC_GUARD;
  localparam int SC_WIDTH      = SC_T_BITS + SC_Y_WIDTH;

  localparam int CS_WIDTH      = SC_Y_WIDTH;
  localparam int T12_B_WIDTH   = 17;
  localparam int T12_WIDTH     = SC_DATA_FRAC + 18;
  localparam int ROT_WIDTH     = CS_WIDTH;
  localparam int PHI_WIDTH     = CS_FRAC + 2;
  localparam int C_SHIFT       = 2 * SC_DATA_FRAC - CS_FRAC;
  localparam int ROT_SUM_WIDTH = C_SHIFT + PHI_WIDTH;
  localparam int DIAG_SHIFT    = CS_FRAC + 1;

  // ==========================================================================
  // Carry-save arithmetic
  // ==========================================================================

  localparam int WORD_WIDTH = 48;
  localparam int MAX_ROWS   = ROT_WIDTH + 3;

  typedef logic [WORD_WIDTH-1:0] word_t;
  typedef word_t                 rows_t [MAX_ROWS];

  typedef struct packed {
    word_t sum;
    word_t carry;
  } redundant_t;

  typedef struct packed {
    word_t generated;
    word_t propagated;
  } span_t;

  // Partial products of a signed a and a signed or unsigned b. Each product
  // bit of negative weight is inverted and its weight is subtracted once in
  // row b_width, so no row is sign-extended.
  function automatic rows_t partial_products(input word_t a, input int a_width,
                                             input word_t b, input int b_width,
                                             input logic b_signed);
    rows_t rows;
    word_t correction;
    logic  invert;

    rows = '{default: '0};
    correction = '0;
    for (int row = 0; row < b_width; row++) begin
      for (int bit_index = 0; bit_index < a_width; bit_index++) begin
        invert = (bit_index == a_width - 1) != (b_signed && row == b_width - 1);
        rows[row][row + bit_index] = invert ^ (a[bit_index] & b[row]);
        if (invert) begin
          correction = correction - (word_t'(1) << (row + bit_index));
        end
      end
    end
    rows[b_width] = correction;
    return rows;
  endfunction

  // Wallace tree of full adders down to a sum and a carry word
  function automatic redundant_t compress(input rows_t rows_in, input int count_in);
    rows_t rows;
    int    count;
    int    next;
    word_t x;
    word_t y;
    word_t z;

    rows = rows_in;
    count = count_in;
    while (count > 2) begin
      next = 0;
      for (int first = 0; first + 2 < count; first += 3) begin
        x = rows[first];
        y = rows[first + 1];
        z = rows[first + 2];
        rows[next] = x ^ y ^ z;
        rows[next + 1] = ((x & y) | (x & z) | (y & z)) << 1;
        next += 2;
      end
      for (int rest = count - count % 3; rest < count; rest++) begin
        rows[next] = rows[rest];
        next++;
      end
      count = next;
    end
    return '{sum: rows[0], carry: rows[1]};
  endfunction

  // Carry-propagate adders are Kogge-Stone trees cut after the spans of eight
  // bits. Each adder keeps its span terms as a net, because synthesis would
  // otherwise fold the prefix tree into a ripple chain when it maps for area.
  function automatic span_t span_terms(input word_t x, input word_t y, input logic carry_in);
    word_t generated;
    word_t propagated;

    generated = x & y;
    propagated = x ^ y;
    generated[0] = generated[0] | (propagated[0] & carry_in);
    for (int distance = 1; distance < 8; distance *= 2) begin
      generated = generated | (propagated & (generated << distance));
      propagated = propagated & (propagated << distance);
    end
    return '{generated: generated, propagated: propagated};
  endfunction

  function automatic word_t span_add(input word_t x, input word_t y, input logic carry_in,
                                     input span_t span);
    word_t generated;
    word_t propagated;

    generated = span.generated;
    propagated = span.propagated;
    for (int distance = 8; distance < WORD_WIDTH; distance *= 2) begin
      generated = generated | (propagated & (generated << distance));
      propagated = propagated & (propagated << distance);
    end
    return x ^ y ^ {generated[WORD_WIDTH-2:0], carry_in};
  endfunction

  // ==========================================================================
  // Stage valid bits
  // ==========================================================================

  logic [LAST_STAGE:1] stage;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage <= '0;
      out_valid <= 1'b0;
    end else begin
      stage <= {stage[LAST_STAGE-1:1], in_valid};
      out_valid <= stage[LAST_STAGE];
    end
  end

  // ==========================================================================
  // Pass-through banks
  // ==========================================================================

  // One bank every four stages carries what the rotation needs. The banks load
  // on stage bits that no datapath select uses. t13 has the sign of t23_re
  // applied from stage 4 on.
  typedef struct packed {
    logic signed [15:0] t11;
    logic signed [15:0] t23_im;
    logic signed [15:0] t12_re;
    logic signed [15:0] t12_im;
    logic signed [16:0] t13_re;
    logic signed [16:0] t13_im;
    logic signed [16:0] x;
    logic        [16:0] abs_y;
    logic signed [16:0] base;
    logic               swap;
    logic               negative_x;
  } pass_t;

  // The last bank drops the fields that are used up by stage 19
  typedef struct packed {
    logic signed [15:0] t11;
    logic signed [15:0] t23_im;
    logic signed [15:0] t12_im;
    logic signed [16:0] t13_im;
    logic signed [16:0] x;
    logic        [16:0] abs_y;
    logic signed [16:0] base;
  } rotate_t;

  logic signed [15:0] in_t11;
  logic signed [15:0] in_t23_im;
  logic signed [15:0] in_t12_re;
  logic signed [15:0] in_t12_im;
  logic signed [15:0] in_t13_re;
  logic signed [15:0] in_t13_im;

  pass_t   pass_in;
  pass_t   pass_1;
  pass_t   pass_2;
  pass_t   pass_3;

  // swap is used up at stage 13, so synthesis drops its flop in this bank
  /* verilator lint_off UNUSEDSIGNAL */
  pass_t   pass_4;
  /* verilator lint_on UNUSEDSIGNAL */

  rotate_t pass_5;

  logic clk_input;

  bpde_clock_gate u_gate_input (
    .clk         (clk),
    .enable      (in_valid),
    .test_enable (scan_en),
    .gclk        (clk_input)
  );

  always_ff @(posedge clk_input) begin
    in_t11 <= t11;
    in_t23_im <= t23_im;
    in_t12_re <= t12_re;
    in_t12_im <= t12_im;
    in_t13_re <= t13_re;
    in_t13_im <= t13_im;
  end

  // Stage 3 also clocks the linear term's sum and carry words
  logic clk_stage_3;
  logic clk_stage_7;
  logic clk_stage_11;
  logic clk_stage_15;
  logic clk_stage_19;

  bpde_clock_gate u_gate_stage_3 (
    .clk         (clk),
    .enable      (stage[3]),
    .test_enable (scan_en),
    .gclk        (clk_stage_3)
  );

  bpde_clock_gate u_gate_stage_7 (
    .clk         (clk),
    .enable      (stage[7]),
    .test_enable (scan_en),
    .gclk        (clk_stage_7)
  );

  bpde_clock_gate u_gate_stage_11 (
    .clk         (clk),
    .enable      (stage[11]),
    .test_enable (scan_en),
    .gclk        (clk_stage_11)
  );

  bpde_clock_gate u_gate_stage_15 (
    .clk         (clk),
    .enable      (stage[15]),
    .test_enable (scan_en),
    .gclk        (clk_stage_15)
  );

  bpde_clock_gate u_gate_stage_19 (
    .clk         (clk),
    .enable      (stage[19]),
    .test_enable (scan_en),
    .gclk        (clk_stage_19)
  );

  always_ff @(posedge clk_stage_3) begin
    pass_1 <= pass_in;
  end

  always_ff @(posedge clk_stage_7) begin
    pass_2 <= pass_1;
  end

  always_ff @(posedge clk_stage_11) begin
    pass_3 <= pass_2;
  end

  always_ff @(posedge clk_stage_15) begin
    pass_4 <= pass_3;
  end

  always_ff @(posedge clk_stage_19) begin
    pass_5.t11 <= pass_4.t11;
    pass_5.t23_im <= pass_4.t23_im;
    pass_5.t12_im <= pass_4.t12_im;
    pass_5.t13_im <= pass_4.t13_im;
    pass_5.x <= pass_4.x;
    pass_5.abs_y <= pass_4.abs_y;
    pass_5.base <= pass_4.base;
  end

  // ==========================================================================
  // Stage 0: input registers
  // ==========================================================================

  // The inputs come over long wires from the broadcast registers, so the
  // octant logic starts from a register
  logic signed [15:0] in_t22;
  logic signed [15:0] in_t33;
  logic signed [15:0] in_t23_re;

  always_ff @(posedge clk_input) begin
    in_t22 <= t22;
    in_t33 <= t33;
    in_t23_re <= t23_re;
  end

  // ==========================================================================
  // Stage 1: octant
  // ==========================================================================

  // x and -x are formed side by side. |y| > |x| is the sign of x - |y| or of
  // -x - |y|, each a sum of three terms taken straight from the input
  // registers. The term -|y| is 2 t23_re, or its complement plus one.
  (* keep *) span_t x_span;
  (* keep *) span_t x_negated_span;
  (* keep *) span_t y_negated_span;
  (* keep *) span_t x_minus_y_span;
  (* keep *) span_t x_negated_minus_y_span;

  /* verilator lint_off UNUSEDSIGNAL */
  word_t              x_word;
  word_t              x_negated_word;
  word_t              y_negated_word;
  word_t              x_minus_y_word;
  word_t              x_negated_minus_y_word;
  redundant_t         x_minus_y_tree;
  redundant_t         x_negated_minus_y_tree;
  /* verilator lint_on UNUSEDSIGNAL */

  logic        [16:0] t22_wide;
  logic        [16:0] t33_wide;
  logic        [16:0] t22_inverted;
  logic        [16:0] t33_inverted;
  logic        [15:0] t23_re_inverted;
  logic        [17:0] y_term;
  logic               y_positive;
  rows_t              x_minus_y_rows;
  rows_t              x_negated_minus_y_rows;
  logic signed [16:0] x;
  logic        [15:0] abs_x;
  logic        [15:0] abs_t23_re;
  logic        [16:0] abs_y;
  logic               swap;
  logic        [16:0] either;
  logic        [4:0]  shift;

  assign t22_wide = 17'(in_t22);
  assign t33_wide = 17'(in_t33);
  assign t22_inverted = ~t22_wide;
  assign t33_inverted = ~t33_wide;
  assign t23_re_inverted = ~in_t23_re;

  assign x_span = span_terms(word_t'(t22_wide), word_t'(t33_inverted), 1'b1);
  assign x_word = span_add(word_t'(t22_wide), word_t'(t33_inverted), 1'b1, x_span);
  assign x_negated_span = span_terms(word_t'(t33_wide), word_t'(t22_inverted), 1'b1);
  assign x_negated_word = span_add(word_t'(t33_wide), word_t'(t22_inverted), 1'b1, x_negated_span);
  assign y_negated_span = span_terms(word_t'(t23_re_inverted), '0, 1'b1);
  assign y_negated_word = span_add(word_t'(t23_re_inverted), '0, 1'b1, y_negated_span);

  assign x = x_word[16:0];
  assign abs_x = x[16] ? x_negated_word[15:0] : x_word[15:0];
  assign abs_t23_re = in_t23_re[15] ? y_negated_word[15:0] : in_t23_re;
  assign abs_y = {abs_t23_re, 1'b0};

  // Each three-term sum carries two ones: the carry-in and the spare low bit
  // of the carry word, which holds the one of -|y| when t23_re >= 0
  assign y_positive = !in_t23_re[15];
  assign y_term = {in_t23_re[15], in_t23_re, 1'b0} ^ {18{y_positive}};

  always_comb begin
    x_minus_y_rows = '{default: '0};
    x_minus_y_rows[0] = word_t'({t22_wide[16], t22_wide});
    x_minus_y_rows[1] = word_t'({t33_inverted[16], t33_inverted});
    x_minus_y_rows[2] = word_t'(y_term);
    x_minus_y_tree = compress(x_minus_y_rows, 3);
    x_minus_y_tree.carry[0] = y_positive;

    x_negated_minus_y_rows = '{default: '0};
    x_negated_minus_y_rows[0] = word_t'({t33_wide[16], t33_wide});
    x_negated_minus_y_rows[1] = word_t'({t22_inverted[16], t22_inverted});
    x_negated_minus_y_rows[2] = word_t'(y_term);
    x_negated_minus_y_tree = compress(x_negated_minus_y_rows, 3);
    x_negated_minus_y_tree.carry[0] = y_positive;
  end

  assign x_minus_y_span = span_terms(word_t'(x_minus_y_tree.sum[17:0]),
                                     word_t'(x_minus_y_tree.carry[17:0]), 1'b1);
  assign x_minus_y_word = span_add(word_t'(x_minus_y_tree.sum[17:0]),
                                   word_t'(x_minus_y_tree.carry[17:0]), 1'b1, x_minus_y_span);
  assign x_negated_minus_y_span = span_terms(word_t'(x_negated_minus_y_tree.sum[17:0]),
                                             word_t'(x_negated_minus_y_tree.carry[17:0]), 1'b1);
  assign x_negated_minus_y_word = span_add(word_t'(x_negated_minus_y_tree.sum[17:0]),
                                           word_t'(x_negated_minus_y_tree.carry[17:0]), 1'b1,
                                           x_negated_minus_y_span);
  assign swap = x[16] ? x_negated_minus_y_word[17] : x_minus_y_word[17];

  // The leading one of |x| | |y| is that of the major operand
  assign either = abs_y | 17'(abs_x);

  always_comb begin
    shift = 5'd16;
    for (int bit_index = 0; bit_index < 17; bit_index++) begin
      if (either[bit_index]) begin
        shift = 5'(16 - bit_index);
      end
    end
  end

  logic        [15:0] abs_x_q;
  logic        [16:0] abs_y_q;
  logic               swap_q;
  logic        [4:0]  shift_q;
  logic signed [16:0] x_q;
  logic signed [16:0] base_q;

  logic clk_stage_1;

  bpde_clock_gate u_gate_stage_1 (
    .clk         (clk),
    .enable      (stage[1]),
    .test_enable (scan_en),
    .gclk        (clk_stage_1)
  );

  // base is t22 + t33 + 1, so that the diagonal sum starts from base << 20
  always_ff @(posedge clk_stage_1) begin
    abs_x_q <= abs_x;
    abs_y_q <= abs_y;
    swap_q <= swap;
    shift_q <= shift;
    x_q <= x;
    base_q <= in_t22 + in_t33 + 17'sd1;
  end

  // t13 takes the sign of t23_re on its way into the first bank
  assign pass_in.t11 = in_t11;
  assign pass_in.t23_im = in_t23_im;
  assign pass_in.t12_re = in_t12_re;
  assign pass_in.t12_im = in_t12_im;
  assign pass_in.t13_re = in_t23_re[15] ? -17'(in_t13_re) : 17'(in_t13_re);
  assign pass_in.t13_im = in_t23_re[15] ? -17'(in_t13_im) : 17'(in_t13_im);
  assign pass_in.x = x_q;
  assign pass_in.abs_y = abs_y_q;
  assign pass_in.base = base_q;
  assign pass_in.swap = swap_q;
  assign pass_in.negative_x = x_q[16];

  // ==========================================================================
  // Stage 2: normalization and reciprocal table
  // ==========================================================================

  // The leading one of the normalized major operand is implied
  logic [16:0]                         major;
  logic [15:0]                         minor;
  logic [NORM_FRAC-1:0]                major_fraction;
  logic [NORM_WIDTH-1:0]               minor_norm;
  logic [REC_INDEX_BITS-1:0]           rec_index;
  logic [REC_T_BITS-1:0]               rec_t;

  assign major = swap_q ? abs_y_q : 17'(abs_x_q);
  assign minor = swap_q ? abs_x_q : abs_y_q[15:0];
  assign major_fraction = NORM_FRAC'(major << shift_q);
  assign minor_norm = NORM_WIDTH'(minor) << shift_q;
  assign rec_index = major_fraction[NORM_FRAC-1 -: REC_INDEX_BITS];
  assign rec_t = major_fraction[REC_T_BITS-1:0];

  logic signed [REC_A2_WIDTH-1:0]      linear_a;
  logic [REC_T_BITS-1:0]               linear_b;
  logic signed [REC_A1_WIDTH-1:0]      linear_addend;
  logic [NORM_WIDTH-1:0]               minor_norm_q;
  logic [REC_T_BITS-1:0]               rec_t_q;
  logic signed [REC_A0_WIDTH-1:0]      rec_a0_q;

  logic clk_stage_2;

  bpde_clock_gate u_gate_stage_2 (
    .clk         (clk),
    .enable      (stage[2]),
    .test_enable (scan_en),
    .gclk        (clk_stage_2)
  );

  always_ff @(posedge clk_stage_2) begin
    linear_a <= recip_a2(rec_index);
    linear_b <= rec_t;
    linear_addend <= recip_a1(rec_index);
    minor_norm_q <= minor_norm;
    rec_t_q <= rec_t;
    rec_a0_q <= recip_a0(rec_index);
  end

  // ==========================================================================
  // Stages 3 and 4: reciprocal linear term (multiplier U0)
  // ==========================================================================

  // Cycle 3: a2 t + a1, aligned so that y1 is the sum shifted right. The
  // quotient chain needs three dependent products, which one multiplier
  // cannot serve every four cycles, so this short product has its own.
  rows_t                               linear_rows;
  redundant_t                          linear_tree;
  logic [LINEAR_WIDTH-1:0]             linear_sum;
  logic [LINEAR_WIDTH-1:0]             linear_carry;
  (* keep *) span_t                    linear_span;
  logic signed [REC_Y1_WIDTH-1:0]      rec_y1;

  /* verilator lint_off UNUSEDSIGNAL */
  word_t                               linear_total;
  /* verilator lint_on UNUSEDSIGNAL */

  always_comb begin
    linear_rows = partial_products(word_t'(linear_a), REC_A2_WIDTH,
                                   word_t'(linear_b), REC_T_BITS, 1'b0);
    linear_rows[REC_T_BITS + 1] = word_t'(linear_addend) << REC_T_BITS;
    linear_tree = compress(linear_rows, REC_T_BITS + 2);
  end

  always_ff @(posedge clk_stage_3) begin
    linear_sum <= linear_tree.sum[LINEAR_WIDTH-1:0];
    linear_carry <= linear_tree.carry[LINEAR_WIDTH-1:0];
  end

  assign linear_span = span_terms(word_t'(linear_sum), word_t'(linear_carry), 1'b0);
  assign linear_total = span_add(word_t'(linear_sum), word_t'(linear_carry), 1'b0, linear_span);
  assign rec_y1 = linear_total[LINEAR_WIDTH-1:LINEAR_SHIFT];

  // ==========================================================================
  // Stages 5 to 8: reciprocal and quotient (multiplier U1)
  // ==========================================================================

  // Cycle 5: y1 t + a0, so the shifted sum is the reciprocal itself.
  // Cycle 7: minor times the reciprocal. This equals minor (y1 t >> 11) plus
  // minor a0 << 2, the quotient sum of the model, in one product.
  logic signed [REC_A_WIDTH-1:0]       rec_a;
  logic [REC_B_WIDTH-1:0]              rec_b;
  logic signed [REC_A0_WIDTH-1:0]      rec_addend;
  rows_t                               rec_rows;
  redundant_t                          rec_tree;
  logic [REC_WIDTH-1:0]                rec_sum;
  logic [REC_WIDTH-1:0]                rec_carry;
  (* keep *) span_t                    rec_span;
  logic [RECIP_WIDTH-1:0]              recip;

  /* verilator lint_off UNUSEDSIGNAL */
  word_t                               rec_total;
  /* verilator lint_on UNUSEDSIGNAL */

  always_comb begin
    rec_rows = partial_products(word_t'(rec_a), REC_A_WIDTH, word_t'(rec_b), REC_B_WIDTH, 1'b0);
    rec_rows[REC_B_WIDTH + 1] = word_t'(rec_addend) << (REC_GUARD + REC_T_BITS);
    rec_tree = compress(rec_rows, REC_B_WIDTH + 2);
  end

  assign rec_span = span_terms(word_t'(rec_sum), word_t'(rec_carry), 1'b0);
  assign rec_total = span_add(word_t'(rec_sum), word_t'(rec_carry), 1'b0, rec_span);
  assign recip = rec_total[REC_T_BITS +: RECIP_WIDTH];

  logic clk_reciprocal_operand;
  logic clk_reciprocal_product;

  bpde_clock_gate u_gate_reciprocal_operand (
    .clk         (clk),
    .enable      (stage[4] | stage[6]),
    .test_enable (scan_en),
    .gclk        (clk_reciprocal_operand)
  );

  bpde_clock_gate u_gate_reciprocal_product (
    .clk         (clk),
    .enable      (stage[5] | stage[7]),
    .test_enable (scan_en),
    .gclk        (clk_reciprocal_product)
  );

  always_ff @(posedge clk_reciprocal_operand) begin
    if (stage[4]) begin
      rec_a <= REC_A_WIDTH'(rec_y1);
      rec_b <= REC_B_WIDTH'(rec_t_q);
      rec_addend <= rec_a0_q;
    end else begin
      rec_a <= REC_A_WIDTH'(recip);
      rec_b <= minor_norm_q;
      rec_addend <= '0;
    end
  end

  always_ff @(posedge clk_reciprocal_product) begin
    rec_sum <= rec_tree.sum[REC_WIDTH-1:0];
    rec_carry <= rec_tree.carry[REC_WIDTH-1:0];
  end

  // ==========================================================================
  // Stage 8: quotient and arctangent table
  // ==========================================================================

  logic                                q_overflow;
  logic [Q_FRAC-1:0]                   q;
  logic [ATN_INDEX_BITS-1:0]           atn_index;
  logic [ATN_T_BITS-1:0]               atn_t;

  assign q_overflow = rec_total[REC_WIDTH-1];
  assign q = q_overflow ? '1 : rec_total[Q_SHIFT +: Q_FRAC];
  assign atn_index = q[Q_FRAC-1 -: ATN_INDEX_BITS];
  assign atn_t = q[ATN_T_BITS-1:0];

  // ==========================================================================
  // Stages 9 to 12: arctangent (multiplier U2)
  // ==========================================================================

  // Cycle 9: a2 t + a1. Cycle 11: y1 t + a0. The addend register holds a1,
  // or a0 doubled, so that both share one alignment.
  logic signed [ATN_A_WIDTH-1:0]       atn_a;
  logic [ATN_B_WIDTH-1:0]              atn_b;
  logic signed [ATN_A0_WIDTH:0]        atn_addend;
  logic signed [ATN_A0_WIDTH-1:0]      atn_a0_q;
  rows_t                               atn_rows;
  redundant_t                          atn_tree;
  logic [ATN_WIDTH-1:0]                atn_sum;
  logic [ATN_WIDTH-1:0]                atn_carry;
  (* keep *) span_t                    atn_span;
  logic signed [ATN_Y1_WIDTH-1:0]      atn_y1;
  logic [ALPHA_WIDTH-1:0]              alpha_q;

  /* verilator lint_off UNUSEDSIGNAL */
  word_t                               atn_total;
  /* verilator lint_on UNUSEDSIGNAL */

  always_comb begin
    atn_rows = partial_products(word_t'(atn_a), ATN_A_WIDTH, word_t'(atn_b), ATN_B_WIDTH, 1'b0);
    atn_rows[ATN_B_WIDTH + 1] = word_t'(atn_addend) << ATN_T_BITS;
    atn_tree = compress(atn_rows, ATN_B_WIDTH + 2);
  end

  assign atn_span = span_terms(word_t'(atn_sum), word_t'(atn_carry), 1'b0);
  assign atn_total = span_add(word_t'(atn_sum), word_t'(atn_carry), 1'b0, atn_span);
  assign atn_y1 = atn_total[ATN_SHIFT +: ATN_Y1_WIDTH];

  logic clk_stage_8;
  logic clk_arctangent_operand;
  logic clk_arctangent_product;
  logic clk_stage_12;

  bpde_clock_gate u_gate_stage_8 (
    .clk         (clk),
    .enable      (stage[8]),
    .test_enable (scan_en),
    .gclk        (clk_stage_8)
  );

  bpde_clock_gate u_gate_arctangent_operand (
    .clk         (clk),
    .enable      (stage[8] | stage[10]),
    .test_enable (scan_en),
    .gclk        (clk_arctangent_operand)
  );

  bpde_clock_gate u_gate_arctangent_product (
    .clk         (clk),
    .enable      (stage[9] | stage[11]),
    .test_enable (scan_en),
    .gclk        (clk_arctangent_product)
  );

  bpde_clock_gate u_gate_stage_12 (
    .clk         (clk),
    .enable      (stage[12]),
    .test_enable (scan_en),
    .gclk        (clk_stage_12)
  );

  always_ff @(posedge clk_stage_8) begin
    atn_b <= atn_t;
    atn_a0_q <= atan_a0(atn_index);
  end

  always_ff @(posedge clk_arctangent_operand) begin
    if (stage[8]) begin
      atn_a <= ATN_A_WIDTH'(atan_a2(atn_index));
      atn_addend <= (ATN_A0_WIDTH+1)'(atan_a1(atn_index));
    end else begin
      atn_a <= atn_y1;
      atn_addend <= {atn_a0_q, 1'b0};
    end
  end

  always_ff @(posedge clk_arctangent_product) begin
    atn_sum <= atn_tree.sum[ATN_WIDTH-1:0];
    atn_carry <= atn_tree.carry[ATN_WIDTH-1:0];
  end

  // The coefficient generator checks that alpha stays within [0, 1/8 turn]
  // for every q, so no clamp is needed
  always_ff @(posedge clk_stage_12) begin
    alpha_q <= atn_total[ATN_T_BITS +: ALPHA_WIDTH];
  end

  // ==========================================================================
  // Stage 13: half angle and sine/cosine table
  // ==========================================================================

  // g = alpha / 2, or 1/8 - alpha / 2 when |y| > |x|
  (* keep *) span_t                    g_span;
  logic [ALPHA_WIDTH:0]                g_addend;
  logic [G_WIDTH-1:0]                  g;
  logic [SC_INDEX_BITS-1:0]            sc_index;
  logic [SC_T_BITS-1:0]                sc_t;

  /* verilator lint_off UNUSEDSIGNAL */
  word_t                               g_full;
  /* verilator lint_on UNUSEDSIGNAL */

  assign g_addend = {1'b0, alpha_q} ^ {(ALPHA_WIDTH+1){pass_3.swap}};
  assign g_span = span_terms(word_t'({pass_3.swap, ALPHA_WIDTH'(0)}), word_t'(g_addend),
                             pass_3.swap);
  assign g_full = span_add(word_t'({pass_3.swap, ALPHA_WIDTH'(0)}), word_t'(g_addend),
                           pass_3.swap, g_span);
  assign g = g_full[G_SHIFT +: G_WIDTH];
  assign sc_index = SC_INDEX_BITS'(g >> SC_T_BITS);
  assign sc_t = g[SC_T_BITS-1:0];

  // ==========================================================================
  // Stages 14 to 18: sine and cosine (multiplier U3)
  // ==========================================================================

  // Cycle 14: sine a2 t + a1. 15: cosine a2 t + a1. 16: sine y1 t + a0.
  // 17: cosine y1 t + a0.
  logic signed [SC_A2_WIDTH-1:0]       cos_a2_q;
  logic signed [SC_A1_WIDTH-1:0]       cos_a1_q;
  logic signed [SC_A0_WIDTH-1:0]       sin_a0_q;
  logic signed [SC_A0_WIDTH-1:0]       cos_a0_q;
  logic signed [SC_A_WIDTH-1:0]        sc_a;
  logic [SC_B_WIDTH-1:0]               sc_b;
  logic signed [SC_A0_WIDTH-1:0]       sc_addend;
  rows_t                               sc_rows;
  redundant_t                          sc_tree;
  logic [SC_WIDTH-1:0]                 sc_sum;
  logic [SC_WIDTH-1:0]                 sc_carry;
  (* keep *) span_t                    sc_span;
  logic signed [SC_Y_WIDTH-1:0]        sc_y;
  logic signed [SC_Y_WIDTH-1:0]        sin_q;

  /* verilator lint_off UNUSEDSIGNAL */
  word_t                               sc_total;
  /* verilator lint_on UNUSEDSIGNAL */

  always_comb begin
    sc_rows = partial_products(word_t'(sc_a), SC_A_WIDTH, word_t'(sc_b), SC_B_WIDTH, 1'b0);
    sc_rows[SC_B_WIDTH + 1] = word_t'(sc_addend) << SC_SHIFT;
    sc_tree = compress(sc_rows, SC_B_WIDTH + 2);
  end

  assign sc_span = span_terms(word_t'(sc_sum), word_t'(sc_carry), 1'b0);
  assign sc_total = span_add(word_t'(sc_sum), word_t'(sc_carry), 1'b0, sc_span);
  assign sc_y = sc_total[SC_T_BITS +: SC_Y_WIDTH];

  logic clk_stage_13;
  logic clk_sine_cosine_operand;
  logic clk_sine_cosine_product;
  logic clk_stage_17;

  bpde_clock_gate u_gate_stage_13 (
    .clk         (clk),
    .enable      (stage[13]),
    .test_enable (scan_en),
    .gclk        (clk_stage_13)
  );

  bpde_clock_gate u_gate_sine_cosine_operand (
    .clk         (clk),
    .enable      (|stage[16:13]),
    .test_enable (scan_en),
    .gclk        (clk_sine_cosine_operand)
  );

  bpde_clock_gate u_gate_sine_cosine_product (
    .clk         (clk),
    .enable      (|stage[17:14]),
    .test_enable (scan_en),
    .gclk        (clk_sine_cosine_product)
  );

  bpde_clock_gate u_gate_stage_17 (
    .clk         (clk),
    .enable      (stage[17]),
    .test_enable (scan_en),
    .gclk        (clk_stage_17)
  );

  always_ff @(posedge clk_stage_13) begin
    cos_a2_q <= cos_a2(sc_index);
    cos_a1_q <= cos_a1(sc_index);
    sin_a0_q <= sin_a0(sc_index);
    cos_a0_q <= cos_a0(sc_index);
    sc_b <= sc_t;
  end

  always_ff @(posedge clk_sine_cosine_operand) begin
    if (stage[13]) begin
      sc_a <= SC_A_WIDTH'(sin_a2(sc_index));
      sc_addend <= SC_A0_WIDTH'(sin_a1(sc_index));
    end else if (stage[14]) begin
      sc_a <= SC_A_WIDTH'(cos_a2_q);
      sc_addend <= SC_A0_WIDTH'(cos_a1_q);
    end else if (stage[15]) begin
      sc_a <= SC_A_WIDTH'(sc_y);
      sc_addend <= sin_a0_q;
    end else begin
      sc_a <= SC_A_WIDTH'(sc_y);
      sc_addend <= cos_a0_q;
    end
  end

  always_ff @(posedge clk_sine_cosine_product) begin
    sc_sum <= sc_tree.sum[SC_WIDTH-1:0];
    sc_carry <= sc_tree.carry[SC_WIDTH-1:0];
  end

  always_ff @(posedge clk_stage_17) begin
    sin_q <= sc_y;
  end

  // x < 0 exchanges sine and cosine of the half angle
  logic signed [CS_WIDTH-1:0]          c;
  logic signed [CS_WIDTH-1:0]          s;
  logic signed [CS_WIDTH-1:0]          c_q;
  logic signed [CS_WIDTH-1:0]          s_q;

  assign c = pass_4.negative_x ? sin_q : sc_y;
  assign s = pass_4.negative_x ? sc_y : sin_q;

  logic clk_stage_18;

  bpde_clock_gate u_gate_stage_18 (
    .clk         (clk),
    .enable      (stage[18]),
    .test_enable (scan_en),
    .gclk        (clk_stage_18)
  );

  always_ff @(posedge clk_stage_18) begin
    c_q <= c;
    s_q <= s;
  end

  // ==========================================================================
  // Stages 19 to 23: off-diagonal rotation (multiplier R1)
  // ==========================================================================

  // Cycle 19: c t12_re plus one half. 20: s t13_re plus the first sum.
  // Cycles 21 and 22 do the same for the imaginary parts.
  logic signed [CS_WIDTH-1:0]          t12_a;
  logic signed [T12_B_WIDTH-1:0]       t12_b;
  logic                                t12_accumulate;
  rows_t                               t12_rows;
  redundant_t                          t12_tree;
  logic [T12_WIDTH-1:0]                t12_sum;
  logic [T12_WIDTH-1:0]                t12_carry;
  (* keep *) span_t                    t12_span;
  logic signed [17:0]                  t12_rounded;
  logic signed [17:0]                  t12_re_q;

  /* verilator lint_off UNUSEDSIGNAL */
  word_t                               t12_total;
  /* verilator lint_on UNUSEDSIGNAL */

  always_comb begin
    t12_rows = partial_products(word_t'(t12_a), CS_WIDTH, word_t'(t12_b), T12_B_WIDTH, 1'b1);
    t12_rows[T12_B_WIDTH + 1] = t12_accumulate ? word_t'(t12_sum)
                                               : word_t'(1) << (SC_DATA_FRAC - 1);
    t12_rows[T12_B_WIDTH + 2] = t12_accumulate ? word_t'(t12_carry) : '0;
    t12_tree = compress(t12_rows, T12_B_WIDTH + 3);
  end

  assign t12_span = span_terms(word_t'(t12_sum), word_t'(t12_carry), 1'b0);
  assign t12_total = span_add(word_t'(t12_sum), word_t'(t12_carry), 1'b0, t12_span);
  assign t12_rounded = t12_total[SC_DATA_FRAC +: 18];

  // Both rotation multipliers share the operand and result clocks
  logic clk_rotation_operand;
  logic clk_rotation_product;
  logic clk_stage_21;

  bpde_clock_gate u_gate_rotation_operand (
    .clk         (clk),
    .enable      (|stage[21:18]),
    .test_enable (scan_en),
    .gclk        (clk_rotation_operand)
  );

  bpde_clock_gate u_gate_rotation_product (
    .clk         (clk),
    .enable      (|stage[22:19]),
    .test_enable (scan_en),
    .gclk        (clk_rotation_product)
  );

  bpde_clock_gate u_gate_stage_21 (
    .clk         (clk),
    .enable      (stage[21]),
    .test_enable (scan_en),
    .gclk        (clk_stage_21)
  );

  always_ff @(posedge clk_rotation_operand) begin
    if (stage[18]) begin
      t12_a <= c;
      t12_b <= T12_B_WIDTH'(pass_4.t12_re);
    end else if (stage[19]) begin
      t12_a <= s_q;
      t12_b <= pass_4.t13_re;
    end else if (stage[20]) begin
      t12_a <= c_q;
      t12_b <= T12_B_WIDTH'(pass_5.t12_im);
    end else begin
      t12_a <= s_q;
      t12_b <= pass_5.t13_im;
    end
  end

  // A select register of its own keeps the feedback rows off the valid chain
  always_ff @(posedge clk) begin
    t12_accumulate <= stage[19] || stage[21];
  end

  always_ff @(posedge clk_rotation_product) begin
    t12_sum <= t12_tree.sum[T12_WIDTH-1:0];
    t12_carry <= t12_tree.carry[T12_WIDTH-1:0];
  end

  always_ff @(posedge clk_stage_21) begin
    t12_re_q <= t12_rounded;
  end

  // ==========================================================================
  // Stages 19 to 23: diagonal rotation (multiplier R2)
  // ==========================================================================

  // Cycle 19: c s. 20: (c + s)(c - s). 21: S |y| plus the base. 22: C x plus
  // the previous sum. t33r is the trace less t22r, so it comes from the
  // complement of the same sum and the pair rounds together.
  (* keep *) span_t                    rot_plus_span;
  (* keep *) span_t                    rot_minus_span;
  (* keep *) span_t                    rot_span;
  (* keep *) span_t                    t33_span;
  logic [ROT_WIDTH-1:0]                s_inverted;
  logic signed [ROT_WIDTH-1:0]         rot_a;
  logic signed [ROT_WIDTH-1:0]         rot_b;
  logic [ROT_SUM_WIDTH-1:0]            rot_addend;
  logic                                rot_accumulate;
  rows_t                               rot_rows;
  redundant_t                          rot_tree;
  logic [ROT_SUM_WIDTH-1:0]            rot_sum;
  logic [ROT_SUM_WIDTH-1:0]            rot_carry;
  word_t                               t33_sum;
  word_t                               t33_carry;
  logic signed [PHI_WIDTH-1:0]         cos_phi;
  logic signed [PHI_WIDTH-1:0]         sin_phi;

  /* verilator lint_off UNUSEDSIGNAL */
  word_t                               rot_plus;
  word_t                               rot_minus;
  word_t                               rot_total;
  word_t                               t33_total;
  word_t                               base_row;
  /* verilator lint_on UNUSEDSIGNAL */

  assign rot_plus_span = span_terms(word_t'(unsigned'(c_q)), word_t'(unsigned'(s_q)), 1'b0);
  assign rot_plus = span_add(word_t'(unsigned'(c_q)), word_t'(unsigned'(s_q)), 1'b0,
                             rot_plus_span);
  assign s_inverted = ~s_q;
  assign rot_minus_span = span_terms(word_t'(unsigned'(c_q)), word_t'(s_inverted), 1'b1);
  assign rot_minus = span_add(word_t'(unsigned'(c_q)), word_t'(s_inverted), 1'b1,
                              rot_minus_span);

  assign base_row = word_t'(pass_5.base) << CS_FRAC;

  always_comb begin
    rot_rows = partial_products(word_t'(rot_a), ROT_WIDTH, word_t'(rot_b), ROT_WIDTH, 1'b1);
    rot_rows[ROT_WIDTH + 1] = word_t'(rot_addend)
                            | (word_t'(rot_sum) & {WORD_WIDTH{rot_accumulate}});
    rot_rows[ROT_WIDTH + 2] = word_t'(rot_carry) & {WORD_WIDTH{rot_accumulate}};
    rot_tree = compress(rot_rows, ROT_WIDTH + 3);
  end

  assign rot_span = span_terms(word_t'(rot_sum), word_t'(rot_carry), 1'b0);
  assign rot_total = span_add(word_t'(rot_sum), word_t'(rot_carry), 1'b0, rot_span);
  assign sin_phi = rot_total[C_SHIFT - 1 +: PHI_WIDTH];
  assign cos_phi = rot_total[C_SHIFT +: PHI_WIDTH];

  // 2 base - 1 - (S + C) is 2 base + ~S + ~C + 1
  logic [ROT_SUM_WIDTH-1:0]            rot_sum_inverted;
  logic [ROT_SUM_WIDTH-1:0]            rot_carry_inverted;
  word_t                               twice_base;

  assign rot_sum_inverted = ~rot_sum;
  assign rot_carry_inverted = ~rot_carry;
  assign twice_base = base_row << 1;

  always_comb begin
    t33_sum = word_t'(rot_sum_inverted) ^ word_t'(rot_carry_inverted) ^ twice_base;
    t33_carry = ((word_t'(rot_sum_inverted) & word_t'(rot_carry_inverted))
               | (word_t'(rot_sum_inverted) & twice_base)
               | (word_t'(rot_carry_inverted) & twice_base)) << 1;
  end

  assign t33_span = span_terms(t33_sum, t33_carry, 1'b1);
  assign t33_total = span_add(t33_sum, t33_carry, 1'b1, t33_span);

  always_ff @(posedge clk_rotation_operand) begin
    if (stage[18]) begin
      rot_a <= c;
      rot_b <= s;
    end else if (stage[19]) begin
      rot_a <= rot_plus[ROT_WIDTH-1:0];
      rot_b <= rot_minus[ROT_WIDTH-1:0];
    end else if (stage[20]) begin
      rot_a <= ROT_WIDTH'(sin_phi);
      rot_b <= ROT_WIDTH'(pass_5.abs_y);
    end else begin
      rot_a <= ROT_WIDTH'(cos_phi);
      rot_b <= ROT_WIDTH'(pass_5.x);
    end

    // The base row is zero outside cycle 21, so it waits on no stage valid bit
    rot_addend <= stage[20] ? base_row[ROT_SUM_WIDTH-1:0] : '0;
  end

  // The feedback select is a register of its own for the same reason
  always_ff @(posedge clk) begin
    rot_accumulate <= stage[21];
  end

  always_ff @(posedge clk_rotation_product) begin
    rot_sum <= rot_tree.sum[ROT_SUM_WIDTH-1:0];
    rot_carry <= rot_tree.carry[ROT_SUM_WIDTH-1:0];
  end

  // ==========================================================================
  // Stage 23: outputs
  // ==========================================================================

  logic clk_stage_23;

  bpde_clock_gate u_gate_stage_23 (
    .clk         (clk),
    .enable      (stage[23]),
    .test_enable (scan_en),
    .gclk        (clk_stage_23)
  );

  always_ff @(posedge clk_stage_23) begin
    t11_o <= pass_5.t11;
    t23_im_o <= pass_5.t23_im;
    t22r <= rot_total[DIAG_SHIFT +: 18];
    t33r <= t33_total[DIAG_SHIFT +: 18];
    t12r_re <= t12_re_q;
    t12r_im <= t12_rounded;
  end

endmodule

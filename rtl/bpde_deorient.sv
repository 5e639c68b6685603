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
  // serves one pixel within a window of four cycles. Operands are registered
  // one cycle ahead of each multiply, and the adds follow in the next cycle.

  localparam int LAST_STAGE = 21;

  // ==========================================================================
  // Widths
  // ==========================================================================

  localparam int NORM_WIDTH   = 17;
  localparam int NORM_FRAC    = 16;

  localparam int REC_A_WIDTH  = REC_A0_WIDTH;
  localparam int REC_B_WIDTH  = NORM_WIDTH + 1;
  localparam int REC_P_WIDTH  = REC_A_WIDTH + REC_B_WIDTH;
  localparam int Q_FULL_WIDTH = REC_P_WIDTH + REC_GUARD + 1;
  localparam int Q_SHIFT      = NORM_FRAC + REC_DATA_FRAC - Q_FRAC;

  localparam int ATN_A_WIDTH  = ATN_Y1_WIDTH;
  localparam int ATN_B_WIDTH  = ATN_T_BITS + 1;
  localparam int ATN_P_WIDTH  = ATN_A_WIDTH + ATN_B_WIDTH;
  localparam int ALPHA_WIDTH  = ATN_DATA_FRAC - 2;
  localparam int ANGLE_FRAC   = ATN_DATA_FRAC + 1;
  localparam int G_SHIFT      = ANGLE_FRAC - G_FRAC;
  localparam int G_WIDTH      = G_FRAC - 2;

  localparam int SC_A_WIDTH   = SC_Y1_WIDTH;
  localparam int SC_B_WIDTH   = SC_T_BITS + 1;
  localparam int SC_P_WIDTH   = SC_A_WIDTH + SC_B_WIDTH;

  localparam int CS_WIDTH     = SC_Y_WIDTH;
  localparam int T12_P_WIDTH  = CS_WIDTH + 16;
  localparam int T12_WIDTH    = T12_P_WIDTH + 1;
  localparam int ROT_WIDTH    = CS_WIDTH;
  localparam int ROT_P_WIDTH  = 2 * ROT_WIDTH;
  localparam int PHI_WIDTH    = CS_FRAC + 2;
  localparam int C_SHIFT      = 2 * SC_DATA_FRAC - CS_FRAC;
  localparam int DIAG_WIDTH   = ROT_P_WIDTH + 2;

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

  // One bank every four stages carries the inputs that the rotation needs
  typedef struct packed {
    logic signed [15:0] t11;
    logic signed [15:0] t23_im;
    logic signed [15:0] t12_re;
    logic signed [15:0] t12_im;
    logic signed [15:0] t13_re;
    logic signed [15:0] t13_im;
    logic signed [16:0] x;
    logic signed [17:0] abs_y;
    logic signed [16:0] trace;
    logic               swap;
    logic               negative_x;
    logic               negative_y;
  } pass_t;

  // The last bank drops the fields that are used up by stage 16
  typedef struct packed {
    logic signed [15:0] t11;
    logic signed [15:0] t23_im;
    logic signed [15:0] t12_im;
    logic signed [15:0] t13_re;
    logic signed [15:0] t13_im;
    logic signed [16:0] x;
    logic signed [17:0] abs_y;
    logic signed [16:0] trace;
    logic               negative_y;
  } rotate_t;

  pass_t   pass_in;
  pass_t   pass_0;
  pass_t   pass_1;
  pass_t   pass_2;

  // swap is used up at stage 11, so synthesis drops its flop in this bank
  /* verilator lint_off UNUSEDSIGNAL */
  pass_t   pass_3;
  /* verilator lint_on UNUSEDSIGNAL */

  rotate_t pass_4;

  logic signed [15:0] last_t11;
  logic signed [15:0] last_t23_im;

  always_ff @(posedge clk) begin
    if (in_valid) begin
      pass_0 <= pass_in;
    end
    if (stage[4]) begin
      pass_1 <= pass_0;
    end
    if (stage[8]) begin
      pass_2 <= pass_1;
    end
    if (stage[12]) begin
      pass_3 <= pass_2;
    end
    if (stage[16]) begin
      pass_4.t11 <= pass_3.t11;
      pass_4.t23_im <= pass_3.t23_im;
      pass_4.t12_im <= pass_3.t12_im;
      pass_4.t13_re <= pass_3.t13_re;
      pass_4.t13_im <= pass_3.t13_im;
      pass_4.x <= pass_3.x;
      pass_4.abs_y <= pass_3.abs_y;
      pass_4.trace <= pass_3.trace;
      pass_4.negative_y <= pass_3.negative_y;
    end
    if (stage[20]) begin
      last_t11 <= pass_4.t11;
      last_t23_im <= pass_4.t23_im;
    end
  end

  // ==========================================================================
  // Stage 0: octant
  // ==========================================================================

  logic signed [16:0] x;
  logic signed [15:0] x_negated;
  logic        [15:0] abs_x;
  logic        [16:0] abs_y;
  logic        [15:0] abs_t23_re;
  logic               swap;
  logic        [16:0] major;
  logic        [15:0] minor;
  logic        [16:0] either;
  logic        [4:0]  shift;

  assign x = 17'(t22) - 17'(t33);
  assign x_negated = t33 - t22;
  assign abs_x = x[16] ? x_negated : x[15:0];
  assign abs_t23_re = t23_re[15] ? 16'(-t23_re) : t23_re;
  assign abs_y = {abs_t23_re, 1'b0};
  assign swap = abs_y > 17'(abs_x);
  assign major = swap ? abs_y : 17'(abs_x);
  assign minor = swap ? abs_x : abs_y[15:0];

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

  assign pass_in.t11 = t11;
  assign pass_in.t23_im = t23_im;
  assign pass_in.t12_re = t12_re;
  assign pass_in.t12_im = t12_im;
  assign pass_in.t13_re = t13_re;
  assign pass_in.t13_im = t13_im;
  assign pass_in.x = x;
  assign pass_in.abs_y = $signed({1'b0, abs_y});
  assign pass_in.trace = 17'(t22) + 17'(t33);
  assign pass_in.swap = swap;
  assign pass_in.negative_x = x[16];
  assign pass_in.negative_y = t23_re[15];

  logic [16:0] major_q;
  logic [15:0] minor_q;
  logic [4:0]  shift_q;

  always_ff @(posedge clk) begin
    if (in_valid) begin
      major_q <= major;
      minor_q <= minor;
      shift_q <= shift;
    end
  end

  // ==========================================================================
  // Stage 1: normalization and reciprocal table
  // ==========================================================================

  // The leading one of the normalized major operand is implied
  logic [NORM_FRAC-1:0]                major_fraction;
  logic [NORM_WIDTH-1:0]               minor_norm;
  logic [REC_INDEX_BITS-1:0]           rec_index;
  logic [REC_T_BITS-1:0]               rec_t;

  assign major_fraction = NORM_FRAC'(major_q << shift_q);
  assign minor_norm = NORM_WIDTH'(minor_q) << shift_q;
  assign rec_index = major_fraction[NORM_FRAC-1 -: REC_INDEX_BITS];
  assign rec_t = major_fraction[REC_T_BITS-1:0];

  logic [NORM_WIDTH-1:0]               minor_norm_q;
  logic [REC_T_BITS-1:0]               rec_t_q;
  logic signed [REC_A1_WIDTH-1:0]      rec_a1_q;
  logic signed [REC_A0_WIDTH-1:0]      rec_a0_q;

  always_ff @(posedge clk) begin
    if (stage[1]) begin
      minor_norm_q <= minor_norm;
      rec_t_q <= rec_t;
      rec_a1_q <= recip_a1(rec_index);
      rec_a0_q <= recip_a0(rec_index);
    end
  end

  // ==========================================================================
  // Stages 2 to 6: reciprocal and quotient (multiplier U1)
  // ==========================================================================

  // Cycle 2: a2 t. Cycle 3: minor a0. Cycle 4: y1 t. Cycle 5: minor times the
  // truncated y1 t, taken straight from the product register. The quotient is
  // minor (y1 t + a0) without forming the reciprocal itself.

  logic signed [REC_A_WIDTH-1:0]       rec_a;
  logic signed [REC_B_WIDTH-1:0]       rec_b;
  logic signed [REC_B_WIDTH-1:0]       rec_b_used;
  logic signed [REC_P_WIDTH-1:0]       rec_product;
  logic signed [REC_P_WIDTH-1:0]       rec_minor_a0;
  logic signed [REC_Y1_WIDTH-1:0]      rec_y1;
  logic signed [REC_Y1_WIDTH-1:0]      rec_step;

  /* verilator lint_off UNUSEDSIGNAL */
  logic signed [REC_P_WIDTH-1:0]       rec_y1_full;
  /* verilator lint_on UNUSEDSIGNAL */

  assign rec_y1_full = (rec_product >>> (REC_T_BITS - REC_GUARD))
                     + (REC_P_WIDTH'(rec_a1_q) <<< REC_GUARD);
  assign rec_y1 = rec_y1_full[REC_Y1_WIDTH-1:0];
  assign rec_step = REC_Y1_WIDTH'(rec_product >>> REC_T_BITS);
  assign rec_b_used = stage[5] ? REC_B_WIDTH'(rec_step) : rec_b;

  always_ff @(posedge clk) begin
    if (stage[1]) begin
      rec_a <= REC_A_WIDTH'(recip_a2(rec_index));
    end else if (stage[2]) begin
      rec_a <= rec_a0_q;
    end else if (stage[3]) begin
      rec_a <= REC_A_WIDTH'(rec_y1);
    end else begin
      rec_a <= REC_A_WIDTH'($signed({1'b0, minor_norm_q}));
    end

    if (stage[1]) begin
      rec_b <= REC_B_WIDTH'(rec_t);
    end else if (stage[3]) begin
      rec_b <= REC_B_WIDTH'(rec_t_q);
    end else begin
      rec_b <= REC_B_WIDTH'(minor_norm_q);
    end

    rec_product <= REC_P_WIDTH'(rec_a) * REC_P_WIDTH'(rec_b_used);

    if (stage[4]) begin
      rec_minor_a0 <= rec_product;
    end
  end

  // ==========================================================================
  // Stage 6: quotient and arctangent table
  // ==========================================================================

  logic signed [Q_FULL_WIDTH-1:0]      q_full;
  logic                                q_overflow;
  logic [Q_FRAC-1:0]                   q;
  logic [ATN_INDEX_BITS-1:0]           atn_index;
  logic [ATN_T_BITS-1:0]               atn_t;

  /* verilator lint_off UNUSEDSIGNAL */
  logic signed [Q_FULL_WIDTH-1:0]      q_shifted;
  /* verilator lint_on UNUSEDSIGNAL */

  assign q_full = Q_FULL_WIDTH'(rec_product) + (Q_FULL_WIDTH'(rec_minor_a0) <<< REC_GUARD);
  assign q_shifted = q_full >>> Q_SHIFT;
  assign q_overflow = |q_shifted[Q_FULL_WIDTH-1:Q_FRAC];
  assign q = q_overflow ? '1 : q_shifted[Q_FRAC-1:0];
  assign atn_index = q[Q_FRAC-1 -: ATN_INDEX_BITS];
  assign atn_t = q[ATN_T_BITS-1:0];

  // ==========================================================================
  // Stages 7 to 10: arctangent (multiplier U2)
  // ==========================================================================

  logic signed [ATN_A1_WIDTH-1:0]      atn_a1_q;
  logic signed [ATN_A0_WIDTH-1:0]      atn_a0_q;
  logic signed [ATN_A_WIDTH-1:0]       atn_a;
  logic signed [ATN_B_WIDTH-1:0]       atn_b;
  logic signed [ATN_P_WIDTH-1:0]       atn_product;
  logic signed [ATN_Y1_WIDTH-1:0]      atn_y1;
  logic signed [ATN_Y_WIDTH-1:0]       alpha;
  logic [ALPHA_WIDTH-1:0]              alpha_q;

  /* verilator lint_off UNUSEDSIGNAL */
  logic signed [ATN_P_WIDTH-1:0]       atn_y1_full;
  logic signed [ATN_P_WIDTH-1:0]       alpha_full;
  /* verilator lint_on UNUSEDSIGNAL */

  assign atn_y1_full = (atn_product >>> (ATN_T_BITS - ATN_GUARD))
                     + (ATN_P_WIDTH'(atn_a1_q) <<< ATN_GUARD);
  assign atn_y1 = atn_y1_full[ATN_Y1_WIDTH-1:0];
  assign alpha_full = (atn_product >>> ATN_T_BITS) + (ATN_P_WIDTH'(atn_a0_q) <<< ATN_GUARD);
  assign alpha = alpha_full[ATN_Y_WIDTH-1:0];

  always_ff @(posedge clk) begin
    if (stage[6]) begin
      atn_a1_q <= atan_a1(atn_index);
      atn_a0_q <= atan_a0(atn_index);
      atn_b <= ATN_B_WIDTH'(atn_t);
      atn_a <= ATN_A_WIDTH'(atan_a2(atn_index));
    end else begin
      atn_a <= atn_y1;
    end

    atn_product <= ATN_P_WIDTH'(atn_a) * ATN_P_WIDTH'(atn_b);

    // The coefficient generator checks that alpha stays within [0, 1/8 turn]
    // for every q, so no clamp is needed
    if (stage[10]) begin
      alpha_q <= alpha[ALPHA_WIDTH-1:0];
    end
  end

  // ==========================================================================
  // Stage 11: half angle and sine/cosine table
  // ==========================================================================

  // g = alpha / 2, or 1/8 - alpha / 2 when |y| > |x|
  logic [ALPHA_WIDTH:0]                g_full;
  logic [G_WIDTH-1:0]                  g;
  logic [SC_INDEX_BITS-1:0]            sc_index;
  logic [SC_T_BITS-1:0]                sc_t;

  /* verilator lint_off UNUSEDSIGNAL */
  logic [ALPHA_WIDTH:0]                g_shifted;
  /* verilator lint_on UNUSEDSIGNAL */

  assign g_full = pass_2.swap ? (ALPHA_WIDTH+1)'(1 << (ANGLE_FRAC - 3)) - (ALPHA_WIDTH+1)'(alpha_q)
                              : (ALPHA_WIDTH+1)'(alpha_q);
  assign g_shifted = g_full >> G_SHIFT;
  assign g = g_shifted[G_WIDTH-1:0];
  assign sc_index = SC_INDEX_BITS'(g >> SC_T_BITS);
  assign sc_t = g[SC_T_BITS-1:0];

  // ==========================================================================
  // Stages 12 to 16: sine and cosine (multiplier U3)
  // ==========================================================================

  // Cycle 12: sine a2 t. 13: cosine a2 t. 14: sine y1 t. 15: cosine y1 t.
  logic signed [SC_A1_WIDTH-1:0]       sin_a1_q;
  logic signed [SC_A0_WIDTH-1:0]       sin_a0_q;
  logic signed [SC_A2_WIDTH-1:0]       cos_a2_q;
  logic signed [SC_A1_WIDTH-1:0]       cos_a1_q;
  logic signed [SC_A0_WIDTH-1:0]       cos_a0_q;
  logic signed [SC_A_WIDTH-1:0]        sc_a;
  logic signed [SC_B_WIDTH-1:0]        sc_b;
  logic signed [SC_P_WIDTH-1:0]        sc_product;
  logic signed [SC_P_WIDTH-1:0]        sc_addend;
  logic signed [SC_P_WIDTH-1:0]        sc_shifted;
  logic signed [SC_Y_WIDTH-1:0]        sc_sum;
  logic signed [SC_Y_WIDTH-1:0]        sin_q;

  /* verilator lint_off UNUSEDSIGNAL */
  logic signed [SC_P_WIDTH-1:0]        sc_sum_full;
  /* verilator lint_on UNUSEDSIGNAL */

  assign sc_shifted = (stage[15] || stage[16]) ? (sc_product >>> SC_T_BITS)
                                                : (sc_product >>> (SC_T_BITS - SC_GUARD));
  assign sc_sum_full = sc_shifted + sc_addend;
  assign sc_sum = sc_sum_full[SC_Y_WIDTH-1:0];

  always_ff @(posedge clk) begin
    if (stage[11]) begin
      sin_a1_q <= sin_a1(sc_index);
      sin_a0_q <= sin_a0(sc_index);
      cos_a2_q <= cos_a2(sc_index);
      cos_a1_q <= cos_a1(sc_index);
      cos_a0_q <= cos_a0(sc_index);
      sc_b <= SC_B_WIDTH'(sc_t);
    end

    if (stage[11]) begin
      sc_a <= SC_A_WIDTH'(sin_a2(sc_index));
    end else if (stage[12]) begin
      sc_a <= SC_A_WIDTH'(cos_a2_q);
    end else begin
      sc_a <= SC_A_WIDTH'(sc_sum);
    end

    if (stage[12]) begin
      sc_addend <= SC_P_WIDTH'(sin_a1_q) <<< SC_GUARD;
    end else if (stage[13]) begin
      sc_addend <= SC_P_WIDTH'(cos_a1_q) <<< SC_GUARD;
    end else if (stage[14]) begin
      sc_addend <= SC_P_WIDTH'(sin_a0_q) <<< SC_GUARD;
    end else begin
      sc_addend <= SC_P_WIDTH'(cos_a0_q) <<< SC_GUARD;
    end

    sc_product <= SC_P_WIDTH'(sc_a) * SC_P_WIDTH'(sc_b);

    if (stage[15]) begin
      sin_q <= sc_sum;
    end
  end

  // x < 0 exchanges sine and cosine of the half angle
  logic signed [CS_WIDTH-1:0]          c;
  logic signed [CS_WIDTH-1:0]          s;
  logic signed [CS_WIDTH-1:0]          c_q;
  logic signed [CS_WIDTH-1:0]          s_q;

  assign c = pass_3.negative_x ? sin_q : sc_sum;
  assign s = pass_3.negative_x ? sc_sum : sin_q;

  always_ff @(posedge clk) begin
    if (stage[16]) begin
      c_q <= c;
      s_q <= s;
    end
  end

  // ==========================================================================
  // Stages 17 to 21: off-diagonal rotation (multiplier R1)
  // ==========================================================================

  // Cycles 17 to 20: c t12_re, s t13_re, c t12_im, s t13_im
  logic signed [CS_WIDTH-1:0]          t12_a;
  logic signed [15:0]                  t12_b;
  logic signed [T12_P_WIDTH-1:0]       t12_product;
  logic signed [T12_WIDTH-1:0]         t12_partial;
  logic signed [T12_WIDTH-1:0]         t12_total;
  logic                                t12_subtract;
  logic signed [17:0]                  t12_rounded;
  logic signed [17:0]                  t12_re_q;

  /* verilator lint_off UNUSEDSIGNAL */
  logic signed [T12_WIDTH-1:0]         t12_shifted;
  /* verilator lint_on UNUSEDSIGNAL */

  assign t12_total = t12_subtract ? t12_partial - T12_WIDTH'(t12_product)
                                  : t12_partial + T12_WIDTH'(t12_product);
  assign t12_shifted = t12_total >>> SC_DATA_FRAC;
  assign t12_rounded = t12_shifted[17:0];

  always_ff @(posedge clk) begin
    if (stage[16]) begin
      t12_a <= c;
      t12_b <= pass_3.t12_re;
    end else if (stage[17]) begin
      t12_a <= s_q;
      t12_b <= pass_4.t13_re;
    end else if (stage[18]) begin
      t12_a <= c_q;
      t12_b <= pass_4.t12_im;
    end else begin
      t12_a <= s_q;
      t12_b <= pass_4.t13_im;
    end

    t12_product <= T12_P_WIDTH'(t12_a) * T12_P_WIDTH'(t12_b);
    t12_partial <= T12_WIDTH'(t12_product) + T12_WIDTH'(1 << (SC_DATA_FRAC - 1));

    // Loaded at stage 18, so the flag holds for this pixel until cycle 22
    if (stage[18]) begin
      t12_subtract <= pass_4.negative_y;
    end

    if (stage[19]) begin
      t12_re_q <= t12_rounded;
    end
  end

  // ==========================================================================
  // Stages 17 to 21: diagonal rotation (multiplier R2)
  // ==========================================================================

  // Cycle 17: (c + s)(c - s). 18: c s. 19: C x. 20: S |y|.
  // t33r is the trace less t22r, so the pair rounds together.
  logic signed [ROT_WIDTH-1:0]         rot_a;
  logic signed [ROT_WIDTH-1:0]         rot_b;
  logic signed [ROT_P_WIDTH-1:0]       rot_product;
  logic signed [PHI_WIDTH-1:0]         cos_phi;
  logic signed [PHI_WIDTH-1:0]         sin_phi;
  logic signed [DIAG_WIDTH-1:0]        diag_base;
  logic signed [DIAG_WIDTH-1:0]        t22_partial;
  logic signed [DIAG_WIDTH-1:0]        t33_partial;

  /* verilator lint_off UNUSEDSIGNAL */
  logic signed [ROT_P_WIDTH-1:0]       cos_phi_full;
  logic signed [ROT_P_WIDTH-1:0]       sin_phi_full;
  logic signed [DIAG_WIDTH-1:0]        t22_total;
  logic signed [DIAG_WIDTH-1:0]        t33_total;
  /* verilator lint_on UNUSEDSIGNAL */

  assign cos_phi_full = rot_product >>> C_SHIFT;
  assign sin_phi_full = rot_product >>> (C_SHIFT - 1);
  assign cos_phi = cos_phi_full[PHI_WIDTH-1:0];
  assign sin_phi = sin_phi_full[PHI_WIDTH-1:0];
  assign diag_base = (DIAG_WIDTH'(pass_4.trace) <<< CS_FRAC) + DIAG_WIDTH'(1 << CS_FRAC);
  assign t22_total = (t22_partial + DIAG_WIDTH'(rot_product)) >>> (CS_FRAC + 1);
  assign t33_total = (t33_partial - DIAG_WIDTH'(rot_product)) >>> (CS_FRAC + 1);

  always_ff @(posedge clk) begin
    if (stage[16]) begin
      rot_a <= c + s;
      rot_b <= c - s;
    end else if (stage[17]) begin
      rot_a <= c_q;
      rot_b <= s_q;
    end else if (stage[18]) begin
      rot_a <= ROT_WIDTH'(cos_phi);
      rot_b <= ROT_WIDTH'(pass_4.x);
    end else begin
      rot_a <= ROT_WIDTH'(sin_phi);
      rot_b <= ROT_WIDTH'(pass_4.abs_y);
    end

    rot_product <= ROT_P_WIDTH'(rot_a) * ROT_P_WIDTH'(rot_b);
    t22_partial <= diag_base + DIAG_WIDTH'(rot_product);
    t33_partial <= diag_base - 1 - DIAG_WIDTH'(rot_product);
  end

  // ==========================================================================
  // Stage 21: outputs
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (stage[21]) begin
      t11_o <= last_t11;
      t23_im_o <= last_t23_im;
      t22r <= t22_total[17:0];
      t33r <= t33_total[17:0];
      t12r_re <= t12_re_q;
      t12r_im <= t12_rounded;
    end
  end

endmodule

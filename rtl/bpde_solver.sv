// ============================================================================
// bpde_solver.sv: scattering powers from the rotated coherency matrix
// ============================================================================

module bpde_solver #(
  // Every shared unit below serves one pixel within four cycles, so any
  // value of 4 or more is met without a change
  /* verilator lint_off UNUSEDPARAM */
  parameter int CYCLES_PER_PIXEL = 4
  /* verilator lint_on UNUSEDPARAM */
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               in_valid,
  input  logic signed [15:0] t11,
  input  logic signed [17:0] t22r,
  input  logic signed [17:0] t33r,
  input  logic signed [17:0] t12r_re,
  input  logic signed [17:0] t12r_im,
  input  logic signed [15:0] t23_im,
  input  logic        [7:0]  thr_low,
  input  logic        [7:0]  thr_high,
  input  logic        [7:0]  out_scale,
  // Configuration bus reserved for the later branch rule
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic               cfg_write,
  input  logic        [7:0]  cfg_addr,
  input  logic        [15:0] cfg_data,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic               out_valid,
  output logic        [67:0] result
);

  // Pixels arrive at least four cycles apart. A register loaded by its stage
  // valid bit therefore holds its value for four cycles, and later stages read
  // it there instead of from a copy. Each register group has a clock gate
  // that opens only in the stages whose loads are read later.

  // ==========================================================================
  // Carry-save trees
  // ==========================================================================

  localparam int TREE_WIDTH = 40;
  localparam int TREE_ROWS = 20;

  typedef logic [TREE_WIDTH-1:0] tree_row_t;
  typedef tree_row_t tree_rows_t [TREE_ROWS];

  // Reduces the first count rows to a sum row and a carry row by levels of
  // 3:2 compressors. Signed rows enter with an inverted sign bit and a
  // constant row (Baugh-Wooley), so no row is sign-extended. Callers keep
  // only the bits of the result width, and the upper bits go unused.
  function automatic logic [2*TREE_WIDTH-1:0] reduce_rows(input tree_rows_t rows,
                                                          input int count);
    tree_rows_t work;
    tree_row_t first;
    tree_row_t second;
    tree_row_t third;
    int remaining;
    int next;
    int rest;
    work = rows;
    remaining = count;
    for (int level = 0; level < 8; level++) begin
      next = 0;
      rest = 3 * (remaining / 3);
      for (int group = 0; group < TREE_ROWS / 3; group++) begin
        if (3 * group + 2 < remaining) begin
          first = work[3 * group];
          second = work[3 * group + 1];
          third = work[3 * group + 2];
          work[next] = first ^ second ^ third;
          work[next + 1] = ((first & second) | (first & third) | (second & third)) << 1;
          next = next + 2;
        end
      end
      for (int index = 0; index < 2; index++) begin
        if (rest + index < remaining) begin
          work[next] = work[rest + index];
          next = next + 1;
        end
      end
      remaining = next;
    end
    reduce_rows = {work[1], work[0]};
  endfunction

  // ==========================================================================
  // Stage valid bits
  // ==========================================================================

  localparam int START_STAGE = 7;
  localparam int DONE_STAGE = START_STAGE + 7;
  localparam int LAST_STAGE = 17;

  logic [LAST_STAGE:0]            stage;
  logic [DONE_STAGE-1:1]          early_stage;
  logic [LAST_STAGE:DONE_STAGE+1] late_stage;
  logic                           division_done;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      early_stage <= '0;
      late_stage <= '0;
      out_valid <= 1'b0;
    end else begin
      early_stage <= stage[DONE_STAGE-2:0];
      late_stage <= stage[LAST_STAGE-1:DONE_STAGE];
      out_valid <= stage[LAST_STAGE];
    end
  end

  // The divider carries the valid bit through its own stages
  assign stage = {late_stage, division_done, early_stage, in_valid};

  // ==========================================================================
  // Stage 0: input capture
  // ==========================================================================

  // hh2 and vv2 each take one carry-save level ahead of their adder. The
  // constant row carries the sign corrections of t11, t22r and 2 t12r_re.
  localparam tree_row_t POLAR_OFFSET =
      TREE_WIDTH'(-(64'sd1 <<< 15) - (64'sd1 <<< 17) - (64'sd1 <<< 18));

  logic signed [16:0] t23_wide;
  tree_rows_t         hh2_rows;
  tree_rows_t         vv2_rows;
  /* verilator lint_off UNUSEDSIGNAL */
  logic        [79:0] hh2_tree;
  logic        [79:0] vv2_tree;
  /* verilator lint_on UNUSEDSIGNAL */
  logic        [19:0] hh2_next;
  logic        [19:0] vv2_next;

  assign t23_wide = 17'(t23_im);

  // -2 t12r_re enters as 2 ~t12r_re + 2
  always_comb begin
    hh2_rows = '{default: '0};
    hh2_rows[0] = TREE_WIDTH'({~t11[15], t11[14:0]});
    hh2_rows[1] = TREE_WIDTH'({~t22r[17], t22r[16:0]});
    hh2_rows[2] = TREE_WIDTH'({~t12r_re[17], t12r_re[16:0], 1'b0});
    hh2_rows[3] = POLAR_OFFSET;
    vv2_rows = hh2_rows;
    vv2_rows[2] = TREE_WIDTH'({t12r_re[17], ~t12r_re[16:0], 1'b0});
    vv2_rows[3] = POLAR_OFFSET + TREE_WIDTH'(2);
  end

  assign hh2_tree = reduce_rows(hh2_rows, 4);
  assign vv2_tree = reduce_rows(vv2_rows, 4);
  assign hh2_next = hh2_tree[19:0] + hh2_tree[TREE_WIDTH+19:TREE_WIDTH];
  assign vv2_next = vv2_tree[19:0] + vv2_tree[TREE_WIDTH+19:TREE_WIDTH];

  logic clk_input;

  bpde_clock_gate u_gate_input (
    .clk         (clk),
    .enable      (stage[0]),
    .test_enable (scan_en),
    .gclk        (clk_input)
  );

  logic        [15:0] a_0;
  logic signed [19:0] hh2_0;
  logic signed [19:0] vv2_0;
  logic signed [15:0] t11_0;
  logic signed [17:0] t22_0;
  logic signed [17:0] t33_0;
  logic signed [17:0] t12_re_0;
  logic signed [17:0] t12_im_0;

  always_ff @(posedge clk_input) begin
    a_0 <= t23_im[15] ? 16'(-t23_wide) : 16'(t23_wide);
    hh2_0 <= hh2_next;
    vv2_0 <= vv2_next;
    t11_0 <= t11;
    t22_0 <= t22r;
    t33_0 <= t33r;
    t12_re_0 <= t12r_re;
    t12_im_0 <= t12r_im;
  end

  logic signed [16:0] a_signed;

  assign a_signed = signed'({1'b0, a_0});

  // ==========================================================================
  // Stage 1: discriminant and total power
  // ==========================================================================

  // The stage 1 registers below, with base, t22r - a and the lower volume
  // test, are read in stages 2 and 3 only
  logic clk_discriminant;

  bpde_clock_gate u_gate_discriminant (
    .clk         (clk),
    .enable      (stage[1]),
    .test_enable (scan_en),
    .gclk        (clk_discriminant)
  );

  logic signed [19:0] c0_1;
  // Read only by the later branch rule, which compares c0 with shifted tp.
  // Kept through synthesis so that the change adds no flops here.
  /* verilator lint_off UNUSEDSIGNAL */
  (* keep *) logic signed [19:0] tp_1;
  /* verilator lint_on UNUSEDSIGNAL */

  always_ff @(posedge clk_discriminant) begin
    c0_1 <= 20'(t11_0) - 20'(t22_0) - 20'(t33_0) + (20'(a_signed) <<< 1);
    tp_1 <= 20'(t11_0) + 20'(t22_0) + 20'(t33_0);
  end

  // ==========================================================================
  // Stage 2: branch decision
  // ==========================================================================

  // Kept alone in its stage, so that the later rule's shifter and comparator
  // fit beside it
  logic surface_2;

  // Left on the free-running clock, because the later rule's configuration
  // flops join its clock leaf and load while the pipeline is drained
  always_ff @(posedge clk) begin
    if (stage[2]) begin
      surface_2 <= c0_1 > 0;
    end
  end

  // ==========================================================================
  // Stages 1 and 2: volume model tests
  // ==========================================================================

  // One tree forms THR * hh2 - 64 vv2 with THR_HIGH in stage 2, and with
  // THR_LOW less one in stage 1, so that both tests read the sign only. The
  // true value lies within 2^28.
  localparam tree_row_t THRESHOLD_OFFSET =
      TREE_WIDTH'(-(64'sd255 <<< 19) - (64'sd1 <<< 25) + 64'sd64);

  // Stage 2 registers are read in stage 3 only
  logic clk_volume;

  bpde_clock_gate u_gate_volume (
    .clk         (clk),
    .enable      (stage[2]),
    .test_enable (scan_en),
    .gclk        (clk_volume)
  );

  // The thresholds arrive from the configuration block at the far end of
  // the channel, so the one in use is registered here. Thresholds change
  // only while the pipeline is empty.
  logic        [7:0]  threshold;
  tree_rows_t         threshold_rows;
  /* verilator lint_off UNUSEDSIGNAL */
  logic        [79:0] threshold_tree;
  logic        [28:0] threshold_margin;
  /* verilator lint_on UNUSEDSIGNAL */
  logic               below_1;
  logic               above_2;

  logic clk_threshold;

  bpde_clock_gate u_gate_threshold (
    .clk         (clk),
    .enable      (stage[0] | stage[1]),
    .test_enable (scan_en),
    .gclk        (clk_threshold)
  );

  always_ff @(posedge clk_threshold) begin
    threshold <= stage[1] ? thr_high : thr_low;
  end

  always_comb begin
    threshold_rows = '{default: '0};
    for (int i = 0; i < 8; i++) begin
      threshold_rows[i] = TREE_WIDTH'({~(threshold[i] & hh2_0[19]),
                                       {19{threshold[i]}} & hh2_0[18:0]}) << i;
    end
    threshold_rows[8] = TREE_WIDTH'({vv2_0[19], ~vv2_0[18:0]}) << 6;
    threshold_rows[9] = stage[2] ? THRESHOLD_OFFSET : THRESHOLD_OFFSET - TREE_WIDTH'(1);
  end

  assign threshold_tree = reduce_rows(threshold_rows, 10);
  assign threshold_margin = threshold_tree[28:0] + threshold_tree[TREE_WIDTH+28:TREE_WIDTH];

  always_ff @(posedge clk_discriminant) begin
    below_1 <= ~threshold_margin[28];
  end

  always_ff @(posedge clk_volume) begin
    above_2 <= threshold_margin[28];
  end

  // ==========================================================================
  // Stages 1 and 2: volume power candidates
  // ==========================================================================

  // base = t33r - a and t22r - a are formed in stage 1. Stage 2 forms both
  // volume powers and, for the 15/4 model, the floors of pvc * 10923 and
  // pvc * 15292 over 2^16, before stage 3 knows the model. A positive base
  // lies below 2^17.
  /* verilator lint_off UNUSEDSIGNAL */
  logic signed [18:0] base_1;
  /* verilator lint_on UNUSEDSIGNAL */
  logic signed [19:0] t22_less_a_1;

  always_ff @(posedge clk_discriminant) begin
    base_1 <= 19'(t33_0) - 19'(a_signed);
    t22_less_a_1 <= 20'(t22_0) - 20'(a_signed);
  end

  // With pv = (15 b - r) / 4, where r = -b mod 4, each floor becomes
  // (15 c b - c r) >> 18, and 15 c has only four ones for both constants.
  // A negative base gives a zero pvc, so its products go unused and the rows
  // take b unsigned.
  localparam int CORRELATION_TAPS [4] = '{0, 2, 15, 17};
  localparam int BOUNCE_TAPS [4] = '{2, 15, 16, 17};

  logic        [16:0] base_low;
  logic        [1:0]  base_remainder;
  logic        [16:0] base_positive;
  tree_row_t          correlation_correction;
  tree_row_t          bounce_correction;
  tree_rows_t         correlation_rows;
  tree_rows_t         bounce_rows;
  /* verilator lint_off UNUSEDSIGNAL */
  logic        [79:0] correlation_tree;
  logic        [79:0] bounce_tree;
  logic        [18:0] correlation_low;
  logic        [18:0] bounce_low;
  /* verilator lint_on UNUSEDSIGNAL */

  assign base_low = base_1[16:0];
  assign base_remainder = {base_low[1] ^ base_low[0], base_low[0]};
  assign base_positive = base_1[18] ? '0 : base_low;

  // Each correction enters as 2^16 - c r, and a constant row takes the
  // -2^16, so that no row needs sign bits that depend on r
  localparam tree_row_t CORRECTION_OFFSET = TREE_WIDTH'(-(64'sd1 <<< 16));

  always_comb begin
    case (base_remainder)
      2'd0:    correlation_correction = TREE_WIDTH'(65536);
      2'd1:    correlation_correction = TREE_WIDTH'(65536 - 10923);
      2'd2:    correlation_correction = TREE_WIDTH'(65536 - 21846);
      default: correlation_correction = TREE_WIDTH'(65536 - 32769);
    endcase
    case (base_remainder)
      2'd0:    bounce_correction = TREE_WIDTH'(65536);
      2'd1:    bounce_correction = TREE_WIDTH'(65536 - 15292);
      2'd2:    bounce_correction = TREE_WIDTH'(65536 - 30584);
      default: bounce_correction = TREE_WIDTH'(65536 - 45876);
    endcase
  end

  always_comb begin
    correlation_rows = '{default: '0};
    bounce_rows = '{default: '0};
    for (int i = 0; i < 4; i++) begin
      correlation_rows[i] = TREE_WIDTH'(base_low) << CORRELATION_TAPS[i];
      bounce_rows[i] = TREE_WIDTH'(base_low) << BOUNCE_TAPS[i];
    end
    correlation_rows[4] = correlation_correction;
    correlation_rows[5] = CORRECTION_OFFSET;
    bounce_rows[4] = bounce_correction;
    bounce_rows[5] = CORRECTION_OFFSET;
  end

  assign correlation_tree = reduce_rows(correlation_rows, 6);
  assign bounce_tree = reduce_rows(bounce_rows, 6);

  // The low 18 bits are added here, and the upper 20 bits stay in
  // carry-save form with the carry out of the low part
  assign correlation_low = 19'(correlation_tree[17:0]) + 19'(correlation_tree[TREE_WIDTH+17:TREE_WIDTH]);
  assign bounce_low = 19'(bounce_tree[17:0]) + 19'(bounce_tree[TREE_WIDTH+17:TREE_WIDTH]);

  // vm 1 subtracts the correlation share as ~sum + ~carry + 2 - carry-in,
  // and the double-bounce share is always subtracted. d_four_2 is d for vm 2
  // and for a negative base.
  logic [18:0] pvc_fifteen_2;
  logic [19:0] d_four_2;
  logic [19:0] correlation_sum_2;
  logic [19:0] correlation_carry_2;
  logic [1:0]  correlation_carry_in_2;
  logic [19:0] bounce_sum_2;
  logic [19:0] bounce_carry_2;
  logic [1:0]  bounce_carry_in_2;

  always_ff @(posedge clk_volume) begin
    pvc_fifteen_2 <= 19'(((21'(base_positive) << 4) - 21'(base_positive)) >> 2);
    d_four_2 <= t22_less_a_1 - 20'(base_positive);
    correlation_sum_2 <= correlation_tree[37:18] ^ {20{below_1}};
    correlation_carry_2 <= correlation_tree[TREE_WIDTH+37:TREE_WIDTH+18] ^ {20{below_1}};
    correlation_carry_in_2 <= below_1 ? 2'd2 - 2'(correlation_low[18]) : 2'(correlation_low[18]);
    bounce_sum_2 <= ~bounce_tree[37:18];
    bounce_carry_2 <= ~bounce_tree[TREE_WIDTH+37:TREE_WIDTH+18];
    bounce_carry_in_2 <= 2'd2 - 2'(bounce_low[18]);
  end

  // ==========================================================================
  // Stage 3: volume model, surface, double bounce and correlation
  // ==========================================================================

  logic        [1:0]  vm_next;
  logic               volume_share;
  logic               positive;
  logic        [18:0] pvc_next;
  logic signed [19:0] s_next;
  tree_rows_t         correlation_rows_3;
  tree_rows_t         bounce_rows_3;
  /* verilator lint_off UNUSEDSIGNAL */
  logic        [79:0] correlation_tree_3;
  logic        [79:0] bounce_tree_3;
  logic        [19:0] cre_volume;
  /* verilator lint_on UNUSEDSIGNAL */
  logic        [19:0] d_volume;
  logic signed [18:0] cre_next;

  // The 15/4 shares apply to vm 1 and 3 with a positive base only
  assign vm_next = below_1 ? 2'd1 : (above_2 ? 2'd3 : 2'd2);
  assign positive = ~base_1[18];
  assign volume_share = (below_1 | above_2) & positive;
  assign pvc_next = (below_1 | above_2) ? pvc_fifteen_2 : {base_positive, 2'b00};

  // s is formed for both models, and the model picks one at the end
  assign s_next = (below_1 | above_2) ? 20'(t11_0) - 20'(pvc_fifteen_2 >> 1)
                                      : 20'(t11_0) - 20'({base_positive, 1'b0});

  always_comb begin
    correlation_rows_3 = '{default: '0};
    correlation_rows_3[0] = TREE_WIDTH'(20'(t12_re_0));
    correlation_rows_3[1] = TREE_WIDTH'(correlation_sum_2);
    correlation_rows_3[2] = TREE_WIDTH'(correlation_carry_2);
    correlation_rows_3[3] = TREE_WIDTH'(correlation_carry_in_2);
    bounce_rows_3 = '{default: '0};
    bounce_rows_3[0] = TREE_WIDTH'(t22_less_a_1);
    bounce_rows_3[1] = TREE_WIDTH'(bounce_sum_2);
    bounce_rows_3[2] = TREE_WIDTH'(bounce_carry_2);
    bounce_rows_3[3] = TREE_WIDTH'(bounce_carry_in_2);
  end

  assign correlation_tree_3 = reduce_rows(correlation_rows_3, 4);
  assign bounce_tree_3 = reduce_rows(bounce_rows_3, 4);
  assign cre_volume = correlation_tree_3[19:0] + correlation_tree_3[TREE_WIDTH+19:TREE_WIDTH];
  assign d_volume = bounce_tree_3[19:0] + bounce_tree_3[TREE_WIDTH+19:TREE_WIDTH];
  assign cre_next = volume_share ? cre_volume[18:0] : 19'(t12_re_0);

  logic clk_model;

  bpde_clock_gate u_gate_model (
    .clk         (clk),
    .enable      (stage[3]),
    .test_enable (scan_en),
    .gclk        (clk_model)
  );

  logic        [1:0]  vm_3;
  logic        [18:0] pvc_3;
  logic        [15:0] a_3;
  logic signed [19:0] s_3;
  logic signed [19:0] d_3;

  always_ff @(posedge clk_model) begin
    vm_3 <= vm_next;
    pvc_3 <= pvc_next;
    a_3 <= a_0;
    s_3 <= s_next;
    d_3 <= volume_share ? d_volume : d_four_2;
  end

  // ==========================================================================
  // Stages 3 and 4: squared correlation
  // ==========================================================================

  // One squarer takes cim in stage 3 and cre in stage 4. Its operand register
  // is loaded one cycle ahead, with cre straight from stage 3. A negative x is
  // squared as m^2 + 2m + 1 with m = ~x, which avoids a negation ahead of the
  // tree. Partial products are packed by column, so the tree has as many rows
  // as the tallest column.
  //
  // The tree output is held one cycle in carry-save form. Stage 4 takes it as
  // two rows (cim^2), and stages 5 and 6 add it (n = cre^2 + cim^2). Both
  // rows are used modulo 2^36, which n never reaches.
  localparam int MAGNITUDE_BITS = 18;

  function automatic int square_row_count();
    int height [TREE_WIDTH];
    height = '{default: 0};
    for (int i = 0; i < MAGNITUDE_BITS; i++) begin
      height[2 * i]++;
      for (int j = i + 1; j < MAGNITUDE_BITS; j++) begin
        height[i + j + 1]++;
      end
      height[i + 1]++;
    end
    height[0]++;
    for (int k = 0; k < 36; k++) begin
      height[k] += 2;
    end
    square_row_count = 0;
    for (int k = 0; k < TREE_WIDTH; k++) begin
      square_row_count = (height[k] > square_row_count) ? height[k] : square_row_count;
    end
  endfunction

  localparam int SQUARE_ROWS = square_row_count();

  logic signed [18:0] square_in;
  logic        [17:0] magnitude;
  logic               negative;
  tree_rows_t         square_rows;
  /* verilator lint_off UNUSEDSIGNAL */
  logic        [79:0] square_tree;
  /* verilator lint_on UNUSEDSIGNAL */
  logic        [35:0] square_sum_held;
  logic        [35:0] square_carry_held;

  // cim is loaded in stage 2 and cre in stage 3
  logic clk_square_operand;

  bpde_clock_gate u_gate_square_operand (
    .clk         (clk),
    .enable      (stage[2] | stage[3]),
    .test_enable (scan_en),
    .gclk        (clk_square_operand)
  );

  always_ff @(posedge clk_square_operand) begin
    square_in <= stage[3] ? cre_next : 19'(t12_im_0);
  end

  assign negative = square_in[18];
  assign magnitude = square_in[17:0] ^ {18{negative}};

  always_comb begin
    int height [TREE_WIDTH];
    square_rows = '{default: '0};
    height = '{default: 0};
    for (int i = 0; i < MAGNITUDE_BITS; i++) begin
      square_rows[height[2 * i]][2 * i] = magnitude[i];
      height[2 * i]++;
      for (int j = i + 1; j < MAGNITUDE_BITS; j++) begin
        square_rows[height[i + j + 1]][i + j + 1] = magnitude[i] & magnitude[j];
        height[i + j + 1]++;
      end
      square_rows[height[i + 1]][i + 1] = negative & magnitude[i];
      height[i + 1]++;
    end
    square_rows[height[0]][0] = negative;
    height[0]++;
    for (int k = 0; k < 36; k++) begin
      square_rows[height[k]][k] = stage[4] & square_sum_held[k];
      height[k]++;
      square_rows[height[k]][k] = stage[4] & square_carry_held[k];
      height[k]++;
    end
  end

  assign square_tree = reduce_rows(square_rows, SQUARE_ROWS);

  // cim^2 is held in stage 3 and n in stage 4
  logic clk_square_sum;

  bpde_clock_gate u_gate_square_sum (
    .clk         (clk),
    .enable      (stage[3] | stage[4]),
    .test_enable (scan_en),
    .gclk        (clk_square_sum)
  );

  always_ff @(posedge clk_square_sum) begin
    square_sum_held <= square_tree[35:0];
    square_carry_held <= square_tree[TREE_WIDTH+35:TREE_WIDTH];
  end

  // ==========================================================================
  // Stages 5 and 6: dividend and divisor
  // ==========================================================================

  // n is added in two halves, the low one in stage 5
  logic clk_dividend;

  bpde_clock_gate u_gate_dividend (
    .clk         (clk),
    .enable      (stage[5]),
    .test_enable (scan_en),
    .gclk        (clk_dividend)
  );

  logic [18:0] n_low_5;
  logic [35:18] n_sum_5;
  logic [35:18] n_carry_5;

  always_ff @(posedge clk_dividend) begin
    n_low_5 <= 19'(square_sum_held[17:0]) + 19'(square_carry_held[17:0]);
    n_sum_5 <= square_sum_held[35:18];
    n_carry_5 <= square_carry_held[35:18];
  end

  // The divisor is s or d, and the other one is kept, so that after division
  // divisor + q and other - q give both powers
  logic clk_division;

  bpde_clock_gate u_gate_division (
    .clk         (clk),
    .enable      (stage[6]),
    .test_enable (scan_en),
    .gclk        (clk_division)
  );

  logic        [35:0] n_6;
  logic signed [19:0] divisor_6;
  logic signed [19:0] other_6;
  logic        [18:0] pvc_6;
  logic        [15:0] a_6;
  logic        [1:0]  vm_6;
  logic               surface_6;

  always_ff @(posedge clk_division) begin
    n_6 <= {n_sum_5 + n_carry_5 + 18'(n_low_5[18]), n_low_5[17:0]};
    divisor_6 <= surface_2 ? s_3 : d_3;
    other_6 <= surface_2 ? d_3 : s_3;
    pvc_6 <= pvc_3;
    a_6 <= a_3;
    vm_6 <= vm_3;
    surface_6 <= surface_2;
  end

  // ==========================================================================
  // Stages 7 to 13: division
  // ==========================================================================

  logic [15:0] quotient;
  logic        quotient_flag;

  bpde_div_r16 u_div (
    .clk      (clk),
    .rst_n    (rst_n),
    .scan_en  (scan_en),
    .start    (stage[START_STAGE]),
    .dividend ({4'h0, n_6}),
    .divisor  (divisor_6),
    .done     (division_done),
    .quotient (quotient),
    .flag     (quotient_flag)
  );

  // Operands held across the division
  logic clk_held;

  bpde_clock_gate u_gate_held (
    .clk         (clk),
    .enable      (stage[10]),
    .test_enable (scan_en),
    .gclk        (clk_held)
  );

  logic signed [19:0] divisor_10;
  logic signed [19:0] other_10;
  logic        [18:0] pvc_10;
  logic        [15:0] a_10;
  logic        [1:0]  vm_10;
  logic               surface_10;

  always_ff @(posedge clk_held) begin
    divisor_10 <= divisor_6;
    other_10 <= other_6;
    pvc_10 <= pvc_6;
    a_10 <= a_6;
    vm_10 <= vm_6;
    surface_10 <= surface_6;
  end

  // ==========================================================================
  // Stage 14: surface and double-bounce powers
  // ==========================================================================

  // Both powers lie below 2^18 when positive. A divisor of zero or less gives
  // a zero quotient, so divisor + q takes the divisor's sign and is clamped
  // here. other - q is clamped where the scale tree takes it.
  logic signed [19:0] power_sum;
  logic signed [19:0] power_difference;

  assign power_sum = divisor_10[19] ? '0 : divisor_10 + 20'(signed'({1'b0, quotient}));
  assign power_difference = other_10 - 20'(signed'({1'b0, quotient}));

  /* verilator lint_off UNUSEDSIGNAL */
  logic signed [19:0] ps_14;
  logic signed [19:0] pd_14;
  /* verilator lint_on UNUSEDSIGNAL */
  logic        [3:0]  branch_14;

  // shared with the scaled volume power
  logic clk_powers;

  bpde_clock_gate u_gate_powers (
    .clk         (clk),
    .enable      (stage[DONE_STAGE]),
    .test_enable (scan_en),
    .gclk        (clk_powers)
  );

  always_ff @(posedge clk_powers) begin
    ps_14 <= surface_10 ? power_sum : power_difference;
    pd_14 <= surface_10 ? power_difference : power_sum;
    branch_14 <= {quotient_flag, surface_10, vm_10};
  end

  // ==========================================================================
  // Stages 13 to 17: output scale
  // ==========================================================================

  // One tree scales pvc, pc, ps and pd in that order, over two stages. The
  // first reduces the rows and adds the low 10 bits, the second adds the
  // rest and saturates. The output scale is registered here, because it
  // arrives from the far end of the channel and changes only while the
  // pipeline is empty.
  localparam int SCALE_SPLIT = 10;

  logic [7:0]           scale_factor;
  logic [18:0]          scale_in;
  tree_rows_t           scale_rows;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [79:0]          scale_tree;
  logic [SCALE_SPLIT:0] scale_low;
  /* verilator lint_on UNUSEDSIGNAL */

  // loaded ahead of the first stage that scales
  logic clk_scale_factor;

  bpde_clock_gate u_gate_scale_factor (
    .clk         (clk),
    .enable      (stage[12]),
    .test_enable (scan_en),
    .gclk        (clk_scale_factor)
  );

  always_ff @(posedge clk_scale_factor) begin
    scale_factor <= out_scale;
  end

  assign scale_in = ({19{stage[13]}} & pvc_10)
                  | ({19{stage[DONE_STAGE]}} & {2'b00, a_10, 1'b0})
                  | ({19{stage[15] & ~ps_14[19]}} & {1'b0, ps_14[17:0]})
                  | ({19{stage[16] & ~pd_14[19]}} & {1'b0, pd_14[17:0]});

  always_comb begin
    scale_rows = '{default: '0};
    for (int i = 0; i < 8; i++) begin
      scale_rows[i] = TREE_WIDTH'({19{scale_factor[i]}} & scale_in) << i;
    end
  end

  assign scale_tree = reduce_rows(scale_rows, 8);
  assign scale_low = (SCALE_SPLIT+1)'(scale_tree[SCALE_SPLIT-1:0])
                   + (SCALE_SPLIT+1)'(scale_tree[TREE_WIDTH+SCALE_SPLIT-1:TREE_WIDTH]);

  logic [26:SCALE_SPLIT] scale_sum;
  logic [26:SCALE_SPLIT] scale_carry;
  logic [SCALE_SPLIT:5]  scale_low_held;

  logic clk_scale;

  bpde_clock_gate u_gate_scale (
    .clk         (clk),
    .enable      (|stage[16:13]),
    .test_enable (scan_en),
    .gclk        (clk_scale)
  );

  always_ff @(posedge clk_scale) begin
    scale_sum <= scale_tree[26:SCALE_SPLIT];
    scale_carry <= scale_tree[TREE_WIDTH+26:TREE_WIDTH+SCALE_SPLIT];
    scale_low_held <= scale_low[SCALE_SPLIT:5];
  end

  logic [26:SCALE_SPLIT] scale_high;
  logic [26:5]           scale_product;
  logic [15:0]           scaled;

  assign scale_high = scale_sum + scale_carry + (27-SCALE_SPLIT)'(scale_low_held[SCALE_SPLIT]);
  assign scale_product = {scale_high, scale_low_held[SCALE_SPLIT-1:5]};
  assign scaled = (scale_product[26:21] != '0) ? 16'hFFFF : scale_product[20:5];

  logic [15:0] pv_out;
  logic [15:0] pc_out;
  logic [15:0] ps_out;
  logic [15:0] pd_out;

  always_ff @(posedge clk_powers) begin
    pv_out <= scaled;
  end

  logic clk_helix_power;
  logic clk_surface_power;
  logic clk_bounce_power;

  bpde_clock_gate u_gate_helix_power (
    .clk         (clk),
    .enable      (stage[15]),
    .test_enable (scan_en),
    .gclk        (clk_helix_power)
  );

  bpde_clock_gate u_gate_surface_power (
    .clk         (clk),
    .enable      (stage[16]),
    .test_enable (scan_en),
    .gclk        (clk_surface_power)
  );

  bpde_clock_gate u_gate_bounce_power (
    .clk         (clk),
    .enable      (stage[17]),
    .test_enable (scan_en),
    .gclk        (clk_bounce_power)
  );

  always_ff @(posedge clk_helix_power) begin
    pc_out <= scaled;
  end

  always_ff @(posedge clk_surface_power) begin
    ps_out <= scaled;
  end

  always_ff @(posedge clk_bounce_power) begin
    pd_out <= scaled;
  end

  assign result = {branch_14, pc_out, pv_out, pd_out, ps_out};

endmodule

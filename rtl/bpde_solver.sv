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
  // it there instead of from a copy. Registers read only in the next cycle
  // load every cycle and need no enable.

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
  localparam int LAST_STAGE = 16;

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

  logic        [15:0] a_0;
  logic signed [19:0] hh2_0;
  logic signed [19:0] vv2_0;
  logic signed [15:0] t11_0;
  logic signed [17:0] t22_0;
  logic signed [17:0] t33_0;
  logic signed [17:0] t12_re_0;
  logic signed [17:0] t12_im_0;

  always_ff @(posedge clk) begin
    if (stage[0]) begin
      a_0 <= t23_im[15] ? 16'(-t23_wide) : 16'(t23_wide);
      hh2_0 <= hh2_next;
      vv2_0 <= vv2_next;
      t11_0 <= t11;
      t22_0 <= t22r;
      t33_0 <= t33r;
      t12_re_0 <= t12r_re;
      t12_im_0 <= t12r_im;
    end
  end

  logic signed [16:0] a_signed;

  assign a_signed = signed'({1'b0, a_0});

  // ==========================================================================
  // Stage 1: discriminant and total power
  // ==========================================================================

  // Loaded every cycle, because stage 2 reads them in the next cycle
  logic signed [19:0] c0_1;
  // Read only by the later branch rule, which compares c0 with shifted tp.
  // Kept through synthesis so that the change adds no flops here.
  /* verilator lint_off UNUSEDSIGNAL */
  (* keep *) logic signed [19:0] tp_1;
  /* verilator lint_on UNUSEDSIGNAL */

  always_ff @(posedge clk) begin
    c0_1 <= 20'(t11_0) - 20'(t22_0) - 20'(t33_0) + (20'(a_signed) <<< 1);
    tp_1 <= 20'(t11_0) + 20'(t22_0) + 20'(t33_0);
  end

  // ==========================================================================
  // Stage 2: branch decision
  // ==========================================================================

  // Kept alone in its stage, so that the later rule's shifter and comparator
  // fit beside it
  logic surface_2;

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

  logic        [7:0]  threshold;
  tree_rows_t         threshold_rows;
  /* verilator lint_off UNUSEDSIGNAL */
  logic        [79:0] threshold_tree;
  logic        [28:0] threshold_margin;
  /* verilator lint_on UNUSEDSIGNAL */
  logic               below_1;
  logic               above_2;

  assign threshold = stage[2] ? thr_high : thr_low;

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

  always_ff @(posedge clk) begin
    if (stage[1]) begin
      below_1 <= ~threshold_margin[28];
    end
    above_2 <= threshold_margin[28];
  end

  // ==========================================================================
  // Stage 3: volume power
  // ==========================================================================

  logic        [1:0]  vm_next;
  logic signed [18:0] base;
  logic signed [20:0] pv_four;
  logic signed [22:0] pv_fifteen;
  logic signed [20:0] pv_next;

  assign vm_next = below_1 ? 2'd1 : (above_2 ? 2'd3 : 2'd2);
  assign base = 19'(t33_0) - 19'(a_signed);
  assign pv_four = 21'(base) <<< 2;
  assign pv_fifteen = (23'(base) <<< 4) - 23'(base);
  assign pv_next = (vm_next == 2'd2) ? pv_four : 21'(pv_fifteen >>> 2);

  logic [1:0]  vm_3;
  logic [18:0] pvc_3;
  logic [15:0] a_3;

  always_ff @(posedge clk) begin
    if (stage[3]) begin
      vm_3 <= vm_next;
      pvc_3 <= (pv_next > 0) ? pv_next[18:0] : '0;
      a_3 <= a_0;
    end
  end

  // ==========================================================================
  // Stage 4: surface, double bounce and correlation
  // ==========================================================================

  // Each floor of a constant product is folded into one tree: with
  // x = 65536 k + r, b - k equals (65536 b + 65535 - x) >> 16.
  //
  // d: 15292 is 16384 - 1092, and vm 2 drops the 1092 rows, which leaves
  // t22r - a - (pvc >> 2). Negative rows enter as complements, their +1 and
  // the sign corrections in the constant row.
  localparam tree_row_t D_OFFSET =
      TREE_WIDTH'(64'sd65535 - (64'sd1 <<< 33) + (64'sd1 <<< 16) - (64'sd1 <<< 32)
                  + (64'sd1 <<< 14) - (64'sd1 <<< 33));

  // cre: 10923 has ones at bits 0, 1, 3, 5, 7, 9, 11 and 13. vm 1 subtracts
  // the product as ~pvc * 10923 plus a constant, vm 2 adds nothing.
  localparam tree_row_t CRE_OFFSET = TREE_WIDTH'(-(64'sd1 <<< 33));
  localparam tree_row_t CRE_OFFSET_VM1 =
      TREE_WIDTH'(-(64'sd1 <<< 33) + 64'sd10923 * (64'sd1 - (64'sd1 <<< 19)) + 64'sd65535);
  localparam int CRE_TAPS [8] = '{0, 1, 3, 5, 7, 9, 11, 13};

  logic [18:0] volume_share;
  logic [18:0] correlation_share;
  tree_rows_t  d_rows;
  tree_rows_t  cre_rows;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [79:0] d_tree;
  logic [79:0] cre_tree;
  logic [35:0] d_sum;
  logic [34:0] cre_sum;
  /* verilator lint_on UNUSEDSIGNAL */

  assign volume_share = (vm_3 == 2'd2) ? '0 : pvc_3;
  assign correlation_share = (vm_3 == 2'd1) ? ~volume_share : volume_share;

  always_comb begin
    d_rows = '{default: '0};
    d_rows[0] = TREE_WIDTH'({~t22_0[17], t22_0[16:0]}) << 16;
    d_rows[1] = TREE_WIDTH'({~a_0}) << 16;
    d_rows[2] = TREE_WIDTH'({~pvc_3}) << 14;
    d_rows[3] = TREE_WIDTH'(volume_share) << 10;
    d_rows[4] = TREE_WIDTH'(volume_share) << 6;
    d_rows[5] = TREE_WIDTH'(volume_share) << 2;
    d_rows[6] = D_OFFSET;
  end

  always_comb begin
    cre_rows = '{default: '0};
    for (int i = 0; i < 8; i++) begin
      cre_rows[i] = TREE_WIDTH'(correlation_share) << CRE_TAPS[i];
    end
    cre_rows[8] = TREE_WIDTH'({~t12_re_0[17], t12_re_0[16:0]}) << 16;
    cre_rows[9] = (vm_3 == 2'd1) ? CRE_OFFSET_VM1 : CRE_OFFSET;
  end

  assign d_tree = reduce_rows(d_rows, 7);
  assign cre_tree = reduce_rows(cre_rows, 10);
  assign d_sum = d_tree[35:0] + d_tree[TREE_WIDTH+35:TREE_WIDTH];
  assign cre_sum = cre_tree[34:0] + cre_tree[TREE_WIDTH+34:TREE_WIDTH];

  logic signed [19:0] s_4;
  logic signed [19:0] d_4;
  logic signed [18:0] cre_4;

  always_ff @(posedge clk) begin
    if (stage[4]) begin
      s_4 <= 20'(t11_0) - 20'(pvc_3 >> 1);
      d_4 <= d_sum[35:16];
    end
    cre_4 <= cre_sum[34:16];
  end

  // ==========================================================================
  // Stages 4 and 5: squared correlation
  // ==========================================================================

  // One squarer takes cim in stage 4 and cre in stage 5. A negative x is
  // squared as m^2 + 2m + 1 with m = ~x, which avoids a negation ahead of the
  // tree. Partial products are packed by column, so the tree has as many rows
  // as the tallest column.
  //
  // The tree output is held one cycle in carry-save form. Stage 5 takes it as
  // two rows (cim^2), and stage 6 adds it (n = cre^2 + cim^2). Both rows are
  // used modulo 2^36, which n never reaches.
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

  logic [17:0] magnitude;
  logic        negative;
  tree_rows_t  square_rows;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [79:0] square_tree;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [35:0] square_sum_held;
  logic [35:0] square_carry_held;
  logic signed [18:0] square_in;

  assign square_in = stage[5] ? cre_4 : 19'(t12_im_0);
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
      square_rows[height[k]][k] = stage[5] & square_sum_held[k];
      height[k]++;
      square_rows[height[k]][k] = stage[5] & square_carry_held[k];
      height[k]++;
    end
  end

  assign square_tree = reduce_rows(square_rows, SQUARE_ROWS);

  always_ff @(posedge clk) begin
    square_sum_held <= square_tree[35:0];
    square_carry_held <= square_tree[TREE_WIDTH+35:TREE_WIDTH];
  end

  // ==========================================================================
  // Stage 6: dividend and divisor
  // ==========================================================================

  // The divisor is s or d, and the other one is kept, so that after division
  // divisor + q and other - q give both powers
  logic        [35:0] n_6;
  logic signed [19:0] divisor_6;
  logic signed [19:0] other_6;
  logic        [18:0] pvc_6;
  logic        [15:0] a_6;
  logic        [1:0]  vm_6;
  logic               surface_6;

  always_ff @(posedge clk) begin
    n_6 <= square_sum_held + square_carry_held;
    if (stage[6]) begin
      divisor_6 <= surface_2 ? s_4 : d_4;
      other_6 <= surface_2 ? d_4 : s_4;
      pvc_6 <= pvc_3;
      a_6 <= a_3;
      vm_6 <= vm_3;
      surface_6 <= surface_2;
    end
  end

  // ==========================================================================
  // Stages 7 to 13: division
  // ==========================================================================

  logic [15:0] quotient;
  logic        quotient_flag;

  bpde_div_r16 u_div (
    .clk      (clk),
    .rst_n    (rst_n),
    .start    (stage[START_STAGE]),
    .dividend ({4'h0, n_6}),
    .divisor  (divisor_6),
    .done     (division_done),
    .quotient (quotient),
    .flag     (quotient_flag)
  );

  // Operands held across the division
  logic signed [19:0] divisor_10;
  logic signed [19:0] other_10;
  logic        [18:0] pvc_10;
  logic        [15:0] a_10;
  logic        [1:0]  vm_10;
  logic               surface_10;

  always_ff @(posedge clk) begin
    if (stage[10]) begin
      divisor_10 <= divisor_6;
      other_10 <= other_6;
      pvc_10 <= pvc_6;
      a_10 <= a_6;
      vm_10 <= vm_6;
      surface_10 <= surface_6;
    end
  end

  // ==========================================================================
  // Stage 14: surface and double-bounce powers
  // ==========================================================================

  // Both powers lie below 2^18 when positive
  logic signed [19:0] power_sum;
  logic signed [19:0] power_difference;
  /* verilator lint_off UNUSEDSIGNAL */
  logic signed [19:0] ps_next;
  logic signed [19:0] pd_next;
  /* verilator lint_on UNUSEDSIGNAL */

  assign power_sum = divisor_10 + 20'(signed'({1'b0, quotient}));
  assign power_difference = other_10 - 20'(signed'({1'b0, quotient}));
  assign ps_next = surface_10 ? power_sum : power_difference;
  assign pd_next = surface_10 ? power_difference : power_sum;

  logic [17:0] ps_clamped;
  logic [17:0] pd_14;
  logic [3:0]  branch_14;

  assign ps_clamped = ps_next[19] ? '0 : ps_next[17:0];

  always_ff @(posedge clk) begin
    pd_14 <= pd_next[19] ? '0 : pd_next[17:0];
    if (stage[DONE_STAGE]) begin
      branch_14 <= {quotient_flag, surface_10, vm_10};
    end
  end

  // ==========================================================================
  // Stages 13 to 16: output scale
  // ==========================================================================

  // One tree scales pvc, pc, ps and pd in that order. Its operand register
  // is loaded one cycle ahead, with ps straight from stage 14.
  logic [18:0] scale_in;
  tree_rows_t  scale_rows;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [79:0] scale_tree;
  logic [26:0] scale_product;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [15:0] scaled;

  always_ff @(posedge clk) begin
    scale_in <= ({19{stage[12]}} & pvc_10)
              | ({19{stage[13]}} & {2'b00, a_10, 1'b0})
              | ({19{stage[DONE_STAGE]}} & {1'b0, ps_clamped})
              | ({19{stage[15]}} & {1'b0, pd_14});
  end

  always_comb begin
    scale_rows = '{default: '0};
    for (int i = 0; i < 8; i++) begin
      scale_rows[i] = TREE_WIDTH'({19{out_scale[i]}} & scale_in) << i;
    end
  end

  assign scale_tree = reduce_rows(scale_rows, 8);
  assign scale_product = scale_tree[26:0] + scale_tree[TREE_WIDTH+26:TREE_WIDTH];
  assign scaled = (scale_product[26:21] != '0) ? 16'hFFFF : scale_product[20:5];

  logic [15:0] pv_out;
  logic [15:0] pc_out;
  logic [15:0] ps_out;
  logic [15:0] pd_out;

  always_ff @(posedge clk) begin
    if (stage[13]) begin
      pv_out <= scaled;
    end
    if (stage[DONE_STAGE]) begin
      pc_out <= scaled;
    end
    if (stage[15]) begin
      ps_out <= scaled;
    end
    if (stage[16]) begin
      pd_out <= scaled;
    end
  end

  assign result = {branch_14, pc_out, pv_out, pd_out, ps_out};

endmodule

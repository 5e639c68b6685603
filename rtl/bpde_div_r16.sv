// ============================================================================
// bpde_div_r16.sv: exact 16-bit radix-16 divider
// ============================================================================

module bpde_div_r16 (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               start,
  input  logic        [39:0] dividend,
  input  logic signed [19:0] divisor,
  output logic               done,
  output logic        [15:0] quotient,
  output logic               flag
);

  localparam int DIV_LATENCY = 7;

  // ==========================================================================
  // Digit helpers
  // ==========================================================================

  // Radix-4 selection thresholds for the digits +2, +1, 0 and -1, in units
  // of 1/16, by the three divisor bits below the leading one. Each lies
  // inside the interval that keeps the residual within 2/3 of the divisor
  // for a carry-save estimate truncated to four fractional bits.
  function automatic logic [27:0] thresholds(input logic [2:0] interval);
    case (interval)
      3'd0:    thresholds = {7'sd12,  7'sd4,  -7'sd4,  -7'sd13};
      3'd1:    thresholds = {7'sd14,  7'sd4,  -7'sd6,  -7'sd15};
      3'd2:    thresholds = {7'sd15,  7'sd4,  -7'sd6,  -7'sd16};
      3'd3:    thresholds = {7'sd16,  7'sd4,  -7'sd6,  -7'sd18};
      3'd4:    thresholds = {7'sd18,  7'sd6,  -7'sd6,  -7'sd20};
      3'd5:    thresholds = {7'sd20,  7'sd6,  -7'sd8,  -7'sd20};
      3'd6:    thresholds = {7'sd20,  7'sd8,  -7'sd8,  -7'sd22};
      default: thresholds = {7'sd24,  7'sd8,  -7'sd8,  -7'sd24};
    endcase
  endfunction

  // Digits are one-hot over {+2, +1, -1, -2}, and zero has no bit set.
  function automatic logic [3:0] select_digit(input logic [6:0]  estimate,
                                              input logic [27:0] limits);
    if (signed'(estimate) >= signed'(limits[27:21])) begin
      select_digit = 4'b1000;
    end else if (signed'(estimate) >= signed'(limits[20:14])) begin
      select_digit = 4'b0100;
    end else if (signed'(estimate) >= signed'(limits[13:7])) begin
      select_digit = 4'b0000;
    end else if (signed'(estimate) >= signed'(limits[6:0])) begin
      select_digit = 4'b0010;
    end else begin
      select_digit = 4'b0001;
    end
  endfunction

  // minus the digit times the divisor, less the carry-in of a positive digit
  function automatic logic [19:0] digit_multiple(input logic [3:0]  digit,
                                                 input logic [18:0] scaled_divisor);
    logic [19:0] single;
    logic [19:0] double;
    single = {1'b0, scaled_divisor};
    double = {scaled_divisor, 1'b0};
    digit_multiple = ({20{digit[3]}} & ~double)
                   | ({20{digit[2]}} & ~single)
                   | ({20{digit[1]}} & single)
                   | ({20{digit[0]}} & double);
  endfunction

  // ==========================================================================
  // Stage control
  // ==========================================================================

  logic [DIV_LATENCY-1:0] stage_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[DIV_LATENCY-2:0], start};
    end
  end

  assign done = stage_valid[DIV_LATENCY-1];

  // ==========================================================================
  // Stage 1: divisor checks and normalization
  // ==========================================================================

  logic        divisor_invalid;
  logic        dividend_large;
  logic [4:0]  lead_zeros;

  assign divisor_invalid = divisor[19] | (divisor[18:0] == '0);
  assign dividend_large = (dividend[39:35] != '0) | (dividend[34:16] >= divisor[18:0]);

  always_comb begin
    lead_zeros = 5'd0;
    for (int i = 0; i < 19; i++) begin
      if (divisor[i]) begin
        lead_zeros = 5'(18 - i);
      end
    end
  end

  logic [34:0] check_dividend;
  logic [18:0] check_divisor;
  logic [4:0]  check_shift;
  logic        check_invalid;
  logic        check_saturate;

  // Stage 2 takes these only in the cycle after start
  logic clk_check;

  bpde_clock_gate u_gate_check (
    .clk         (clk),
    .enable      (start),
    .test_enable (scan_en),
    .gclk        (clk_check)
  );

  always_ff @(posedge clk_check) begin
    check_dividend <= dividend[34:0];
    check_divisor <= divisor[18:0] << lead_zeros;
    check_shift <= lead_zeros;
    check_invalid <= divisor_invalid;
    check_saturate <= dividend_large;
  end

  // ==========================================================================
  // Stage 2: dividend normalization and top quotient bit
  // ==========================================================================

  // A dividend that does not saturate stays below 2^35 after the shift.
  logic [34:0] shifted_dividend;
  logic        top_bit;

  assign shifted_dividend = check_dividend << check_shift;

  // Eight digits of -2 to 2 reach only 43,690, so the quotient bit of weight
  // 2^15 is decided here. It is compared on five dividend and four divisor
  // bits, so it can be set where the exact bit is clear, leaving a remaining
  // quotient down to -4,096 that the recurrence still covers.
  assign top_bit = (shifted_dividend[34:30] >= {1'b0, check_divisor[18:15]});

  logic [15:0] norm_low;
  logic [18:0] norm_divisor;
  logic        norm_top;
  logic        norm_invalid;
  logic        norm_saturate;

  // held through the four iterations, until the next division loads it
  logic clk_normalize;

  bpde_clock_gate u_gate_normalize (
    .clk         (clk),
    .enable      (stage_valid[0]),
    .test_enable (scan_en),
    .gclk        (clk_normalize)
  );

  always_ff @(posedge clk_normalize) begin
    norm_low <= shifted_dividend[15:0];
    norm_divisor <= check_divisor;
    norm_top <= top_bit;
    norm_invalid <= check_invalid;
    norm_saturate <= check_saturate;
  end

  // ==========================================================================
  // Iteration: two radix-4 steps per cycle
  // ==========================================================================

  // The top bit weighs 2d in the first step, so the first carry vector holds
  // -2d. It is formed as the complement of 2d - 1, because no slot is free
  // for the +1 of a negation.
  logic [18:0] divisor_less_one;
  logic [21:0] top_multiple;

  assign divisor_less_one = check_divisor - 19'd1;
  assign top_multiple = {22{top_bit}} & ~{2'b00, divisor_less_one, 1'b1};

  logic [19:0] residual_sum;
  logic [19:0] residual_carry;
  logic [1:0]  residual_carry_low;
  logic [3:0]  low_bits;
  logic [27:0] limits;

  assign low_bits = ({4{stage_valid[1]}} & norm_low[15:12])
                  | ({4{stage_valid[2]}} & norm_low[11:8])
                  | ({4{stage_valid[3]}} & norm_low[7:4])
                  | ({4{stage_valid[4]}} & norm_low[3:0]);
  assign limits = thresholds(norm_divisor[17:15]);

  // first step
  logic [21:0] step_a_sum;
  logic [21:0] step_a_carry;
  logic [6:0]  estimate_a;
  logic [3:0]  digit_a;
  logic        digit_a_zero;
  logic [17:0] multiple_a;
  logic [17:0] partial_sum;
  logic [17:0] partial_carry;

  assign step_a_sum = {residual_sum, low_bits[3:2]};
  assign step_a_carry = {residual_carry, residual_carry_low};
  assign estimate_a = step_a_sum[21:15] + step_a_carry[21:15];
  assign digit_a = select_digit(estimate_a, limits);
  assign digit_a_zero = (digit_a == '0);
  assign multiple_a = 18'(digit_multiple(digit_a, norm_divisor));
  assign partial_sum = step_a_sum[17:0] ^ step_a_carry[17:0] ^ multiple_a;
  assign partial_carry[0] = digit_a[3] | digit_a[2];
  assign partial_carry[17:1] = (step_a_sum[16:0] & step_a_carry[16:0])
                             | (step_a_sum[16:0] & multiple_a[16:0])
                             | (step_a_carry[16:0] & multiple_a[16:0]);

  // Second digit for each first digit, chosen while the first step's
  // carry-save addition settles. Each candidate repeats that addition over the
  // top eight bits, which gives the second estimate exactly.
  logic [3:0] candidate_digit [5];

  for (genvar k = 0; k < 5; k++) begin : g_candidate
    localparam logic [4:0] FIRST = 5'(1 << k);
    localparam logic [3:0] CANDIDATE = {FIRST[4:3], FIRST[1:0]};

    logic [7:0] multiple;
    logic [6:0] top_sum;
    logic [6:0] top_carry;
    logic [6:0] estimate;

    assign multiple = 8'(digit_multiple(CANDIDATE, norm_divisor) >> 12);
    assign top_sum = step_a_sum[19:13] ^ step_a_carry[19:13] ^ multiple[7:1];
    assign top_carry = (step_a_sum[18:12] & step_a_carry[18:12])
                     | (step_a_sum[18:12] & multiple[6:0])
                     | (step_a_carry[18:12] & multiple[6:0]);
    assign estimate = top_sum + top_carry;
    assign candidate_digit[k] = select_digit(estimate, limits);
  end

  // second step
  logic [3:0]  digit_b;
  logic [19:0] step_b_sum;
  logic [19:0] step_b_carry;
  logic [19:0] multiple_b;
  logic [19:0] next_sum;
  logic [19:0] next_carry;

  assign digit_b = ({4{digit_a[0]}} & candidate_digit[0])
                 | ({4{digit_a[1]}} & candidate_digit[1])
                 | ({4{digit_a_zero}} & candidate_digit[2])
                 | ({4{digit_a[2]}} & candidate_digit[3])
                 | ({4{digit_a[3]}} & candidate_digit[4]);
  assign step_b_sum = {partial_sum[17:0], low_bits[1:0]};
  assign step_b_carry = {partial_carry[17:0], 2'b00};
  assign multiple_b = digit_multiple(digit_b, norm_divisor);
  assign next_sum = step_b_sum ^ step_b_carry ^ multiple_b;
  assign next_carry[0] = digit_b[3] | digit_b[2];
  assign next_carry[19:1] = (step_b_sum[18:0] & step_b_carry[18:0])
                          | (step_b_sum[18:0] & multiple_b[18:0])
                          | (step_b_carry[18:0] & multiple_b[18:0]);

  // The initial residual is loaded at the end of the loop, where the select
  // is early, rather than multiplexed in front of the digit selection. The
  // fourth iteration's residual goes to the final registers alone.
  logic clk_residual;

  bpde_clock_gate u_gate_residual (
    .clk         (clk),
    .enable      (|stage_valid[3:0]),
    .test_enable (scan_en),
    .gclk        (clk_residual)
  );

  always_ff @(posedge clk_residual) begin
    if (stage_valid[0]) begin
      residual_sum <= {1'b0, shifted_dividend[34:16]};
      residual_carry <= top_multiple[21:2];
      residual_carry_low <= top_multiple[1:0];
    end else begin
      residual_sum <= next_sum;
      residual_carry <= next_carry;
      residual_carry_low <= 2'b00;
    end
  end

  // A division started four cycles later loads the residual on the edge
  // that ends this one, so the last residual is also copied aside. The
  // digits shift in over the four iterations.
  logic [19:0] final_sum;
  logic [19:0] final_carry;
  logic [15:0] quotient_plus;
  logic [15:0] quotient_minus;
  logic        clk_final;
  logic        clk_digits;

  bpde_clock_gate u_gate_final (
    .clk         (clk),
    .enable      (stage_valid[4]),
    .test_enable (scan_en),
    .gclk        (clk_final)
  );

  bpde_clock_gate u_gate_digits (
    .clk         (clk),
    .enable      (|stage_valid[4:1]),
    .test_enable (scan_en),
    .gclk        (clk_digits)
  );

  always_ff @(posedge clk_final) begin
    final_sum <= next_sum;
    final_carry <= next_carry;
  end

  always_ff @(posedge clk_digits) begin
    quotient_plus <= {quotient_plus[11:0], digit_a[3:2], digit_b[3:2]};
    quotient_minus <= {quotient_minus[11:0], digit_a[0], digit_a[1], digit_b[0], digit_b[1]};
  end

  // A division started four cycles later reloads stage 2 in the last
  // iteration, so the result stage reads these flags one cycle delayed.
  logic held_top;
  logic held_invalid;
  logic held_saturate;

  always_ff @(posedge clk_final) begin
    held_top <= norm_top;
    held_invalid <= norm_invalid;
    held_saturate <= norm_saturate;
  end

  // ==========================================================================
  // Result: remainder sign, conversion and special cases
  // ==========================================================================

  logic signed [19:0] remainder;

  assign remainder = final_sum + final_carry;

  // Both conversions are formed while the remainder sign settles. The choice
  // is written as gates, because a multiplexer of two adders is merged into
  // one adder with the sign as a late carry-in.
  logic        negative;
  logic [15:0] converted;
  logic [15:0] converted_less_one;
  logic [15:0] quotient_low;

  assign negative = (remainder < 0);
  assign converted = quotient_plus - quotient_minus;
  assign converted_less_one = quotient_plus + ~quotient_minus;
  assign quotient_low = ({16{negative}} & converted_less_one) | ({16{~negative}} & converted);

  // special cases
  logic [15:0] result;

  assign result = held_invalid  ? 16'h0000
                : held_saturate ? 16'hFFFF
                : {quotient_low[15] ^ held_top, quotient_low[14:0]};

  logic clk_quotient;

  bpde_clock_gate u_gate_quotient (
    .clk         (clk),
    .enable      (stage_valid[5]),
    .test_enable (scan_en),
    .gclk        (clk_quotient)
  );

  always_ff @(posedge clk_quotient) begin
    quotient <= result;
    flag <= held_invalid | held_saturate;
  end

endmodule

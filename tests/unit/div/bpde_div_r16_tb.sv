// ============================================================================
// bpde_div_r16_tb.sv: self-checking unit testbench for the divider
// ============================================================================

module bpde_div_r16_tb;

  localparam int LATENCY = 7;
  localparam int RANDOM_CASES = 200000;

  logic               clk = 1'b0;
  logic               rst_n = 1'b0;
  logic               start = 1'b0;
  logic        [39:0] dividend = '0;
  logic signed [19:0] divisor = '0;
  logic               done;
  logic        [15:0] quotient;
  logic               flag;

  bpde_div_r16 dut (
    .clk      (clk),
    .rst_n    (rst_n),
    .scan_en  (1'b0),
    .start    (start),
    .dividend (dividend),
    .divisor  (divisor),
    .done     (done),
    .quotient (quotient),
    .flag     (flag)
  );

  always #5 clk = ~clk;

  // ==========================================================================
  // Reference model
  // ==========================================================================

  typedef struct {
    longint      issue_cycle;
    logic [39:0] dividend;
    longint      divisor;
    logic [15:0] quotient;
    logic        flag;
  } expected_t;

  function automatic expected_t reference(longint issue_cycle, logic [39:0] n, logic signed [19:0] d);
    expected_t result;
    longint    numerator;
    longint    denominator;
    numerator = longint'(n);
    denominator = longint'(d);
    result.issue_cycle = issue_cycle;
    result.dividend = n;
    result.divisor = denominator;
    if (denominator <= 0) begin
      result.quotient = 16'h0000;
      result.flag = 1'b1;
    end else if (numerator >= denominator * 65536) begin
      result.quotient = 16'hFFFF;
      result.flag = 1'b1;
    end else begin
      result.quotient = 16'(numerator / denominator);
      result.flag = 1'b0;
    end
    return result;
  endfunction

  // ==========================================================================
  // Monitor
  // ==========================================================================

  expected_t   pending[$];
  longint      cycle = 0;
  int          passed = 0;
  int          failed = 0;
  int          saturated = 0;
  int          rejected = 0;
  int          upper_half = 0;
  logic        have_result = 1'b0;
  logic [15:0] last_quotient;
  logic        last_flag;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  task automatic report_failure(string message);
    failed++;
    if (failed <= 20) begin
      $display("FAIL cycle %0d: %s", cycle, message);
    end
  endtask

  // outputs are sampled at the falling edge, away from the flops' updates
  always @(negedge clk) begin
    if (rst_n && done) begin
      if (pending.size() == 0) begin
        report_failure("done without a division in flight");
      end else begin
        expected_t item;
        item = pending.pop_front();
        if (cycle != item.issue_cycle + longint'(LATENCY)) begin
          report_failure($sformatf("done %0d cycles after start", cycle - item.issue_cycle));
        end else if (quotient !== item.quotient || flag !== item.flag) begin
          report_failure($sformatf("%0d / %0d gave %0d flag %b, expected %0d flag %b",
                                   item.dividend, item.divisor, quotient, flag,
                                   item.quotient, item.flag));
        end else begin
          passed++;
          saturated += int'(item.flag && item.quotient == 16'hFFFF);
          rejected += int'(item.flag && item.quotient == 16'h0000);
          upper_half += int'(!item.flag && item.quotient[15]);
        end
      end
      have_result = 1'b1;
      last_quotient = quotient;
      last_flag = flag;
    end else if (rst_n && have_result && (quotient !== last_quotient || flag !== last_flag)) begin
      report_failure("result changed between done pulses");
    end
    if (rst_n && pending.size() > 0 && cycle > pending[0].issue_cycle + longint'(LATENCY)) begin
      report_failure("done missing");
      void'(pending.pop_front());
    end
  end

  // ==========================================================================
  // Stimulus
  // ==========================================================================

  // Inputs carry random values outside the start cycle, so that a divider
  // sampling them late gives a wrong result.
  task automatic scramble_inputs();
    dividend = 40'({$urandom, $urandom});
    divisor = 20'($urandom);
  endtask

  task automatic issue(logic [39:0] n, logic signed [19:0] d, int gap = 4);
    @(negedge clk);
    start = 1'b1;
    dividend = n;
    divisor = d;
    pending.push_back(reference(cycle, n, d));
    for (int i = 0; i < gap; i++) begin
      @(negedge clk);
      start = 1'b0;
      scramble_inputs();
    end
  endtask

  // bit length spread evenly over 1 to 19
  function automatic logic signed [19:0] random_divisor();
    int          length;
    logic [18:0] value;
    length = $urandom_range(19, 1);
    value = 19'($urandom) & ((19'd1 << length) - 19'd1);
    value = value | (19'd1 << (length - 1));
    return {1'b0, value};
  endfunction

  function automatic logic [39:0] from_quotient(longint q, logic signed [19:0] d, longint r);
    return 40'(q * longint'(d) + r);
  endfunction

  function automatic logic [39:0] random_dividend(logic signed [19:0] d);
    longint d_value;
    longint special[8] = '{0, 1, 32767, 32768, 43690, 43691, 65534, 65535};
    int     mode;
    int     length;
    d_value = longint'(d);
    mode = $urandom_range(9, 0);
    if (mode < 4) begin
      return from_quotient(longint'($urandom_range(65535, 0)), d, longint'($urandom) % d_value);
    end else if (mode < 6) begin
      return from_quotient(special[$urandom_range(7, 0)],
                           d,
                           ($urandom_range(1, 0) == 1) ? d_value - 1 : longint'($urandom) % d_value);
    end else if (mode < 8) begin
      length = $urandom_range(40, 0);
      return 40'({$urandom, $urandom}) & ((40'd1 << length) - 40'd1);
    end else if (mode < 9) begin
      return 40'(d_value * 65536 + longint'($urandom_range(6, 0)) - 3);
    end else begin
      return 40'({$urandom, $urandom});
    end
  endfunction

  function automatic logic signed [19:0] special_divisor();
    int choice;
    choice = $urandom_range(3, 0);
    unique case (choice)
      0: return 20'sd0;
      1: return -20'sd1;
      2: return 20'sh80000;
      default: return 20'sh80000 | 20'($urandom);
    endcase
  endfunction

  task automatic directed_cases();
    logic signed [19:0] divisors[6] = '{20'sd1, 20'sd3, 20'sd1000, 20'sd46341, 20'sd262144, 20'sd524287};
    longint             quotients[6] = '{32767, 32768, 43690, 43691, 65534, 65535};
    longint             d_value;

    foreach (divisors[i]) begin
      d_value = longint'(divisors[i]);
      foreach (quotients[j]) begin
        issue(from_quotient(quotients[j], divisors[i], 0), divisors[i]);
        issue(from_quotient(quotients[j], divisors[i], d_value - 1), divisors[i]);
      end
      issue(40'(d_value * 65536), divisors[i]);
      issue(40'(d_value * 65536 - 1), divisors[i]);
      issue(40'd0, divisors[i]);
      issue(40'hFF_FFFF_FFFF, divisors[i]);
    end

    issue(40'd50_000_000, 20'sd1000);
    issue(40'd12345, 20'sd0);
    issue(40'd12345, -20'sd1);
    issue(40'd0, 20'sh80000);
    issue(40'hFF_FFFF_FFFF, 20'sd0);
    issue(40'hFF_FFFF_FFFF, 20'sd524287);
    issue(40'(longint'(524287) * 65536 - 1), 20'sd524287);
  endtask

  // A reset in mid-traffic discards the divisions in flight, and a start in
  // the first cycle after release must complete normally.
  task automatic reset_case();
    issue(40'd1_000_000, 20'sd7);
    issue(40'd2_000_000, 20'sd9, 1);
    @(negedge clk);
    rst_n = 1'b0;
    pending.delete();
    have_result = 1'b0;
    @(negedge clk);
    rst_n = 1'b1;
    issue(40'd3_000_000, 20'sd11);
    repeat (LATENCY + 2) @(negedge clk);
  endtask

  int seed;

  initial begin
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    $display("seed %0d", seed);

    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    repeat (2) @(negedge clk);

    directed_cases();
    reset_case();

    for (int i = 0; i < RANDOM_CASES; i++) begin
      logic signed [19:0] d;
      int                 gap;
      d = ($urandom_range(99, 0) < 3) ? special_divisor() : random_divisor();
      gap = ($urandom_range(9, 0) < 8) ? 4 : $urandom_range(12, 5);
      if (d > 0) begin
        issue(random_dividend(d), d, gap);
      end else begin
        issue(40'({$urandom, $urandom}), d, gap);
      end
    end

    repeat (LATENCY + 3) @(negedge clk);
    if (pending.size() != 0) begin
      report_failure($sformatf("%0d divisions never completed", pending.size()));
    end
    $display("checked: %0d saturated, %0d invalid divisor, %0d quotients of 32,768 or more",
             saturated, rejected, upper_half);
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1, "divider unit test failed");
    end
    $finish;
  end

endmodule

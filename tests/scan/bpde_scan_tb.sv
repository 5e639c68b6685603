// ============================================================================
// bpde_scan_tb.sv: scan shift through every chain of a netlist
// ============================================================================

`timescale 1ns/1ps

`ifndef SCAN_TOP
`define SCAN_TOP bedstraw_pde
`endif

module bpde_scan_tb;

  localparam int  CHAINS      = 8;
  localparam int  PATTERN     = 512;
  localparam int  MAX_CYCLES  = 32768;
  localparam real SHIFT_HALF  = 20.0;
  localparam real FMT_OFFSET  = 10.0;

  logic        clk_core = 1'b0;
  logic        clk_fmt  = 1'b0;
  logic [7:0]  scan_in  = '0;
  logic [7:0]  scan_out;
  logic        in_ready;
  logic        out_valid;
  logic [67:0] out_data;

  // Shift mode: test_mode and scan_en high, resets released at the pins
  `SCAN_TOP dut (
    .clk_core   (clk_core),
    .rst_core_n (1'b1),
    .rst_fmt_n  (1'b1),
    .in_valid   (1'b0),
    .in_ready   (in_ready),
    .in_data    (72'd0),
    .test_mode  (1'b1),
    .scan_en    (1'b1),
    .scan_in    (scan_in),
    .scan_out   (scan_out),
    .clk_fmt    (clk_fmt),
    .out_valid  (out_valid),
    .out_ready  (1'b0),
    .out_data   (out_data)
  );

  // ==========================================================================
  // Chain list
  // ==========================================================================

  // One line a chain: chain N clock CLK length L first INST last INST
  int    expected [CHAINS];
  string clock_name [CHAINS];
  string first_cell [CHAINS];
  string last_cell [CHAINS];
  bit    listed [CHAINS];
  int    list_errors = 0;
  int    longest = 0;

  task automatic read_chain_list(input string path);
    int    handle;
    int    fields;
    int    line_number;
    int    chain;
    int    length;
    string line;
    string word_chain;
    string word_clock;
    string word_length;
    string word_first;
    string word_last;
    string clock;
    string first;
    string last;
    string wanted;

    handle = $fopen(path, "r");
    if (handle == 0) begin
      $display("SCAN FAIL: cannot open chain list %s", path);
      list_errors++;
      return;
    end
    line_number = 0;
    while ($fgets(line, handle) > 0) begin
      line_number++;
      fields = $sscanf(line, "%s %d %s %s %s %d %s %s %s %s", word_chain, chain, word_clock,
                       clock, word_length, length, word_first, first, word_last, last);
      if (fields <= 0) continue;
      if (fields != 10 || word_chain != "chain" || word_clock != "clock"
          || word_length != "length" || word_first != "first" || word_last != "last"
          || chain < 0 || chain >= CHAINS || length < 1) begin
        $display("SCAN FAIL: %s line %0d not understood: %s", path, line_number, line);
        list_errors++;
        continue;
      end
      if (listed[chain]) begin
        $display("SCAN FAIL: chain %0d listed twice", chain);
        list_errors++;
      end
      listed[chain]     = 1'b1;
      expected[chain]   = length;
      clock_name[chain] = clock;
      first_cell[chain] = first;
      last_cell[chain]  = last;
      if (length > longest) longest = length;
    end
    $fclose(handle);

    // Chain 7 holds the formatter-domain flops, the others the core's
    for (int index = 0; index < CHAINS; index++) begin
      if (index == 7) wanted = "clk_fmt";
      else wanted = "clk_core";
      if (!listed[index]) begin
        $display("SCAN FAIL: chain %0d missing from %s", index, path);
        list_errors++;
      end else if (clock_name[index] != wanted) begin
        $display("SCAN FAIL: chain %0d listed on %s", index, clock_name[index]);
        list_errors++;
      end
    end
  endtask

  // ==========================================================================
  // Shift
  // ==========================================================================

  // Each chain is flushed with zeros, then gets its pattern, whose first bit
  // is 1 and marks the arrival, then zeros again until every bit is out.
  int          flush;
  int          cycles;
  int          step [CHAINS];
  bit          sent [CHAINS][MAX_CYCLES];
  logic        seen [CHAINS][MAX_CYCLES];
  bit          started = 1'b0;
  bit          done [CHAINS];
  int          finished = 0;
  logic [31:0] lfsr [CHAINS];

  function automatic bit stimulus(input int chain, input int cycle);
    bit value;
    if (cycle < flush || cycle >= flush + PATTERN) return 1'b0;
    if (cycle == flush) return 1'b1;
    value = lfsr[chain][0];
    lfsr[chain] = {1'b0, lfsr[chain][31:1]} ^ (value ? 32'h8020_0003 : 32'h0);
    return value;
  endfunction

  // scan_out is sampled and scan_in changed on the falling edge of the
  // chain's own clock, half a period from either rising edge
  task automatic shift_step(input int chain);
    bit value;
    if (!started || done[chain]) return;
    seen[chain][step[chain]] = scan_out[chain];
    value = stimulus(chain, step[chain]);
    sent[chain][step[chain]] = value;
    scan_in[chain] <= value;
    step[chain]++;
    if (step[chain] == cycles) begin
      done[chain] = 1'b1;
      finished++;
    end
  endtask

  always @(negedge clk_core) begin
    for (int chain = 0; chain < 7; chain++) shift_step(chain);
  end

  always @(negedge clk_fmt) shift_step(7);

  // ==========================================================================
  // Judgement
  // ==========================================================================

  int passed = 0;
  int failed = 0;

  task automatic judge(input int chain);
    int arrival;
    int length;
    int wrong;
    int first_wrong;

    arrival = -1;
    for (int cycle = flush; cycle < cycles; cycle++) begin
      if (seen[chain][cycle] === 1'b1) begin
        arrival = cycle;
        break;
      end
    end
    if (arrival < 0) begin
      $display("SCAN FAIL: chain %0d (%s): no bit of the pattern arrived in %0d cycles",
               chain, clock_name[chain], cycles - flush);
      failed++;
      return;
    end
    length = arrival - flush;

    // From the end of the flush on, scan_out must be scan_in delayed by the
    // measured length
    wrong = 0;
    first_wrong = -1;
    for (int cycle = flush; cycle < cycles; cycle++) begin
      if (cycle < length) continue;
      if (seen[chain][cycle] !== sent[chain][cycle - length]) begin
        wrong++;
        if (first_wrong < 0) first_wrong = cycle - flush;
      end
    end

    if (wrong != 0) begin
      $display("SCAN FAIL: chain %0d (%s): length %0d, %0d of %0d bits wrong, first %0d cycles after the flush",
               chain, clock_name[chain], length, wrong, cycles - flush, first_wrong);
      failed++;
    end else if (length != expected[chain]) begin
      $display("SCAN FAIL: chain %0d (%s): length %0d, chain list gives %0d (%s to %s)",
               chain, clock_name[chain], length, expected[chain], first_cell[chain], last_cell[chain]);
      failed++;
    end else begin
      $display("SCAN PASS: chain %0d (%s): length %0d, %0d pattern bits intact and in order",
               chain, clock_name[chain], length, PATTERN);
      passed++;
    end
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  always #(SHIFT_HALF) clk_core = ~clk_core;

  initial begin
    #(FMT_OFFSET);
    forever #(SHIFT_HALF) clk_fmt = ~clk_fmt;
  end

  initial begin
    string path;
    int    seed;

    if (!$value$plusargs("chains=%s", path)) begin
      $display("SCAN FAIL: no chain list given (+chains=FILE)");
      $display("0 passed, 1 failed");
      $finish;
    end
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    read_chain_list(path);

    flush  = 2 * longest + 16;
    cycles = flush + PATTERN + longest + 16;
    if (cycles > MAX_CYCLES) begin
      $display("SCAN FAIL: chains of %0d flops need %0d cycles, more than the bench holds", longest, cycles);
      $display("0 passed, 1 failed");
      $finish;
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      lfsr[chain] = 32'h1ace_b00c ^ (32'(seed) * 32'h9e37_79b9) ^ (32'(chain + 1) << 20);
      if (lfsr[chain] == '0) lfsr[chain] = 32'h1;
    end
    $display("SCAN INFO: %0d cycles of %0.1f ns a chain, flush %0d, pattern %0d bits",
             cycles, 2 * SHIFT_HALF, flush, PATTERN);

    started = 1'b1;
    wait (finished == CHAINS);
    #1;

    for (int chain = 0; chain < CHAINS; chain++) begin
      if (listed[chain]) judge(chain);
    end
    if (list_errors != 0) failed++;
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule

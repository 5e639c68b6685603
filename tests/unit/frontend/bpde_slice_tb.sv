// ============================================================================
// bpde_slice_tb.sv: window slice testbench with the kit SRAM model
// ============================================================================

// Inputs are driven and outputs checked on the falling edge. The element,
// column and flag are random outside the valid cycle, because the slice must
// take them in that cycle alone.

module bpde_slice_tb;

  parameter int CYCLES_PER_PIXEL = 4;

  localparam int LATENCY     = 5;
  localparam int MAX_PIXELS  = 8192;
  localparam int TIMEOUT     = 400000;

  logic               clk;
  logic               rst_n;
  logic               in_valid;
  logic        [7:0]  in_column;
  logic               in_complete;
  logic signed [15:0] in_element;
  logic               wsum_valid;
  logic signed [20:0] wsum;

  bpde_window_slice dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (1'b0),
    .in_valid    (in_valid),
    .in_column   (in_column),
    .in_complete (in_complete),
    .in_element  (in_element),
    .wsum_valid  (wsum_valid),
    .wsum        (wsum)
  );

  initial clk = 1'b0;
  always #3.52 clk = ~clk;

  int cycle = 0;
  always @(posedge clk) cycle <= cycle + 1;

  // ==========================================================================
  // Vectors: element 15:0, column 23:16, complete 24, window sum 45:25
  // ==========================================================================

  logic [47:0] vectors [MAX_PIXELS+1];
  int          pixels;

  int passed = 0;
  int failed = 0;

  task automatic check(input bit condition, input string text);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      if (failed <= 20) begin
        $display("FAIL cycle %0d: %s", cycle, text);
      end
    end
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  int expect_sum [int];
  int resets = 0;
  int sums = 0;

  initial begin
    string path;
    int next;
    int wait_cycles;
    bit pause = 1'b0;
    logic [47:0] vector;

    if (!$value$plusargs("vectors=%s", path)) begin
      $display("FAIL: +vectors=FILE missing");
      $finish;
    end
    $readmemh(path, vectors);
    pixels = int'(vectors[0]);
    if (pixels == 0 || pixels > MAX_PIXELS) begin
      $display("FAIL: no vectors read");
      $finish;
    end

    rst_n = 1'b1;
    in_valid = 1'b0;
    in_column = '0;
    in_complete = 1'b0;
    in_element = '0;
    #1;
    rst_n = 1'b0;
    repeat (3) @(negedge clk);
    rst_n = 1'b1;

    next = 0;
    wait_cycles = 0;
    while (cycle < TIMEOUT) begin
      @(negedge clk);

      // Window sums
      if (expect_sum.exists(cycle)) begin
        check(wsum_valid, $sformatf("pixel %0d: wsum_valid missing", expect_sum[cycle]));
        vector = vectors[expect_sum[cycle]+1];
        check(wsum == vector[45:25], $sformatf("pixel %0d: sum %0d, expected %0d",
              expect_sum[cycle], wsum, $signed(vector[45:25])));
        expect_sum.delete(cycle);
        sums++;
      end else begin
        check(!wsum_valid, "unexpected wsum_valid");
      end

      // A core reset in a pause leaves the line buffer and the sums intact
      if (pause && expect_sum.size() == 0 && wait_cycles > LATENCY) begin
        pause = 1'b0;
        rst_n = 1'b0;
        #0.1;
        check(!wsum_valid, "wsum_valid in reset");
        @(negedge clk);
        rst_n = 1'b1;
        resets++;
        continue;
      end

      // Pixels at least one slot apart, with random gaps
      in_valid = 1'b0;
      in_column = 8'($urandom);
      in_complete = 1'($urandom);
      in_element = 16'($urandom);
      wait_cycles++;
      if (next < pixels && !pause && wait_cycles >= CYCLES_PER_PIXEL
          && $urandom_range(3) != 0) begin
        vector = vectors[next+1];
        in_valid = 1'b1;
        in_element = vector[15:0];
        in_column = vector[23:16];
        in_complete = vector[24];
        if (vector[24]) begin
          expect_sum[cycle + LATENCY] = next;
        end
        next++;
        wait_cycles = 0;
        pause = next % 200 == 0;
      end

      if (next >= pixels && expect_sum.size() == 0 && wait_cycles > LATENCY + 1) begin
        break;
      end
    end

    check(next == pixels && expect_sum.size() == 0, "vectors not finished");
    check(resets > 0, "no reset between pixels");
    $display("pixels %0d, window sums %0d, resets %0d, cycles %0d", next, sums, resets, cycle);
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule

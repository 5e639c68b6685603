// ============================================================================
// bpde_chain_tb.sv: front end to deorientation input, through the top level
// ============================================================================

// The top is driven through its ports. The rounded window sums are checked
// where the transport hands them to the deorientation unit, and the FIFO
// write enable is timed against the latency that the top declares.

module bpde_chain_tb;

  parameter int CYCLES_PER_PIXEL = 4;

  localparam int MAX_WORDS = 4096;
  localparam int TIMEOUT   = 200000;
  localparam int COHERENCY_UNITS   = (9 + CYCLES_PER_PIXEL - 1) / CYCLES_PER_PIXEL;
  localparam int COHERENCY_LATENCY = (9 + COHERENCY_UNITS - 1) / COHERENCY_UNITS + 2;

  logic        clk_core;
  logic        clk_fmt;
  logic        rst_core_n;
  logic        rst_fmt_n;
  logic        in_valid;
  logic        in_ready;
  logic [71:0] in_data;
  logic [7:0]  scan_out;
  logic        out_valid;
  logic        out_ready;
  logic [67:0] out_data;

  bedstraw_pde #(
    .CYCLES_PER_PIXEL (CYCLES_PER_PIXEL)
  ) dut (
    .clk_core   (clk_core),
    .rst_core_n (rst_core_n),
    .rst_fmt_n  (rst_fmt_n),
    .in_valid   (in_valid),
    .in_ready   (in_ready),
    .in_data    (in_data),
    .test_mode  (1'b0),
    .scan_en    (1'b0),
    .scan_in    (8'h00),
    .scan_out   (scan_out),
    .clk_fmt    (clk_fmt),
    .out_valid  (out_valid),
    .out_ready  (out_ready),
    .out_data   (out_data)
  );

  initial clk_core = 1'b0;
  always #3.52 clk_core = ~clk_core;

  initial begin
    clk_fmt = 1'b0;
    #1.37;
    forever #5.0 clk_fmt = ~clk_fmt;
  end

  int cycle = 0;
  always @(posedge clk_core) cycle <= cycle + 1;

  // ==========================================================================
  // Vectors: word 71:0, rounded sums 215:72, complete 216
  // ==========================================================================

  logic [219:0] vectors [MAX_WORDS+1];
  int           words;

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
  // Output link
  // ==========================================================================

  int received = 0;

  always @(posedge clk_fmt) begin
    if (out_valid && out_ready) begin
      received <= received + 1;
    end
  end

  // The formatter stalls for a while, so that the credits run out
  int starved = 0;

  always @(negedge clk_fmt) begin
    out_ready <= (cycle < 700 || cycle > 1500) && $urandom_range(3) != 0;
  end

  always @(posedge clk_core) begin
    if (dut.u_in_port.credits == 0) begin
      starved <= starved + 1;
    end
  end

  // ==========================================================================
  // Sequence
  // ==========================================================================

  int expect_broadcast [int];
  int expect_write [int];
  int completing = 0;

  initial begin
    string path;
    int next;
    bit taken;
    logic [219:0] vector;
    int transport_cycles;

    if (!$value$plusargs("vectors=%s", path)) begin
      $display("FAIL: +vectors=FILE missing");
      $finish;
    end
    $readmemh(path, vectors);
    words = int'(vectors[0]);
    if (words == 0 || words > MAX_WORDS) begin
      $display("FAIL: no vectors read");
      $finish;
    end

    // From the cycle before the accepting edge to the transport's output:
    // port 2, coherency, slice 5 and transport 2
    transport_cycles = 2 + COHERENCY_LATENCY + 5 + 2;

    rst_core_n = 1'b1;
    rst_fmt_n = 1'b1;
    in_valid = 1'b0;
    in_data = '0;
    #1;
    rst_core_n = 1'b0;
    rst_fmt_n = 1'b0;
    repeat (16) @(negedge clk_fmt);
    rst_core_n = 1'b1;
    rst_fmt_n = 1'b1;

    next = 0;
    taken = 1'b0;
    while (cycle < TIMEOUT) begin
      @(negedge clk_core);

      if (taken) begin
        in_valid = 1'b0;
        taken = 1'b0;
      end

      check(scan_out == 8'h00, "scan_out not tied low");

      // Transport output
      if (expect_broadcast.exists(cycle)) begin
        vector = vectors[expect_broadcast[cycle]+1];
        check(dut.broadcast_valid, $sformatf("word %0d: no window at the transport",
              expect_broadcast[cycle]));
        for (int k = 0; k < 9; k++) begin
          check(dut.broadcast[k] == vector[72+16*k +: 16],
                $sformatf("word %0d: element %0d rounded sum %0d, expected %0d",
                          expect_broadcast[cycle], k, dut.broadcast[k],
                          $signed(vector[72+16*k +: 16])));
        end
        expect_broadcast.delete(cycle);
      end else begin
        check(!dut.broadcast_valid, "unexpected window at the transport");
      end

      // FIFO write, LATENCY edges after acceptance
      if (expect_write.exists(cycle)) begin
        check(dut.result_valid, $sformatf("word %0d: no FIFO write after %0d cycles",
              expect_write[cycle], dut.LATENCY));
        expect_write.delete(cycle);
      end else begin
        check(!dut.result_valid, "unexpected FIFO write");
      end

      // Source with random gaps
      if (!in_valid && next < words && $urandom_range(2) != 0) begin
        in_valid = 1'b1;
        in_data = vectors[next+1][71:0];
      end
      if (in_valid && in_ready) begin
        if (vectors[next+1][216]) begin
          expect_broadcast[cycle + transport_cycles] = next;
          expect_write[cycle + dut.LATENCY] = next;
          completing++;
        end
        next++;
        taken = 1'b1;
      end

      if (next >= words && expect_write.size() == 0 && received == completing) begin
        break;
      end
    end

    check(next == words, $sformatf("%0d of %0d words accepted", next, words));
    check(received == completing, $sformatf("%0d results received, %0d expected", received,
                                            completing));
    check(starved > 0, "the credits never ran out");
    $display("words %0d, windows %0d, latency %0d, cycles %0d, cycles without credit %0d", next,
             completing, dut.LATENCY, cycle, starved);
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule

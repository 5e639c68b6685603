// ============================================================================
// bpde_reset4_tb.sv: four-state reset simulation of a netlist
// ============================================================================

`timescale 1ns/1ps

module bpde_reset4_tb;

  localparam real CORE_HALF    = 3.52;
  localparam real FMT_HALF     = 5.0;
  localparam real FMT_OFFSET   = 1.3;
  localparam real RESET_LENGTH = 160.0;
  localparam int  WIDTH        = 8;
  localparam int  ROWS         = 8;
  localparam int  RESULTS      = (WIDTH - 4) * (ROWS - 4);

  // Reset pins start high, so that every register stays unknown until the
  // first reset
  logic        clk_core   = 1'b0;
  logic        clk_fmt    = 1'b0;
  logic        rst_core_n = 1'b1;
  logic        rst_fmt_n  = 1'b1;
  logic        in_valid   = 1'b0;
  logic        in_ready;
  logic [71:0] in_data    = '0;
  logic [7:0]  scan_out;
  logic        out_valid;
  logic        out_ready  = 1'b1;
  logic [67:0] out_data;

  bedstraw_pde dut (
    .clk_core   (clk_core),
    .rst_core_n (rst_core_n),
    .rst_fmt_n  (rst_fmt_n),
    .in_valid   (in_valid),
    .in_ready   (in_ready),
    .in_data    (in_data),
    .test_mode  (1'b0),
    .scan_en    (1'b0),
    .scan_in    (8'd0),
    .scan_out   (scan_out),
    .clk_fmt    (clk_fmt),
    .out_valid  (out_valid),
    .out_ready  (out_ready),
    .out_data   (out_data)
  );

  always #(CORE_HALF) clk_core = ~clk_core;

  initial begin
    #(FMT_OFFSET);
    forever #(FMT_HALF) clk_fmt = ~clk_fmt;
  end

  // Bad input for the check itself: the out_valid flop loses its reset. The
  // cell model's inverted reset is forced, because forcing a port would
  // also force the net that it is collapsed into.
`ifdef RESET4_LOSE_RESET
  initial force dut.u_out_port.\out_valid$_DFFE_PN0P_ .int_fwire_r = 1'b0;
`endif

  // ==========================================================================
  // Control output checks
  // ==========================================================================

  // A reset pin of the output's own domain pulls it low at once, and one of
  // the other domain from the GRACE-th edge of the output's clock on. After
  // the last pin rises, in_ready stays low until the GRACE-th clk_core edge.
  parameter int GRACE = 3;

  bit    armed        = 1'b0;
  bit    ready_low    = 1'b0;
  bit    valid_low    = 1'b0;
  bit    scan_tied    = 1'b0;
  int    samples      = 0;
  int    failures     = 0;
  int    results      = 0;
  int    unknown_data = 0;
  string phase        = "start";

  task automatic report(input string where, input string what);
    failures++;
    if (failures <= 10)
      $display("RESET4 FAIL: %s, %s at %0.2f ns: %s in_ready=%b out_valid=%b scan_out=%b",
               phase, where, $realtime, what, in_ready, out_valid, scan_out);
  endtask

  // Icarus 13 returns 1 from $isunknown of any concatenation, so each
  // output is tested on its own.
  task automatic judge(input string where);
    if (!armed) return;
    samples++;
    if ($isunknown(in_ready) || $isunknown(out_valid)) report(where, "unknown");
    else if (ready_low && in_ready !== 1'b0) report(where, "in_ready high in reset");
    else if (valid_low && out_valid !== 1'b0) report(where, "out_valid high in reset");
    if (scan_tied && scan_out !== 8'h00) report(where, "scan_out not tied low");
  endtask

  always @(negedge clk_core) judge("clk_core");
  always @(negedge clk_fmt) judge("clk_fmt");
  always @(in_ready or out_valid) judge("change");

  always @(posedge clk_fmt) begin
    if (out_valid === 1'b1 && out_ready === 1'b1) begin
      results++;
      if ($isunknown(out_data)) unknown_data++;
    end
  end

  // ==========================================================================
  // Stimulus
  // ==========================================================================

  bit abort = 1'b0;

  function automatic logic [71:0] pixel_word(input int index);
    logic [11:0] sample [6];
    for (int field = 0; field < 6; field++) begin
      sample[field] = 12'((index * 37 + field * 501) % 3000 - 1500);
    end
    return {sample[5], sample[4], sample[3], sample[2], sample[1], sample[0]};
  endfunction

  // Inputs change 1 ns after the edge, so that the gated input register
  // never samples them in the same time step
  task automatic send(input logic [71:0] word);
    in_data  <= word;
    in_valid <= 1'b1;
    do @(posedge clk_core); while (in_ready !== 1'b1 && !abort);
    #1;
    in_valid <= 1'b0;
  endtask

  task automatic send_tile();
    send({36'd0, 16'(WIDTH), 8'h00, 12'h800});
    for (int index = 0; index < WIDTH * ROWS && !abort; index++) begin
      send(pixel_word(index));
    end
  endtask

  // Reset edges fall between clock edges, at a random phase of both clocks
  task automatic pulse_reset(input bit core, input bit fmt);
    #(0.2 + ($urandom % 600) / 100.0);
    if (core) rst_core_n <= 1'b0;
    if (fmt)  rst_fmt_n  <= 1'b0;
    #0.05;
    armed = 1'b1;
    fork
      #(RESET_LENGTH - 0.05);
      begin
        if (!core) begin
          repeat (GRACE) @(posedge clk_core);
          #0.05;
        end
        ready_low = 1'b1;
      end
      begin
        if (!fmt) begin
          repeat (GRACE) @(posedge clk_fmt);
          #0.05;
        end
        valid_low = 1'b1;
      end
    join
    valid_low = 1'b0;
    rst_core_n <= 1'b1;
    rst_fmt_n  <= 1'b1;
    repeat (GRACE - 1) @(posedge clk_core);
    #0.05;
    ready_low = 1'b0;
  endtask

  // One tile after a release must give exactly its own results
  task automatic run_tile(input string name);
    phase = name;
    results = 0;
    repeat (10) @(posedge clk_core);
    #1;
    send_tile();
    repeat (600) @(posedge clk_core);
    if (results != RESULTS) begin
      failures++;
      $display("RESET4 FAIL: %s, %0d results after the release, expected %0d", name, results, RESULTS);
    end
  endtask

  // Traffic in flight, then one or both resets at the minimum length
  task automatic reset_mid_traffic(input string name, input bit core, input bit fmt,
                                   input int words, input bit stall);
    phase = {name, ", traffic"};
    repeat (5) @(posedge clk_core);
    #1;
    fork
      send_tile();
      begin
        repeat (words * 4) @(posedge clk_core);
        if (stall) out_ready <= 1'b0;
        repeat (20) @(posedge clk_core);
        phase = {name, ", in reset"};
        pulse_reset(core, fmt);
        abort = 1'b1;
      end
    join
    abort = 1'b0;
    in_valid <= 1'b0;
    out_ready <= 1'b1;
    phase = {name, ", released"};
    run_tile({name, ", after release"});
  endtask

  int seed = 1;
  int passed = 0;
  int failed = 0;
  int failures_counted;

  task automatic tally(input string name);
    if (failures == failures_counted) begin
      passed++;
      $display("RESET4 PASS: %s", name);
    end else begin
      failed++;
    end
    failures_counted = failures;
  endtask

  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    scan_tied = $test$plusargs("scan_out_tied");
    failures_counted = 0;

    // Unknown start: a known output here would mean the run proves nothing
    repeat (5) @(posedge clk_fmt);
    if (!$isunknown(in_ready) || !$isunknown(out_valid)) begin
      failures++;
      $display("RESET4 FAIL: start state is known (in_ready=%b out_valid=%b)", in_ready, out_valid);
    end else begin
      $display("RESET4 INFO: before reset in_ready=%b out_valid=%b", in_ready, out_valid);
    end
    tally("unknown start state");

    // Both resets from the unknown state
    phase = "both resets, in reset";
    pulse_reset(1'b1, 1'b1);
    run_tile("both resets, after release");
    tally("both resets from the unknown state");

    // Each reset alone and both together after a run
    reset_mid_traffic("core reset alone", 1'b1, 1'b0, 70, 1'b1);
    tally("core reset alone with the output stalled");
    reset_mid_traffic("formatter reset alone", 1'b0, 1'b1, 70, 1'b1);
    tally("formatter reset alone with the FIFO stalled");
    reset_mid_traffic("both resets", 1'b1, 1'b1, 65, 1'b1);
    tally("both resets in mid-traffic");

    $display("RESET4 INFO: %0d samples of in_ready and out_valid judged", samples);
    if (unknown_data != 0)
      $display("RESET4 INFO: %0d results carried unknown out_data bits", unknown_data);
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

  initial begin
    #100000;
    $display("RESET4 FAIL: watchdog");
    $display("0 passed, 1 failed");
    $finish;
  end

endmodule

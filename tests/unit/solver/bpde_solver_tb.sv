// ============================================================================
// bpde_solver_tb.sv: solver unit testbench against model vectors
// ============================================================================

module bpde_solver_tb;

  localparam int CYCLES_PER_PIXEL = 4;
  localparam int LATENCY = 18;
  localparam int MAX_VECTORS = 32768;
  localparam int VECTOR_BITS = 196;

  logic               clk;
  logic               rst_n;
  logic               in_valid;
  logic signed [15:0] t11;
  logic signed [17:0] t22r;
  logic signed [17:0] t33r;
  logic signed [17:0] t12r_re;
  logic signed [17:0] t12r_im;
  logic signed [15:0] t23_im;
  logic        [7:0]  thr_low;
  logic        [7:0]  thr_high;
  logic        [7:0]  out_scale;
  logic               cfg_write;
  logic        [7:0]  cfg_addr;
  logic        [15:0] cfg_data;
  logic               out_valid;
  logic        [67:0] result;

  bpde_solver #(
    .CYCLES_PER_PIXEL (CYCLES_PER_PIXEL)
  ) dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (1'b0),
    .in_valid  (in_valid),
    .t11       (t11),
    .t22r      (t22r),
    .t33r      (t33r),
    .t12r_re   (t12r_re),
    .t12r_im   (t12r_im),
    .t23_im    (t23_im),
    .thr_low   (thr_low),
    .thr_high  (thr_high),
    .out_scale (out_scale),
    .cfg_write (cfg_write),
    .cfg_addr  (cfg_addr),
    .cfg_data  (cfg_data),
    .out_valid (out_valid),
    .result    (result)
  );

  initial clk = 1'b0;
  always #3.52 clk = ~clk;

  // ==========================================================================
  // Scoreboard
  // ==========================================================================

  typedef struct {
    int          index;
    longint      due;
    logic [67:0] expected;
  } pending_t;

  logic [VECTOR_BITS-1:0] vectors [MAX_VECTORS + 1];
  pending_t               pending [$];
  longint                 cycle;
  int                     passed;
  int                     failed;
  int                     discarded;
  int                     max_errors_shown;

  task automatic fail(input string message);
    failed++;
    if (max_errors_shown > 0) begin
      max_errors_shown--;
      $display("FAIL cycle %0d: %s", cycle, message);
    end
  endtask

  // Checks every edge: results appear exactly LATENCY cycles after in_valid,
  // in order, and nowhere else
  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (!rst_n) begin
      if (out_valid) begin
        fail("out_valid high in reset");
      end
    end else if (out_valid) begin
      if (pending.size() == 0) begin
        fail($sformatf("unexpected result %h", result));
      end else begin
        pending_t head;
        head = pending.pop_front();
        if (head.due != cycle) begin
          fail($sformatf("vector %0d after %0d cycles", head.index, cycle - head.due + longint'(LATENCY)));
        end else if (result !== head.expected) begin
          fail($sformatf("vector %0d result %h expected %h", head.index, result, head.expected));
        end else begin
          passed++;
        end
      end
    end else if (pending.size() != 0 && pending[0].due <= cycle) begin
      pending_t head;
      head = pending.pop_front();
      fail($sformatf("vector %0d missing", head.index));
    end
  end

  // ==========================================================================
  // Stimulus
  // ==========================================================================

  task automatic scramble_inputs();
    t11 = 16'($urandom);
    t22r = 18'($urandom);
    t33r = 18'($urandom);
    t12r_re = 18'($urandom);
    t12r_im = 18'($urandom);
    t23_im = 16'($urandom);
    cfg_write = 1'($urandom);
    cfg_addr = 8'($urandom);
    cfg_data = 16'($urandom);
  endtask

  task automatic drain();
    while (pending.size() != 0) begin
      @(negedge clk);
    end
    repeat (2) @(negedge clk);
  endtask

  // Asserts the reset between edges, then releases it between edges, so that
  // results in flight are lost and none may appear afterwards
  task automatic reset_pulse(input int length);
    #1.3;
    rst_n = 1'b0;
    discarded += pending.size();
    pending.delete();
    repeat (length) @(negedge clk);
    #0.7;
    rst_n = 1'b1;
  endtask

  initial begin
    string  path;
    int     count;
    int     seed;
    int     gap;
    int     resets;
    logic [23:0] config_now;

    passed = 0;
    failed = 0;
    discarded = 0;
    resets = 0;
    max_errors_shown = 20;
    cycle = 0;
    if (!$value$plusargs("vectors=%s", path)) begin
      $fatal(1, "no +vectors=FILE given");
    end
    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end
    $readmemh(path, vectors);
    count = int'(vectors[0]);
    if (count == 0 || count > MAX_VECTORS) begin
      $fatal(1, "bad vector count %0d in %s", count, path);
    end

    rst_n = 1'b0;
    in_valid = 1'b0;
    scramble_inputs();
    {thr_low, thr_high, out_scale} = vectors[1][91:68];
    config_now = vectors[1][91:68];
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    @(negedge clk);

    for (int index = 1; index <= count; index++) begin
      logic [VECTOR_BITS-1:0] vector;
      vector = vectors[index];

      // Thresholds and scale change only with no result in flight
      if (vector[91:68] != config_now) begin
        drain();
        {thr_low, thr_high, out_scale} = vector[91:68];
        config_now = vector[91:68];
      end

      // A reset now and then, mid-traffic, with a pixel in its first cycle after
      if ($urandom_range(0, 999) < 3) begin
        reset_pulse($urandom_range(1, 20));
        resets++;
      end

      {t11, t22r, t33r, t12r_re, t12r_im, t23_im} = vector[195:92];
      in_valid = 1'b1;
      pending.push_back('{index: index - 1, due: cycle + longint'(LATENCY), expected: vector[67:0]});
      @(negedge clk);
      in_valid = 1'b0;
      scramble_inputs();

      // Mostly back to back at the slot length, sometimes longer gaps
      gap = ($urandom_range(0, 3) == 0) ? $urandom_range(CYCLES_PER_PIXEL, 3 * CYCLES_PER_PIXEL)
                                        : CYCLES_PER_PIXEL;
      repeat (gap - 1) @(negedge clk);
    end
    drain();
    repeat (LATENCY + 4) @(negedge clk);

    $display("%0d vectors, %0d resets, %0d results discarded by reset", count, resets, discarded);
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule

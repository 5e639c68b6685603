// ============================================================================
// bpde_deorient_tb.sv: deorientation unit testbench against model vectors
// ============================================================================

module bpde_deorient_tb;

  localparam int CYCLES_PER_PIXEL = 4;
  localparam int LATENCY = 24;
  localparam int MAX_VECTORS = 131072;
  localparam int VECTOR_BITS = 248;
  localparam int OUTPUT_BITS = 104;

  logic               clk;
  logic               rst_n;
  logic               in_valid;
  logic signed [15:0] t11;
  logic signed [15:0] t22;
  logic signed [15:0] t33;
  logic signed [15:0] t12_re;
  logic signed [15:0] t12_im;
  logic signed [15:0] t13_re;
  logic signed [15:0] t13_im;
  logic signed [15:0] t23_re;
  logic signed [15:0] t23_im;
  logic               out_valid;
  logic signed [15:0] t11_o;
  logic signed [17:0] t22r;
  logic signed [17:0] t33r;
  logic signed [17:0] t12r_re;
  logic signed [17:0] t12r_im;
  logic signed [15:0] t23_im_o;

  bpde_deorient #(
    .CYCLES_PER_PIXEL (CYCLES_PER_PIXEL)
  ) dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (1'b0),
    .in_valid  (in_valid),
    .t11       (t11),
    .t22       (t22),
    .t33       (t33),
    .t12_re    (t12_re),
    .t12_im    (t12_im),
    .t13_re    (t13_re),
    .t13_im    (t13_im),
    .t23_re    (t23_re),
    .t23_im    (t23_im),
    .out_valid (out_valid),
    .t11_o     (t11_o),
    .t22r      (t22r),
    .t33r      (t33r),
    .t12r_re   (t12r_re),
    .t12r_im   (t12r_im),
    .t23_im_o  (t23_im_o)
  );

  initial clk = 1'b0;
  always #3.52 clk = ~clk;

  // ==========================================================================
  // Scoreboard
  // ==========================================================================

  typedef struct {
    int                     index;
    longint                 due;
    logic [OUTPUT_BITS-1:0] expected;
  } pending_t;

  logic [VECTOR_BITS-1:0] vectors [MAX_VECTORS + 1];
  pending_t               pending [$];
  longint                 cycle;
  int                     passed;
  int                     failed;
  int                     discarded;
  int                     max_errors_shown;
  logic [OUTPUT_BITS-1:0] outputs;

  assign outputs = {t11_o, t22r, t33r, t12r_re, t12r_im, t23_im_o};

  task automatic fail(input string message);
    failed++;
    if (max_errors_shown > 0) begin
      max_errors_shown--;
      $display("FAIL cycle %0d: %s", cycle, message);
    end
  endtask

  function automatic string describe(input logic [OUTPUT_BITS-1:0] value);
    return $sformatf("t11 %0d t22r %0d t33r %0d t12r_re %0d t12r_im %0d t23_im %0d",
                     $signed(value[103:88]), $signed(value[87:70]), $signed(value[69:52]),
                     $signed(value[51:34]), $signed(value[33:16]), $signed(value[15:0]));
  endfunction

  // Every edge is checked: a result appears exactly LATENCY cycles after its
  // in_valid, in order, and at no other edge
  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (!rst_n) begin
      if (out_valid) begin
        fail("out_valid high in reset");
      end
    end else if (out_valid) begin
      if (pending.size() == 0) begin
        fail($sformatf("unexpected result %s", describe(outputs)));
      end else begin
        pending_t head;
        head = pending.pop_front();
        if (head.due != cycle) begin
          fail($sformatf("vector %0d after %0d cycles", head.index,
                         cycle - head.due + longint'(LATENCY)));
        end else if (outputs !== head.expected) begin
          fail($sformatf("vector %0d gave %s, expected %s", head.index,
                         describe(outputs), describe(head.expected)));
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

  // Inputs carry random values outside the valid cycle, so that a unit
  // sampling them late gives a wrong result
  task automatic scramble_inputs();
    {t11, t22, t33} = 48'({$urandom, $urandom});
    {t12_re, t12_im, t13_re} = 48'({$urandom, $urandom});
    {t13_im, t23_re, t23_im} = 48'({$urandom, $urandom});
  endtask

  task automatic drain();
    while (pending.size() != 0) begin
      @(negedge clk);
    end
    repeat (2) @(negedge clk);
  endtask

  // The reset is asserted and released between edges, so that the pixels in
  // flight are lost and none of their results may appear afterwards
  task automatic reset_pulse(input int length);
    #1.3;
    rst_n = 1'b0;
    discarded += pending.size();
    pending.delete();
    repeat (length) @(negedge clk);
    #0.7;
    rst_n = 1'b1;
  endtask

  task automatic issue(input int index);
    logic [VECTOR_BITS-1:0] vector;
    vector = vectors[index];
    {t11, t22, t33, t12_re, t12_im, t13_re, t13_im, t23_re, t23_im} = vector[247:104];
    in_valid = 1'b1;
    pending.push_back('{index: index - 1, due: cycle + longint'(LATENCY),
                        expected: vector[OUTPUT_BITS-1:0]});
    @(negedge clk);
    in_valid = 1'b0;
    scramble_inputs();
  endtask

  initial begin
    string path;
    int    count;
    int    seed;
    int    gap;
    int    resets;
    int    long_gaps;

    passed = 0;
    failed = 0;
    discarded = 0;
    resets = 0;
    long_gaps = 0;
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
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    @(negedge clk);

    // Pass 1: one pixel every slot
    for (int index = 1; index <= count; index++) begin
      issue(index);
      repeat (CYCLES_PER_PIXEL - 1) @(negedge clk);
    end
    drain();
    $display("pass 1: %0d vectors at one every %0d cycles, %0d passed", count,
             CYCLES_PER_PIXEL, passed);

    // Pass 2: random gaps of a slot or more, and resets in mid-traffic with a
    // pixel in the first cycle after release
    for (int index = 1; index <= count; index++) begin
      if ($urandom_range(0, 1999) == 0) begin
        reset_pulse($urandom_range(1, 30));
        resets++;
      end
      issue(index);
      gap = CYCLES_PER_PIXEL;
      if ($urandom_range(0, 3) == 0) begin
        gap = $urandom_range(CYCLES_PER_PIXEL + 1, 2 * CYCLES_PER_PIXEL + 1);
      end else if ($urandom_range(0, 99) == 0) begin
        gap = $urandom_range(LATENCY - 2, 2 * LATENCY);
        long_gaps++;
      end
      repeat (gap - 1) @(negedge clk);
    end
    drain();
    repeat (LATENCY + 4) @(negedge clk);

    $display("pass 2: %0d vectors with random gaps, %0d long gaps, %0d resets, %0d results discarded",
             count, long_gaps, resets, discarded);
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1, "deorientation unit test failed");
    end
    $finish;
  end

endmodule

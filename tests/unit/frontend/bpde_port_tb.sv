// ============================================================================
// bpde_port_tb.sv: input port, configuration and coherency testbench
// ============================================================================

// Inputs are driven and outputs checked on the falling edge, so that every
// value seen belongs to one clock cycle. "cycle" counts rising edges.

module bpde_port_tb;

  parameter int CYCLES_PER_PIXEL = 4;

  localparam int LATENCY           = 53;
  localparam int CREDITS           = 20;
  localparam int COHERENCY_UNITS   = (9 + CYCLES_PER_PIXEL - 1) / CYCLES_PER_PIXEL;
  localparam int COHERENCY_LATENCY = (9 + COHERENCY_UNITS - 1) / COHERENCY_UNITS + 2;
  localparam int MAX_WORDS         = 4096;
  localparam int TIMEOUT           = 400000;

  logic               clk;
  logic               rst_core_n;
  logic               rst_path_n;
  logic               in_valid;
  logic               in_ready;
  logic        [71:0] in_data;
  logic        [7:0]  column;
  logic               complete;
  logic               advance;
  logic               credit_return;
  logic               pixel_valid;
  logic        [71:0] pixel_data;
  logic        [7:0]  pixel_column;
  logic               pixel_complete;
  logic               cfg_write;
  logic        [7:0]  cfg_addr;
  logic        [15:0] cfg_data;
  logic        [7:0]  thr_low;
  logic        [7:0]  thr_high;
  logic        [7:0]  out_scale;
  logic               element_valid;
  logic        [7:0]  element_column;
  logic               element_complete;
  logic signed [15:0] element [9];

  bpde_in_port #(
    .CYCLES_PER_PIXEL (CYCLES_PER_PIXEL),
    .LATENCY          (LATENCY),
    .CREDITS          (CREDITS)
  ) u_in_port (
    .clk            (clk),
    .rst_core_n     (rst_core_n),
    .rst_path_n     (rst_path_n),
    .scan_en        (1'b0),
    .in_valid       (in_valid),
    .in_ready       (in_ready),
    .in_data        (in_data),
    .column         (column),
    .complete       (complete),
    .advance        (advance),
    .credit_return  (credit_return),
    .pixel_valid    (pixel_valid),
    .pixel_data     (pixel_data),
    .pixel_column   (pixel_column),
    .pixel_complete (pixel_complete),
    .cfg_write      (cfg_write),
    .cfg_addr       (cfg_addr),
    .cfg_data       (cfg_data)
  );

  bpde_cfg u_cfg (
    .clk       (clk),
    .rst_n     (rst_core_n),
    .cfg_write (cfg_write),
    .cfg_addr  (cfg_addr),
    .cfg_data  (cfg_data),
    .advance   (advance),
    .column    (column),
    .complete  (complete),
    .thr_low   (thr_low),
    .thr_high  (thr_high),
    .out_scale (out_scale)
  );

  bpde_coherency #(
    .CYCLES_PER_PIXEL (CYCLES_PER_PIXEL)
  ) u_coherency (
    .clk          (clk),
    .rst_n        (rst_core_n),
    .scan_en      (1'b0),
    .in_valid     (pixel_valid),
    .in_data      (pixel_data),
    .in_column    (pixel_column),
    .in_complete  (pixel_complete),
    .out_valid    (element_valid),
    .out_column   (element_column),
    .out_complete (element_complete),
    .t11          (element[0]),
    .t22          (element[1]),
    .t33          (element[2]),
    .t12_re       (element[3]),
    .t12_im       (element[4]),
    .t13_re       (element[5]),
    .t13_im       (element[6]),
    .t23_re       (element[7]),
    .t23_im       (element[8])
  );

  initial clk = 1'b0;
  always #3.52 clk = ~clk;

  int cycle = 0;
  always @(posedge clk) cycle <= cycle + 1;

  // ==========================================================================
  // Vectors
  // ==========================================================================

  logic [251:0] vectors [MAX_WORDS+1];
  int           words;

  function automatic logic [71:0] vector_word(int index);
    return vectors[index+1][71:0];
  endfunction

  function automatic logic signed [15:0] vector_element(int index, int k);
    return vectors[index+1][72+16*k +: 16];
  endfunction

  function automatic logic [7:0] vector_column(int index);
    return vectors[index+1][223:216];
  endfunction

  function automatic logic vector_complete(int index);
    return vectors[index+1][224];
  endfunction

  function automatic logic vector_config(int index);
    return vectors[index+1][225];
  endfunction

  function automatic logic [23:0] vector_registers(int index);
    return vectors[index+1][249:226];
  endfunction

  function automatic logic vector_reset(int index);
    return vectors[index+1][250];
  endfunction

  // ==========================================================================
  // Results
  // ==========================================================================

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
  // Expected events, indexed by the cycle in which they are seen
  // ==========================================================================

  int expect_pixel [int];
  int expect_element [int];
  int expect_write [int];

  int last_accept = -1000;
  int drain_end = -1000;
  int accepted = 0;
  int next_word = 0;
  int outstanding = 0;
  int outstanding_at [int];
  int reset_until = -1;
  int mode = 0;
  int applied_registers_index = -1;
  int interval_minimum = 1000;
  int interval_count [int];
  int core_resets = 0;
  int path_resets = 0;
  int starved_cycles = 0;
  int starved_run = 0;
  int mode_cycles = 0;

  // ==========================================================================
  // Source, credits and checks on the falling edge
  // ==========================================================================

  logic source_hold;
  logic taken = 1'b0;

  task automatic reset_both(input int length);
    rst_core_n = 1'b0;
    rst_path_n = 1'b0;
    #0.1;
    in_valid = 1'b0;
    credit_return = 1'b0;
    expect_pixel.delete();
    expect_element.delete();
    expect_write.delete();
    source_hold = 1'b0;
    taken = 1'b0;
    repeat (length) begin
      @(negedge clk);
      check(!in_ready, "in_ready high in core reset");
      check(!pixel_valid && !element_valid && !cfg_write, "output valid in core reset");
    end
    rst_core_n = 1'b1;
    rst_path_n = 1'b1;
    core_resets++;
    outstanding = 0;
    drain_end = -1000;
    last_accept = -1000;
    reset_until = cycle + 1;
  endtask

  task automatic step();
    int c;
    int index;
    logic [71:0] word;
    bit blocked;

    c = cycle;
    outstanding_at[c] = outstanding;
    if (outstanding == CREDITS) begin
      starved_cycles++;
    end

    // A word taken at the last rising edge leaves the link
    if (taken) begin
      in_valid = 1'b0;
      source_hold = 1'b0;
      taken = 1'b0;
    end

    // Resets never let a word in
    if (!rst_path_n || !rst_core_n) begin
      check(!in_ready, "in_ready high in reset");
    end

    // Pixel register
    if (expect_pixel.exists(c)) begin
      index = expect_pixel[c];
      check(pixel_valid, $sformatf("word %0d: pixel_valid missing", index));
      check(pixel_column == vector_column(index) && pixel_complete == vector_complete(index),
            $sformatf("word %0d: position %0d/%0d, expected %0d/%0d", index, pixel_column,
                      pixel_complete, vector_column(index), vector_complete(index)));
      check({thr_low, thr_high, out_scale} == {vector_registers(index)[7:0],
            vector_registers(index)[15:8], vector_registers(index)[23:16]},
            $sformatf("word %0d: registers %h %h %h", index, thr_low, thr_high, out_scale));
      expect_pixel.delete(c);
    end else begin
      check(!pixel_valid, "unexpected pixel_valid");
    end

    // Coherency elements
    if (expect_element.exists(c)) begin
      index = expect_element[c];
      check(element_valid, $sformatf("word %0d: element valid missing", index));
      check(element_column == vector_column(index) && element_complete == vector_complete(index),
            $sformatf("word %0d: element tag wrong", index));
      for (int k = 0; k < 9; k++) begin
        check(element[k] == vector_element(index, k),
              $sformatf("word %0d: element %0d is %0d, expected %0d", index, k, element[k],
                        vector_element(index, k)));
      end
      expect_element.delete(c);
    end else begin
      check(!element_valid, "unexpected element valid");
    end

    // Configuration write after the drain
    if (expect_write.exists(c)) begin
      index = expect_write[c];
      word = vector_word(index);
      check(cfg_write, $sformatf("word %0d: cfg_write missing", index));
      check(cfg_addr == word[19:12] && cfg_data == word[35:20],
            $sformatf("word %0d: cfg bus %h %h", index, cfg_addr, cfg_data));
      applied_registers_index = index;
      expect_write.delete(c);
    end else begin
      check(!cfg_write, "unexpected cfg_write");
    end
    if (applied_registers_index >= 0 && !cfg_write) begin
      check({thr_low, thr_high, out_scale} == {vector_registers(applied_registers_index)[7:0],
            vector_registers(applied_registers_index)[15:8],
            vector_registers(applied_registers_index)[23:16]},
            $sformatf("word %0d: registers after the write", applied_registers_index));
      applied_registers_index = -1;
    end

    // in_ready must be high whenever nothing holds it low. The port decides
    // on the credit count of the cycle before.
    if (rst_path_n && rst_core_n && c > reset_until + 1 && next_word < words) begin
      blocked = c < last_accept + CYCLES_PER_PIXEL - 1 || c <= drain_end;
      if (outstanding_at.exists(c - 1) && vector_complete(next_word)
          && outstanding_at[c - 1] >= CREDITS) begin
        blocked = 1'b1;
      end
      if (!blocked) begin
        check(in_ready, "in_ready low without cause");
      end
    end
    outstanding_at.delete(c - 4);

    // Credit returns by mode: none, slow, fast
    credit_return = 1'b0;
    if (rst_path_n && outstanding > 0) begin
      if ((mode == 1 && $urandom_range(7) == 0) || (mode == 2 && $urandom_range(1) == 0)) begin
        credit_return = 1'b1;
        outstanding--;
      end
    end

    // Source
    if (!source_hold && next_word < words && rst_core_n) begin
      if (vector_reset(next_word) && reset_until < c - 50) begin
        return;
      end
      if (mode == 2 || $urandom_range(2) == 0) begin
        in_valid = 1'b1;
        in_data = vector_word(next_word);
        source_hold = 1'b1;
      end
    end

    // Acceptance at the next rising edge
    if (in_valid && in_ready) begin
      index = next_word;
      word = vector_word(index);
      check(c + 1 - last_accept >= CYCLES_PER_PIXEL, "words closer than one slot");
      if (c + 1 - last_accept < 1000) begin
        interval_count[c + 1 - last_accept]++;
        if (c + 1 - last_accept < interval_minimum) begin
          interval_minimum = c + 1 - last_accept;
        end
      end
      check(c + 1 > drain_end + 1, "word accepted during a configuration drain");
      last_accept = c + 1;
      if (vector_config(index)) begin
        expect_write[c + LATENCY] = index;
        drain_end = c + 1 + LATENCY;
      end else begin
        expect_pixel[c + 2] = index;
        expect_element[c + 2 + COHERENCY_LATENCY] = index;
        if (vector_complete(index)) begin
          outstanding++;
          check(outstanding <= CREDITS, "completing pixel accepted without a credit");
        end
      end
      accepted++;
      next_word++;
      taken = 1'b1;
    end
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  initial begin
    int path_reset_at;
    int path_reset_length;

    begin
      string path;
      if (!$value$plusargs("vectors=%s", path)) begin
        $display("FAIL: +vectors=FILE missing");
        $finish;
      end
      $readmemh(path, vectors);
    end
    words = int'(vectors[0]);
    if (words == 0 || words > MAX_WORDS) begin
      $display("FAIL: no vectors read");
      $finish;
    end

    rst_core_n = 1'b0;
    rst_path_n = 1'b0;
    in_valid = 1'b0;
    in_data = '0;
    credit_return = 1'b0;
    source_hold = 1'b0;
    @(negedge clk);
    reset_both(5);

    path_reset_at = cycle + 3000;
    while (cycle < TIMEOUT) begin
      @(negedge clk);

      // Credit returns stop, trickle or run, in turn for 400 cycles each.
      // A stop lasts until the credits have run out for a while.
      mode_cycles++;
      if (mode == 0 && outstanding == CREDITS) begin
        starved_run++;
      end
      if (mode_cycles >= 400 && (mode != 0 || starved_run >= 40 || mode_cycles >= 3000)) begin
        mode = (mode + 1) % 3;
        mode_cycles = 0;
        starved_run = 0;
      end

      // Core reset marked in the vectors, taken in mid-traffic
      if (next_word < words && vector_reset(next_word) && !source_hold
          && reset_until < cycle - 50) begin
        reset_both(4 + $urandom_range(8));
        continue;
      end

      // Result-path reset alone: credits reload, the front end keeps going
      if (cycle == path_reset_at) begin
        path_reset_length = 8 + $urandom_range(24);
        rst_path_n = 1'b0;
        outstanding = 0;
        #0.1;
        for (int i = 0; i < path_reset_length; i++) begin
          step();
          @(negedge clk);
        end
        rst_path_n = 1'b1;
        path_resets++;
        reset_until = cycle;
        path_reset_at = cycle + 2000 + $urandom_range(2000);
      end

      step();

      if (next_word >= words && expect_pixel.size() == 0 && expect_element.size() == 0
          && expect_write.size() == 0) begin
        break;
      end
    end

    check(next_word == words, $sformatf("%0d of %0d words accepted", next_word, words));
    check(interval_minimum == CYCLES_PER_PIXEL,
          $sformatf("shortest interval %0d cycles", interval_minimum));
    $display("words %0d, cycles %0d, intervals of one slot %0d", accepted, cycle,
             interval_count.exists(CYCLES_PER_PIXEL) ? interval_count[CYCLES_PER_PIXEL] : 0);
    $display("core resets %0d, result-path resets %0d, cycles without credit %0d",
             core_resets, path_resets, starved_cycles);
    check(core_resets > 1 && path_resets > 0 && starved_cycles > 0, "a case was not reached");
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule

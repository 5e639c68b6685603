// ============================================================================
// bpde_result_fifo_tb.sv: result FIFO and output port unit testbench
// ============================================================================

module bpde_result_fifo_tb;

  localparam int DEPTH = 20;
  localparam int RESET_FMT_CYCLES = 16;
  localparam int RESET_EDGES = 3;

  // ==========================================================================
  // Clocks and resets as the top builds them
  // ==========================================================================

  realtime core_half = 3.52;
  realtime fmt_half = 5.0;
  logic    clk_core;
  logic    clk_fmt;
  logic    rst_core_n;
  logic    rst_fmt_n;
  logic    rst_wr_n;
  logic    rst_rd_n;

  initial begin
    clk_core = 1'b0;
    forever #(core_half) clk_core = ~clk_core;
  end

  initial begin
    clk_fmt = 1'b0;
    #(1.234);
    forever #(fmt_half) clk_fmt = ~clk_fmt;
  end

  bpde_reset_sync u_rst_fmt_sync (
    .clk        (clk_fmt),
    .rst_n      (rst_fmt_n),
    .request_n  (rst_core_n),
    .test_mode  (1'b0),
    .rst_sync_n (rst_rd_n)
  );

  bpde_reset_sync u_rst_path_sync (
    .clk        (clk_core),
    .rst_n      (1'b1),
    .request_n  (rst_rd_n),
    .test_mode  (1'b0),
    .rst_sync_n (rst_wr_n)
  );

  // ==========================================================================
  // Units under test
  // ==========================================================================

  logic        wr_en;
  logic [67:0] wr_data;
  logic        credit_return;
  logic        rd_en;
  logic [67:0] rd_data;
  logic        rd_empty;
  logic        out_valid;
  logic        out_ready;
  logic [67:0] out_data;

  bpde_result_fifo u_fifo (
    .clk_core      (clk_core),
    .rst_wr_n      (rst_wr_n),
    .scan_en       (1'b0),
    .wr_en         (wr_en),
    .wr_data       (wr_data),
    .credit_return (credit_return),
    .clk_fmt       (clk_fmt),
    .rst_rd_n      (rst_rd_n),
    .rd_en         (rd_en),
    .rd_data       (rd_data),
    .rd_empty      (rd_empty)
  );

  bpde_out_port u_out_port (
    .clk_fmt   (clk_fmt),
    .rst_n     (rst_rd_n),
    .rd_empty  (rd_empty),
    .rd_data   (rd_data),
    .rd_en     (rd_en),
    .out_valid (out_valid),
    .out_ready (out_ready),
    .out_data  (out_data)
  );

  // ==========================================================================
  // Scoreboard
  // ==========================================================================

  logic [67:0] expected [$];
  int          credits;
  int          writes;
  int          reads;
  int          returns;
  int          false_returns;
  int          passed;
  int          failed;
  int          shown;
  int          write_percent;
  int          ready_percent;
  int          sequence_number;
  logic        hold_ready;

  task automatic fail(input string message);
    failed++;
    if (shown < 20) begin
      shown++;
      $display("FAIL %0t: %s", $realtime, message);
    end
  endtask

  // Writer: the result path, which holds one credit per free entry. Every
  // word not read when the read side entered reset is lost with the write
  // side's reset.
  always @(posedge clk_core or negedge rst_wr_n) begin
    if (!rst_wr_n) begin
      credits = DEPTH;
      wr_en <= 1'b0;
      expected.delete();
      writes = 0;
      reads = 0;
      returns = 0;
    end else begin
      // The read code's reset can reach the credit logic for a few edges
      // before the write side's reset does
      if (credit_return && !rst_rd_n) begin
        false_returns++;
        if (false_returns > RESET_EDGES) begin
          fail($sformatf("%0d credit returns with the read side in reset", false_returns));
        end
      end else if (credit_return) begin
        credits++;
        returns++;
      end
      if (rst_rd_n) begin
        false_returns = 0;
      end
      if (credits > DEPTH) begin
        fail($sformatf("%0d credits, more than the depth", credits));
      end
      if (credits > 0 && $urandom_range(0, 99) < write_percent) begin
        logic [67:0] word;
        word = {4'($urandom), 32'($urandom), 32'(sequence_number)};
        sequence_number++;
        credits--;
        writes++;
        expected.push_back(word);
        wr_en <= 1'b1;
        wr_data <= word;
      end else begin
        wr_en <= 1'b0;
        wr_data <= {2{34'($urandom)}};
      end
    end
  end

  // Reader: the formatter, checking order, loss and duplication
  always @(posedge clk_fmt) begin
    if (!rst_rd_n) begin
      if (out_valid) begin
        fail("out_valid high in reset");
      end
    end else begin
      if (rd_en && !rd_empty) begin
        reads++;
      end
      if (out_valid && out_ready) begin
        if (expected.size() == 0) begin
          fail($sformatf("unexpected word %h", out_data));
        end else begin
          logic [67:0] head;
          head = expected.pop_front();
          if (out_data !== head) begin
            fail($sformatf("word %h, expected %h", out_data, head));
          end else begin
            passed++;
          end
        end
      end
    end
  end

  // Each pointer code that crosses changes in at most one bit per edge
  logic [5:0] last_write_code;
  logic [5:0] last_read_code;

  always @(posedge clk_core or negedge rst_wr_n) begin
    if (!rst_wr_n) begin
      last_write_code <= '0;
    end else begin
      if ($countones(u_fifo.write_code ^ last_write_code) > 1) begin
        fail($sformatf("write code %b after %b", u_fifo.write_code, last_write_code));
      end
      last_write_code <= u_fifo.write_code;
    end
  end

  always @(posedge clk_fmt or negedge rst_rd_n) begin
    if (!rst_rd_n) begin
      last_read_code <= '0;
    end else begin
      if ($countones(u_fifo.read_code ^ last_read_code) > 1) begin
        fail($sformatf("read code %b after %b", u_fifo.read_code, last_read_code));
      end
      last_read_code <= u_fifo.read_code;
    end
  end

  // The write side may enter reset only once the read side is held, so that
  // the cleared write code never reaches a running read side
  realtime read_reset_time = -1.0;

  always @(negedge rst_rd_n) begin
    read_reset_time = $realtime;
  end

  always @(negedge rst_wr_n) begin
    if (rst_rd_n !== 1'b0 || read_reset_time >= $realtime) begin
      fail("write side reset while the read side runs");
    end
  end

  // The write side follows on the third clk_core edge at the latest
  int read_only_edges = 0;

  always @(posedge clk_core) begin
    if (rst_rd_n === 1'b0 && rst_wr_n === 1'b1) begin
      read_only_edges++;
      if (read_only_edges > RESET_EDGES) begin
        fail($sformatf("write side still running %0d clk_core edges after the read side's reset",
                       read_only_edges));
      end
    end else begin
      read_only_edges = 0;
    end
  end

  logic [5:0] seen_write_code = '0;

  always @(u_fifo.write_code) begin
    if ($countones(u_fifo.write_code ^ seen_write_code) > 1 && rst_rd_n !== 1'b0) begin
      fail($sformatf("write code %b after %b while the read side runs", u_fifo.write_code,
                     seen_write_code));
    end
    seen_write_code = u_fifo.write_code;
  end

  always @(negedge clk_fmt) begin
    out_ready <= !hold_ready && ($urandom_range(0, 99) < ready_percent);
  end

  // ==========================================================================
  // Sequences
  // ==========================================================================

  // Both clocks run for the given time
  task automatic run_for(input realtime duration);
    #(duration);
  endtask

  // Stops writing, empties the FIFO and waits for every credit
  task automatic settle();
    write_percent = 0;
    hold_ready = 1'b0;
    ready_percent = 100;
    run_for(120 * (core_half + fmt_half));
    if (expected.size() != 0) begin
      fail($sformatf("%0d words never delivered", expected.size()));
      expected.delete();
    end
    if (credits != DEPTH) begin
      fail($sformatf("%0d credits after draining", credits));
    end
    if (returns != reads) begin
      fail($sformatf("%0d credit returns for %0d reads", returns, reads));
    end
    if (reads != writes) begin
      fail($sformatf("%0d reads for %0d writes", reads, writes));
    end
  endtask

  // Asserts one raw reset between edges for its minimum length or longer, in
  // cycles of the slower clock. Words read before the read side enters reset
  // are checked, and the writer drops the rest.
  task automatic reset_one(input bit formatter);
    int length;
    length = RESET_FMT_CYCLES + $urandom_range(0, 8);
    #($urandom_range(1, 999) * 0.001 * 2 * core_half);
    if (formatter) begin
      rst_fmt_n = 1'b0;
    end else begin
      rst_core_n = 1'b0;
    end
    run_for(length * 2 * (fmt_half > core_half ? fmt_half : core_half));
    rst_core_n = 1'b1;
    rst_fmt_n = 1'b1;
  endtask

  // Fills all twenty entries with the formatter stalled, then drains. The
  // output register holds one more word, whose read returned a credit, so the
  // write pointer has gone exactly one lap ahead of the read pointer.
  task automatic fill_and_drain();
    hold_ready = 1'b1;
    write_percent = 100;
    run_for(80 * (core_half + fmt_half));
    if (credits != 0 || expected.size() != DEPTH + 1) begin
      fail($sformatf("fill: %0d credits, %0d words held", credits, expected.size()));
    end
    if (!out_valid) begin
      fail("full FIFO shows no word");
    end
    if (rd_empty) begin
      fail("full FIFO reads as empty");
    end
    if (u_fifo.write_pointer.row != u_fifo.read_pointer.row
        || u_fifo.write_pointer.lap == u_fifo.read_pointer.lap) begin
      fail($sformatf("full FIFO with write pointer %0d.%0d and read pointer %0d.%0d",
                     u_fifo.write_pointer.lap, u_fifo.write_pointer.row,
                     u_fifo.read_pointer.lap, u_fifo.read_pointer.row));
    end

    // A long stall changes nothing
    run_for(200 * 2 * fmt_half);
    if (credits != 0 || expected.size() != DEPTH + 1 || !out_valid || rd_empty) begin
      fail($sformatf("stalled full FIFO: %0d credits, %0d words held", credits, expected.size()));
    end
    settle();
  endtask

  // Full FIFO from every pointer state. Each fill moves both pointers by 21
  // steps, which visits all 40 states in 40 fills.
  task automatic fill_every_state();
    for (int fill = 0; fill < 2 * DEPTH; fill++) begin
      fill_and_drain();
    end
  endtask

  task automatic traffic(input realtime duration);
    realtime elapsed;
    elapsed = 0;
    while (elapsed < duration) begin
      realtime step;
      write_percent = $urandom_range(0, 3) == 0 ? 100 : $urandom_range(10, 60);
      ready_percent = $urandom_range(0, 3) == 0 ? 100 : $urandom_range(0, 90);
      hold_ready = ($urandom_range(0, 5) == 0);
      step = $urandom_range(20, 400) * 2 * fmt_half;
      run_for(step);
      elapsed += step;
    end
  endtask

  initial begin
    realtime core_periods [6];
    realtime fmt_periods [6];
    int      seed;

    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end
    core_periods = '{7.04, 7.04, 7.04, 10.0, 7.04, 5.0};
    fmt_periods = '{10.0, 3.3, 37.0, 7.04, 7.05, 5.0};
    passed = 0;
    failed = 0;
    false_returns = 0;
    shown = 0;
    sequence_number = 0;
    hold_ready = 1'b0;
    write_percent = 0;
    ready_percent = 100;
    wr_en = 1'b0;
    wr_data = '0;
    out_ready = 1'b0;

    for (int round = 0; round < 12; round++) begin
      int choice;
      choice = (round < 6) ? round : -1;
      if (choice >= 0) begin
        core_half = core_periods[choice] / 2;
        fmt_half = fmt_periods[choice] / 2;
      end else begin
        core_half = $urandom_range(3000, 12000) * 0.0005;
        fmt_half = $urandom_range(3000, 40000) * 0.0005;
      end
      $display("round %0d: clk_core %.3f ns, clk_fmt %.3f ns", round, 2 * core_half, 2 * fmt_half);

      // Power-up reset of both domains
      rst_core_n = 1'b0;
      rst_fmt_n = 1'b0;
      expected.delete();
      writes = 0;
      reads = 0;
      returns = 0;
      run_for((RESET_FMT_CYCLES + 2) * 2 * (core_half + fmt_half));
      rst_core_n = 1'b1;
      rst_fmt_n = 1'b1;

      // First access right after release, then the full FIFO
      write_percent = 100;
      ready_percent = 100;
      run_for(10 * 2 * core_half);
      settle();
      if (round == 0) begin
        fill_every_state();
      end else begin
        fill_and_drain();
      end

      // Random traffic, with each reset alone in mid-traffic
      traffic(20000 * 2 * core_half);
      settle();
      for (int i = 0; i < 4; i++) begin
        traffic($urandom_range(50, 3000) * 2 * core_half);
        reset_one(i % 2 == 1);
        write_percent = 100;
        ready_percent = $urandom_range(0, 100);
        traffic($urandom_range(500, 3000) * 2 * core_half);
        settle();
      end
      fill_and_drain();
    end

    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule

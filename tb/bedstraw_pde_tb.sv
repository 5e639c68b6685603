// ============================================================================
// bedstraw_pde_tb.sv: self-checking top-level testbench
// ============================================================================

`timescale 1ns / 1ps

module bedstraw_pde_tb;

  // ==========================================================================
  // Constants
  // ==========================================================================

  localparam int  CYCLES_PER_PIXEL = 4;
  localparam int  FIFO_DEPTH       = 20;
  localparam int  LATENCY_LIMIT    = 56;
  localparam int  MAX_WORDS        = 16384;
  localparam int  MAX_RESULTS      = 8192;
  localparam int  MAX_ERRORS       = 10;
  localparam int  STALL_LIMIT      = 4000;
  localparam int  BLOCK_CYCLES     = 200;
  localparam int  QUIET_CYCLES     = 120;
  localparam int  RELEASE_EDGES    = 3;
  localparam int  RESET_EDGES      = 3;
  localparam real FMT_PERIOD_NS    = 10.0;
  localparam real RESET_HOLD_NS    = 160.0;

  // Write-pointer synchronization, FIFO read and the output flop, in clk_fmt
  // cycles, on top of the core latency limit.
  localparam int  PORT_FMT_CYCLES  = 5;

  typedef enum int {RESET_NONE, RESET_CORE, RESET_FMT, RESET_BOTH} reset_kind_t;
  typedef enum int {SINK_HIGH, SINK_LOW, SINK_RANDOM} sink_mode_t;

  // ==========================================================================
  // Design under test
  // ==========================================================================

  logic        clk_core   = 1'b0;
  logic        clk_fmt    = 1'b0;
  logic        rst_core_n = 1'b1;
  logic        rst_fmt_n  = 1'b1;
  logic        in_valid   = 1'b0;
  logic        in_ready;
  logic [71:0] in_data    = '0;
  logic        out_valid;
  logic        out_ready  = 1'b0;
  logic [67:0] out_data;
  logic [7:0]  scan_out;
  logic        test_mode  = 1'b0;

  bedstraw_pde dut (
    .clk_core   (clk_core),
    .rst_core_n (rst_core_n),
    .rst_fmt_n  (rst_fmt_n),
    .in_valid   (in_valid),
    .in_ready   (in_ready),
    .in_data    (in_data),
    .test_mode  (test_mode),
    .scan_en    (1'b0),
    .scan_in    (8'h00),
    .scan_out   (scan_out),
    .clk_fmt    (clk_fmt),
    .out_valid  (out_valid),
    .out_ready  (out_ready),
    .out_data   (out_data)
  );

  // ==========================================================================
  // Run settings
  // ==========================================================================

  string       test_name      = "workload";
  string       case_name      = "";
  string       in_path        = "";
  string       exp_path       = "";
  int          seed           = 1;
  real         core_period_ns = 7.04;
  int          word_limit     = 0;
  int          iterations     = 1;
  bit          use_garbage    = 1'b0;
  reset_kind_t garbage_kind   = RESET_CORE;
  reset_kind_t event_kind_1   = RESET_CORE;
  reset_kind_t event_kind_3   = RESET_BOTH;
  int          gap_percent    = 0;
  int          gap_max        = 1;
  sink_mode_t  sink_mode      = SINK_HIGH;
  int          ready_percent  = 100;
  int          stall_permille = 0;
  int          stall_max      = 1;
  bit          fmt_drift      = 1'b0;
  bit          check_latency  = 1'b0;
  bit          measure_rate   = 1'b0;
  longint      watchdog_ns    = 2000000;

  // ==========================================================================
  // Clock state
  // ==========================================================================

  // Each clock raises an event 1 ps before its rising edge, where the monitors
  // sample, and one 1 ps after it, where the source and sink drive. Inputs
  // written on the edge itself can reach Verilator's flops before the edge.
  event        core_sample;
  event        core_drive;
  event        fmt_sample;
  event        fmt_drive;
  longint      core_cycle     = 0;
  longint      fmt_cycle      = 0;
  realtime     core_edge_time = 0.0;
  realtime     fmt_edge_time  = 0.0;
  int          fmt_period_ps  = 10000;

  // ==========================================================================
  // Vectors
  // ==========================================================================

  logic [75:0] in_raw  [0:MAX_WORDS];
  logic [91:0] exp_raw [0:MAX_RESULTS];
  int          in_count  = 0;
  int          exp_count = 0;
  int          exp_index [0:MAX_RESULTS-1];
  logic [67:0] exp_data  [0:MAX_RESULTS-1];

  // ==========================================================================
  // Checker state
  // ==========================================================================

  int          errors           = 0;
  bit          finishing        = 1'b0;
  bit          stop_request     = 1'b0;
  bit          checking         = 1'b0;
  int          exp_limit        = 0;
  int          exp_ptr          = 0;
  int          exp_acc_ptr      = 0;
  int          next_word        = 0;
  int          segment_limit    = 0;
  realtime     accept_time [0:MAX_WORDS-1];
  longint      pixel_cycle [0:MAX_WORDS-1];
  int          pixel_count      = 0;

  int          offer_index      = -1;
  bit          offer_config     = 1'b0;
  bit          accept_flag      = 1'b0;
  longint      accept_count     = 0;
  longint      garbage_count    = 0;
  longint      last_accept_cycle = 0;
  longint      last_progress    = 0;
  int          outstanding_max  = 0;

  longint      results_checked  = 0;
  longint      results_dropped  = 0;
  longint      results_ignored  = 0;
  longint      resets_applied   = 0;
  bit          draining         = 1'b0;

  realtime     reset_assert_time  = 0.0;
  realtime     reset_release_time = 0.0;
  bit          released_recently  = 1'b0;
  longint      release_cycle      = 0;

  bit          out_seen         = 1'b0;
  bit          hold_pending     = 1'b0;
  bit          reset_since_hold = 1'b0;
  logic [67:0] held_data        = '0;
  realtime     launch_time      = 0.0;
  realtime     latency_min      = 1.0e9;
  realtime     latency_max      = 0.0;
  longint      latency_count    = 0;

  reset_kind_t pending_kind     = RESET_NONE;
  bit          pending_blocked  = 1'b0;
  int          pending_delay    = 0;
  real         pending_core_offset = 0.0;
  real         pending_fmt_offset  = 0.0;
  int          planned_word     = -1;
  real         planned_core_offset = 0.0;
  real         planned_fmt_offset  = 0.0;

  bit          garbage_stop     = 1'b0;
  bit          garbage_done     = 1'b1;

  int          full_stall_word    = -1;
  bit          full_stall_pending = 1'b0;

  realtime     core_reset_time  = -1.0;
  realtime     fmt_reset_time   = -1.0;
  longint      core_fall_cycle  = 0;
  longint      fmt_fall_cycle   = 0;
  int          window_ptr       = 0;
  int          window_end       = 0;
  bit          window_ignore    = 1'b0;
  longint      window_accepts   = 0;
  longint      window_results   = 0;
  bit          event_taken      = 1'b0;

  int          sweep_bins_assert [0:7];
  int          sweep_bins_core   [0:7];

  // ==========================================================================
  // Helpers
  // ==========================================================================

  function automatic int pick(input int n);
    return (n <= 1) ? 0 : int'($urandom_range(n - 1, 0));
  endfunction

  function automatic bit in_reset();
    return !rst_core_n || !rst_fmt_n;
  endfunction

  // The other domain's reset reaches in_ready and out_valid through a
  // synchronizer, so both may stay high up to the third edge of their clock
  function automatic bit core_window();
    return rst_core_n && !rst_fmt_n && !test_mode && core_cycle + 1 - core_fall_cycle <= RESET_EDGES;
  endfunction

  function automatic bit fmt_window();
    return !rst_core_n && rst_fmt_n && !test_mode && fmt_cycle + 1 - fmt_fall_cycle <= RESET_EDGES;
  endfunction

  function automatic bit is_config(input logic [71:0] word);
    return word[11:0] == 12'h800;
  endfunction

  function automatic real fmt_period_ns();
    return fmt_period_ps / 1000.0;
  endfunction

  task automatic finish_run();
    longint latency_cycles;
    longint span;
    longint cycles_per_kpixel;
    int     first;
    int     last;

    if (finishing) begin
      return;
    end
    finishing = 1'b1;

    // latency figure
    if (check_latency && errors < MAX_ERRORS) begin
      if (latency_count == 0) begin
        fail("no result latency was measured");
      end else begin
        latency_cycles = longint'($ceil(latency_max / core_period_ns));
        $display("latency: %0d results, %.3f to %.3f ns from acceptance to out_valid",
                 latency_count, latency_min, latency_max);
        $display("FIGURE latency_cycles %0d", latency_cycles);
        if (latency_max - latency_min > fmt_period_ns() + 0.1) begin
          fail($sformatf("latency varies by %.3f ns, more than one clk_fmt cycle",
                         latency_max - latency_min));
        end
        if (latency_max > LATENCY_LIMIT * core_period_ns + PORT_FMT_CYCLES * FMT_PERIOD_NS) begin
          fail($sformatf("latency %.3f ns exceeds %0d core and %0d clk_fmt cycles",
                         latency_max, LATENCY_LIMIT, PORT_FMT_CYCLES));
        end
      end
    end

    // throughput figure, steady state between 10% and 90% of the pixels
    if (measure_rate && errors < MAX_ERRORS) begin
      first = pixel_count / 10;
      last  = pixel_count - 1 - pixel_count / 10;
      if (last - first < 100) begin
        fail($sformatf("only %0d pixels accepted, too few for a rate", pixel_count));
      end else begin
        span = pixel_cycle[last] - pixel_cycle[first];
        cycles_per_kpixel = (span * 1000 + (last - first) / 2) / (last - first);
        $display("rate: %0d pixels in %0d core cycles between pixel %0d and %0d",
                 last - first, span, first, last);
        $display("FIGURE cycles_per_kpixel %0d", cycles_per_kpixel);
        if (cycles_per_kpixel > 1000 * CYCLES_PER_PIXEL) begin
          fail($sformatf("%0d core cycles per 1,000 pixels, limit %0d",
                         cycles_per_kpixel, 1000 * CYCLES_PER_PIXEL));
        end
      end
    end

    if (results_checked == 0 && errors == 0) begin
      fail("no result was checked");
    end
    $display("FIGURE cycles %0d", core_cycle);
    $display("summary: test %s, case %s, %0d words accepted (%0d random), %0d results checked, %0d dropped by resets, %0d ignored, %0d resets, at most %0d results outstanding",
             test_name, case_name, accept_count, garbage_count, results_checked,
             results_dropped, results_ignored, resets_applied, outstanding_max);
    $display("reset edges: %0d words taken in a formatter reset, %0d results in a core reset",
             window_accepts, window_results);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
  endtask

  task automatic fail(input string message);
    errors++;
    $display("BENCH FAIL %s: %s (%.3f ns)", test_name, message, $realtime);
    if (errors >= MAX_ERRORS) begin
      stop_request = 1'b1;
    end
  endtask

  initial begin : stopper
    wait (stop_request);
    $display("stopping after %0d errors", errors);
    finish_run();
  end

  // ==========================================================================
  // Clocks
  // ==========================================================================

  task automatic run_core_clock();
    real half;

    half = core_period_ns / 2.0;
    forever begin
      #(half - 0.001);
      -> core_sample;
      #0.001;
      clk_core = 1'b1;
      core_cycle++;
      core_edge_time = $realtime;
      #0.001;
      -> core_drive;
      #(half - 0.001);
      clk_core = 1'b0;
    end
  endtask

  // clk_fmt starts at a phase that is no multiple of the core period, and
  // optionally drifts slowly between 9.97 and 10.0 ns so that every phase
  // relation of the two clocks is visited.
  task automatic run_fmt_clock();
    int high_ps;
    int low_ps;

    #1.373;
    forever begin
      if (fmt_drift && fmt_cycle % 32 == 0) begin
        fmt_period_ps += pick(7) - 3;
        if (fmt_period_ps > 10000) fmt_period_ps = 10000;
        if (fmt_period_ps < 9970) fmt_period_ps = 9970;
      end
      high_ps = fmt_period_ps / 2;
      low_ps  = fmt_period_ps - high_ps;
      #((low_ps - 1) / 1000.0);
      -> fmt_sample;
      #0.001;
      clk_fmt = 1'b1;
      fmt_cycle++;
      fmt_edge_time = $realtime;
      #0.001;
      -> fmt_drive;
      #((high_ps - 1) / 1000.0);
      clk_fmt = 1'b0;
    end
  endtask

  // ==========================================================================
  // Input monitor
  // ==========================================================================

  task automatic on_accept();
    longint edge_cycle;
    int     outstanding;

    edge_cycle = core_cycle + 1;
    if (accept_count > 0 && edge_cycle - last_accept_cycle < CYCLES_PER_PIXEL) begin
      fail($sformatf("transfers %0d core cycles apart", edge_cycle - last_accept_cycle));
    end
    last_accept_cycle = edge_cycle;
    last_progress     = edge_cycle;
    accept_count++;
    if (offer_index < 0) begin
      garbage_count++;
      return;
    end

    accept_time[offer_index] = $realtime + 0.001;
    next_word = offer_index + 1;
    while (exp_acc_ptr < exp_limit && exp_index[exp_acc_ptr] < next_word) begin
      exp_acc_ptr++;
    end

    // FIFO entries plus the output flop bound the results in flight
    outstanding = exp_acc_ptr - exp_ptr;
    if (outstanding > outstanding_max) begin
      outstanding_max = outstanding;
    end
    if (outstanding > FIFO_DEPTH + 1) begin
      fail($sformatf("%0d results outstanding after word %0d, credits allow %0d",
                     outstanding, offer_index, FIFO_DEPTH + 1));
    end

    if (measure_rate && !offer_config && pixel_count < MAX_WORDS) begin
      pixel_cycle[pixel_count] = edge_cycle;
      pixel_count++;
    end
  endtask

  always @(core_sample) begin
    accept_flag = 1'b0;
    if (released_recently && core_cycle + 1 - release_cycle > RELEASE_EDGES) begin
      released_recently = 1'b0;
    end

    if (in_reset() && !core_window()) begin
      if ($realtime > reset_assert_time && in_ready) begin
        fail("in_ready high while a reset is asserted");
      end
    end else if (released_recently && in_ready && !test_mode) begin
      fail($sformatf("in_ready high on core edge %0d after a reset release",
                     core_cycle + 1 - release_cycle));
    end else if (in_valid && in_ready) begin
      accept_flag = 1'b1;
      on_accept();

      // Taken in a formatter reset's first edges, so its result is lost
      if (in_reset()) begin
        drop_lost();
        window_accepts++;
      end
    end

    if (in_valid && core_cycle - last_progress > STALL_LIMIT) begin
      fail($sformatf("no transfer for %0d core cycles with word %0d offered, %0d results outstanding",
                     STALL_LIMIT, offer_index, exp_acc_ptr - exp_ptr));
      stop_request = 1'b1;
    end
  end

  // ==========================================================================
  // Output monitor and checker
  // ==========================================================================

  function automatic string match_hint(input logic [67:0] data);
    int low;
    int high;

    low  = (exp_ptr > 64) ? exp_ptr - 64 : 0;
    high = (exp_ptr + 64 < exp_limit) ? exp_ptr + 64 : exp_limit;
    for (int i = low; i < high; i++) begin
      if (exp_data[i] == data && i != exp_ptr) begin
        return $sformatf(" (equals the result of word %0d, %0d places %s)", exp_index[i],
                         (i > exp_ptr) ? i - exp_ptr : exp_ptr - i,
                         (i > exp_ptr) ? "later" : "earlier");
      end
    end
    return "";
  endfunction

  task automatic on_result(input logic [67:0] data);
    int      index;
    realtime latency;

    last_progress = core_cycle;
    if (!checking) begin
      results_ignored++;
      return;
    end
    if (exp_ptr >= exp_limit) begin
      fail($sformatf("extra result %h after %0d expected ones", data, exp_limit));
      return;
    end

    index = exp_index[exp_ptr];
    if (index >= next_word) begin
      fail($sformatf("result %h before word %0d was accepted", data, index));
    end else if (data !== exp_data[exp_ptr]) begin
      fail($sformatf("word %0d: expected %h, received %h%s", index, exp_data[exp_ptr], data,
                     match_hint(data)));
    end else begin
      results_checked++;
      if (check_latency) begin
        latency = launch_time - accept_time[index];
        latency_count++;
        if (latency < latency_min) latency_min = latency;
        if (latency > latency_max) latency_max = latency;
      end
    end
    exp_ptr++;
  endtask

  // A result taken in a core reset's first clk_fmt edges is delivered, and is
  // the oldest of those that the reset would discard
  task automatic on_window_result(input logic [67:0] data);
    if (window_ignore) begin
      results_ignored++;
    end else if (window_ptr < window_end && data === exp_data[window_ptr]) begin
      window_ptr++;
      window_results++;
      results_checked++;
      results_dropped--;
    end else begin
      fail($sformatf("result %h taken during a core reset is not the oldest one outstanding", data));
    end
  endtask

  always @(fmt_sample) begin
    bit transfer;

    transfer = out_valid && out_ready;
    if (in_reset() && fmt_window()) begin
      if (transfer) begin
        on_window_result(out_data);
      end
      out_seen     = 1'b0;
      hold_pending = 1'b0;
    end else if (in_reset()) begin
      if ($realtime > reset_assert_time && out_valid) begin
        fail("out_valid high while a reset is asserted");
      end
      out_seen     = 1'b0;
      hold_pending = 1'b0;
    end else begin
      if (hold_pending && !reset_since_hold && (!out_valid || out_data !== held_data)) begin
        fail($sformatf("out_data %h not held while out_ready was low", held_data));
      end

      // out_valid leaves a clk_fmt flop, so a new result was launched on the
      // previous edge
      if (out_valid && !out_seen) begin
        launch_time = fmt_edge_time;
      end
      if (transfer) begin
        on_result(out_data);
      end
      out_seen     = out_valid && !transfer;
      hold_pending = out_valid && !out_ready;
      held_data    = out_data;
    end
    reset_since_hold = 1'b0;
  end

  // ==========================================================================
  // Port flops around resets
  // ==========================================================================

  // in_ready and out_valid leave flops of their own domains, so they change
  // only on an edge of their clock or at once when their own domain's reset
  // pin falls. With test_mode high either reset pin acts on both directly.
  always @(in_ready) begin
    if ($realtime > 0.0 && $realtime != core_edge_time && $realtime != core_reset_time
        && !(test_mode && $realtime == fmt_reset_time)) begin
      fail($sformatf("in_ready changed %.3f ns after a clk_core edge", $realtime - core_edge_time));
    end
  end

  always @(out_valid) begin
    if ($realtime > 0.0 && $realtime != fmt_edge_time && $realtime != fmt_reset_time
        && !(test_mode && $realtime == core_reset_time)) begin
      fail($sformatf("out_valid changed %.3f ns after a clk_fmt edge", $realtime - fmt_edge_time));
    end
  end

  // ==========================================================================
  // Sink
  // ==========================================================================

  int stall_left = 0;

  always @(fmt_drive) begin
    case (sink_mode)
      SINK_HIGH: out_ready <= 1'b1;
      SINK_LOW:  out_ready <= 1'b0;
      default: begin
        if (stall_left > 0) begin
          stall_left--;
          out_ready <= 1'b0;
        end else if (pick(1000) < stall_permille) begin
          stall_left = pick(stall_max) + 1;
          out_ready <= 1'b0;
        end else begin
          out_ready <= pick(100) < ready_percent;
        end
      end
    endcase
  end

  // ==========================================================================
  // Expected results and resets
  // ==========================================================================

  // Results of words accepted before a reset that have not been received are
  // lost.
  task automatic drop_lost();
    while (exp_ptr < exp_limit && exp_index[exp_ptr] < next_word) begin
      exp_ptr++;
      results_dropped++;
    end
    exp_acc_ptr = exp_ptr;
  endtask

  task automatic start_segment(input int words);
    segment_limit = words;
    exp_limit     = 0;
    while (exp_limit < exp_count && exp_index[exp_limit] < words) begin
      exp_limit++;
    end
    exp_ptr     = 0;
    exp_acc_ptr = 0;
    next_word   = 0;
    checking    = 1'b1;
  endtask

  function automatic string kind_name(input reset_kind_t kind);
    case (kind)
      RESET_CORE: return "core";
      RESET_FMT:  return "formatter";
      RESET_BOTH: return "both";
      default:    return "none";
    endcase
  endfunction

  task automatic assert_reset(input reset_kind_t kind, input bit restart);
    real core_phase;
    real fmt_phase;

    if (kind == RESET_CORE || kind == RESET_BOTH) rst_core_n = 1'b0;
    if (kind == RESET_FMT || kind == RESET_BOTH) rst_fmt_n = 1'b0;
    reset_assert_time = $realtime;
    reset_since_hold  = 1'b1;
    core_fall_cycle   = core_cycle;
    fmt_fall_cycle    = fmt_cycle;
    if (kind == RESET_CORE || kind == RESET_BOTH) core_reset_time = $realtime;
    if (kind == RESET_FMT || kind == RESET_BOTH) fmt_reset_time = $realtime;
    resets_applied++;
    window_ptr    = exp_ptr;
    window_ignore = restart || !checking;
    if (restart) begin
      start_segment(segment_limit);
    end else begin
      drop_lost();
    end
    window_end = exp_ptr;

    core_phase = $realtime - core_edge_time;
    fmt_phase  = $realtime - fmt_edge_time;
    sweep_bins_assert[$rtoi(fmt_phase / fmt_period_ns() * 8.0) % 8]++;
    sweep_bins_core[$rtoi(core_phase / core_period_ns * 8.0) % 8]++;
    $display("reset %s asserted at %.3f ns, %.3f ns after clk_core and %.3f ns after clk_fmt, before word %0d",
             kind_name(kind), $realtime, core_phase, fmt_phase, next_word);
  endtask

  // A release is kept 5 ps clear of a core edge, so that the count of edges
  // after it is never ambiguous.
  task automatic release_reset();
    if ($realtime - core_edge_time < 0.002 || core_edge_time + core_period_ns - $realtime < 0.003) begin
      #0.005;
    end
    rst_core_n         = 1'b1;
    rst_fmt_n          = 1'b1;
    reset_release_time = $realtime;
    release_cycle      = core_cycle;
    released_recently  = 1'b1;
  endtask

  // True on a clk_core edge when a reset asserted core_offset after it falls
  // fmt_offset after a clk_fmt edge, within 0.45 ns. The two clocks beat
  // through every phase relation within a few tens of core cycles.
  function automatic bit phase_matches(input real core_offset, input real fmt_offset);
    real distance;

    distance = (core_edge_time - fmt_edge_time) - (fmt_offset - core_offset);
    distance = distance - fmt_period_ns() * $floor(distance / fmt_period_ns() + 0.5);
    return distance < 0.45 && distance > -0.45;
  endfunction

  function automatic real random_core_offset();
    return 0.01 + pick(1000) * (core_period_ns - 0.02) / 1000.0;
  endfunction

  function automatic real random_fmt_offset();
    return pick(1000) * fmt_period_ns() / 1000.0;
  endfunction

  // The offset stays inside the core cycle, so a reset asserted there never
  // meets a core edge on which a word is taken.
  task automatic wait_phase(input real core_offset, input real fmt_offset);
    do begin
      @(core_drive);
    end while (!phase_matches(core_offset, fmt_offset));
    #(core_offset - 0.001);
  endtask

  // ==========================================================================
  // Source
  // ==========================================================================

  task automatic idle_gap();
    int gap;

    gap = (pick(100) < gap_percent) ? pick(gap_max) + 1 : 0;
    if (gap > 0) begin
      in_valid <= 1'b0;
      repeat (gap) @(core_drive);
    end
  endtask

  function automatic bit completes(input int index);
    for (int i = exp_acc_ptr; i < exp_limit && exp_index[i] <= index; i++) begin
      if (exp_index[i] == index) return 1'b1;
    end
    return 1'b0;
  endfunction

  // Offers one word and waits until it is taken. A pending formatter reset is
  // asserted while the word is offered, either after a few cycles or once the
  // word has been blocked for a long time.
  task automatic offer_word(input logic [71:0] word, input int index);
    longint start_count;
    int     waited;
    int     outstanding;

    in_data      <= word;
    in_valid     <= 1'b1;
    offer_index  = index;
    offer_config = is_config(word);
    start_count  = accept_count;
    waited       = 0;
    forever begin
      @(core_drive);
      if (accept_count != start_count) break;
      waited++;

      // A full FIFO and output register with out_ready low must keep every
      // result and resume once out_ready rises
      if (full_stall_pending && waited >= BLOCK_CYCLES) begin
        outstanding = exp_acc_ptr - exp_ptr;
        if (outstanding != FIFO_DEPTH + 1 || !out_valid) begin
          fail($sformatf("stall: input blocked with %0d results outstanding and out_valid %b",
                         outstanding, out_valid));
        end else begin
          $display("input blocked by credits: %0d results outstanding, out_ready raised",
                   outstanding);
        end
        full_stall_pending = 1'b0;
        sink_mode          = SINK_RANDOM;
      end
      if (pending_kind != RESET_NONE && waited >= (pending_blocked ? BLOCK_CYCLES : pending_delay)) begin
        if (phase_matches(pending_core_offset, pending_fmt_offset)) begin
          if (pending_blocked) begin
            outstanding = exp_acc_ptr - exp_ptr;
            if (!offer_config && !completes(index)) begin
              fail($sformatf("word %0d completes no window but waited %0d cycles", index, waited));
            end else if (outstanding < FIFO_DEPTH || outstanding > FIFO_DEPTH + 1) begin
              fail($sformatf("input blocked with %0d results outstanding, %0d credits expected",
                             outstanding, FIFO_DEPTH));
            end else begin
              $display("input blocked by credits: %0d results outstanding, out_ready low",
                       outstanding);
            end
          end
          #(pending_core_offset - 0.001);
          assert_reset(pending_kind, 1'b0);
          pending_kind = RESET_NONE;
          #(RESET_HOLD_NS);
          release_reset();
          if (pending_blocked) begin
            pending_blocked = 1'b0;
            gap_percent     = 0;
            sink_mode       = SINK_HIGH;
          end
        end
      end
    end
    in_valid    <= 1'b0;
    offer_index = -1;
  endtask

  // Case events apply a reset before a word, with the source idle. The
  // pipeline still holds the previous words, and the word is offered either
  // while the reset is asserted or in the first cycle after it ends.
  task automatic case_event(input logic [3:0] code, input int index);
    reset_kind_t kind;
    longint      start_count;

    case (code)
      4'd1:    kind = event_kind_1;
      4'd2:    kind = RESET_FMT;
      4'd3:    kind = event_kind_3;
      default: kind = RESET_NONE;
    endcase
    if (kind == RESET_NONE) begin
      fail($sformatf("unknown event code %0d before word %0d", code, index));
      return;
    end

    repeat (pick(24)) @(core_drive);
    wait_phase(random_core_offset(), random_fmt_offset());
    assert_reset(kind, 1'b0);
    start_count = accept_count;
    if (pick(2) == 1) begin
      in_data      <= in_raw[index + 1][71:0];
      in_valid     <= 1'b1;
      offer_index  = index;
      offer_config = is_config(in_raw[index + 1][71:0]);
    end
    #(RESET_HOLD_NS);
    release_reset();

    // A formatter reset may still take the word on its first edges
    event_taken = accept_count != start_count;
    if (event_taken) begin
      in_valid    <= 1'b0;
      offer_index = -1;
    end
  endtask

  task automatic play_words(input int words);
    logic [75:0] entry;

    for (int k = 0; k < words; k++) begin
      entry = in_raw[k + 1];
      if (entry[75:72] != 4'd0) begin
        case_event(entry[75:72], k);
      end
      word_hook(k);
      idle_gap();
      if (!event_taken) begin
        offer_word(entry[71:0], k);
      end
      event_taken = 1'b0;
    end
    in_valid <= 1'b0;
  endtask

  task automatic drain();
    draining = 1'b1;
    while (exp_ptr < exp_limit && !finishing) begin
      @(core_drive);
      if (core_cycle - last_progress > STALL_LIMIT) begin
        fail($sformatf("%0d results missing, the first for word %0d",
                       exp_limit - exp_ptr, exp_index[exp_ptr]));
        break;
      end
    end
    repeat (QUIET_CYCLES) @(core_drive);
    draining = 1'b0;
  endtask

  // ==========================================================================
  // Random traffic ahead of a reset
  // ==========================================================================

  // Random pixels and configuration words leave the engine in an arbitrary
  // state. Their results are not checked, and only a core reset may follow.
  function automatic logic [71:0] random_word();
    logic [71:0] word;
    logic [7:0]  address;

    word = {$urandom, $urandom, $urandom};
    if (pick(100) < 8) begin
      case (pick(6))
        0:       address = 8'h00;
        1:       address = 8'h01;
        2:       address = 8'h02;
        3:       address = 8'h03;
        4:       address = 8'(pick(256));
        default: address = 8'h00;
      endcase
      word[11:0]  = 12'h800;
      word[19:12] = address;
      if (address == 8'h00) word[35:20] = 16'(pick(24));
    end else if (word[11:0] == 12'h800) begin
      word[11:0] = 12'h7ff;
    end
    return word;
  endfunction

  task automatic random_traffic();
    longint start_count;

    garbage_done = 1'b0;
    while (!garbage_stop) begin
      idle_gap();
      in_data     <= random_word();
      in_valid    <= 1'b1;
      offer_index = -1;
      start_count = accept_count;
      do begin
        @(core_drive);
      end while (accept_count == start_count && !garbage_stop);
    end
    in_valid     <= 1'b0;
    garbage_done = 1'b1;
  endtask

  // A core or combined reset lands at the given clk_fmt phase while random
  // traffic is running, and the checked segment restarts at its assertion.
  task automatic random_then_reset(input reset_kind_t kind, input real core_offset,
                                   input real fmt_offset, input bit offer_during);
    longint words;

    checking     = 1'b0;
    garbage_stop = 1'b0;
    fork
      random_traffic();
    join_none
    words = garbage_count + 20 + pick(100);
    while (garbage_count < words) begin
      @(core_drive);
    end
    wait_phase(core_offset, fmt_offset);
    assert_reset(kind, 1'b1);
    garbage_stop = 1'b1;
    wait (garbage_done);
    #1.0;
    if (offer_during) begin
      in_data      <= in_raw[1][71:0];
      in_valid     <= 1'b1;
      offer_index  = 0;
      offer_config = is_config(in_raw[1][71:0]);
    end
    #(RESET_HOLD_NS - ($realtime - reset_assert_time));
    release_reset();
  endtask

  // ==========================================================================
  // Test mode
  // ==========================================================================

  // The reset pins act directly when test_mode is high, so in_ready must rise
  // within two clk_core edges after a core reset ends, ahead of the third
  // edge that the synchronized release allows at the earliest.
  int bypass_edges = -1;

  always @(core_sample) begin
    if (test_mode) begin
      if (in_reset()) begin
        if (!rst_core_n) bypass_edges = 0;
      end else if (bypass_edges >= 0) begin
        bypass_edges++;
        if (in_ready) begin
          bypass_edges = -1;
        end else if (bypass_edges > 2) begin
          fail("in_ready still low two clk_core edges after a core reset in test mode");
          bypass_edges = -1;
        end
      end
    end
  end

  // ==========================================================================
  // Run plans
  // ==========================================================================

  int fmt_plan [0:3];

  task automatic word_hook(input int k);
    if (k == full_stall_word) begin
      sink_mode          = SINK_LOW;
      full_stall_pending = 1'b1;
      $display("word %0d: out_ready held low until the input blocks", k);
    end
    if (test_name == "reset_fmt") begin
      if (k == fmt_plan[0]) begin
        // FIFO full, credits spent and out_ready low, then full rate
        sink_mode       = SINK_LOW;
        pending_kind    = RESET_FMT;
        pending_blocked = 1'b1;
        pending_core_offset = random_core_offset();
        pending_fmt_offset  = random_fmt_offset();
        $display("word %0d: out_ready held low until the input blocks", k);
      end else if (k == fmt_plan[1] || k == fmt_plan[2]) begin
        pending_kind    = RESET_FMT;
        pending_blocked = 1'b0;
        pending_delay   = pick(4);
        pending_core_offset = random_core_offset();
        pending_fmt_offset  = random_fmt_offset();
      end else if (k == fmt_plan[3]) begin
        gap_percent   = 30;
        gap_max       = 6;
        sink_mode     = SINK_RANDOM;
        ready_percent = 60;
      end
    end else if (k == planned_word) begin
      pending_kind    = RESET_FMT;
      pending_blocked = 1'b0;
      pending_delay   = pick(4);
      pending_core_offset = planned_core_offset;
      pending_fmt_offset  = planned_fmt_offset;
    end
  endtask

  task automatic configure();
    case (test_name)
      "workload": begin
        case_name     = "workload";
        sink_mode     = SINK_HIGH;
        check_latency = 1'b1;
        measure_rate  = 1'b1;
      end
      "backpressure": begin
        case_name      = "workload";
        word_limit     = 1600;
        gap_percent    = 40;
        gap_max        = 6;
        sink_mode      = SINK_RANDOM;
        ready_percent  = 50;
        stall_permille = 20;
        stall_max      = 80;
        fmt_drift      = 1'b1;
      end
      "config": begin
        case_name      = "config";
        gap_percent    = 15;
        gap_max        = 3;
        sink_mode      = SINK_RANDOM;
        ready_percent  = 80;
        stall_permille = 5;
        stall_max      = 30;
      end
      "tiles": begin
        case_name     = "tiles";
        gap_percent   = 25;
        gap_max       = 4;
        sink_mode     = SINK_HIGH;
        check_latency = 1'b1;
      end
      "bright": begin
        case_name      = "bright";
        gap_percent    = 10;
        gap_max        = 2;
        sink_mode      = SINK_RANDOM;
        ready_percent  = 70;
        stall_permille = 5;
        stall_max      = 40;
        fmt_drift      = 1'b1;
      end
      "random": begin
        case_name      = "random";
        gap_percent    = 30;
        gap_max        = 8;
        sink_mode      = SINK_RANDOM;
        ready_percent  = 60;
        stall_permille = 10;
        stall_max      = 100;
        fmt_drift      = 1'b1;
      end
      "reset_core", "reset_both": begin
        case_name      = "resets";
        iterations     = 2;
        use_garbage    = 1'b1;
        garbage_kind   = (test_name == "reset_core") ? RESET_CORE : RESET_BOTH;
        event_kind_1   = garbage_kind;
        event_kind_3   = garbage_kind;
        gap_percent    = 20;
        gap_max        = 4;
        sink_mode      = SINK_RANDOM;
        ready_percent  = 80;
        stall_permille = 10;
        stall_max      = 60;
        fmt_drift      = 1'b1;
      end
      "test_mode": begin
        // scan capture: test_mode high, scan_en low
        case_name      = "resets";
        test_mode      = 1'b1;
        use_garbage    = 1'b1;
        garbage_kind   = RESET_CORE;
        gap_percent    = 20;
        gap_max        = 4;
        sink_mode      = SINK_RANDOM;
        ready_percent  = 80;
        stall_permille = 10;
        stall_max      = 60;
        fmt_drift      = 1'b1;
      end
      "reset_fmt": begin
        case_name      = "random";
        gap_percent    = 20;
        gap_max        = 4;
        sink_mode      = SINK_RANDOM;
        ready_percent  = 70;
      end
      "reset_sweep": begin
        case_name      = "random";
        iterations     = 12;
        use_garbage    = 1'b1;
        gap_percent    = 30;
        gap_max        = 5;
        sink_mode      = SINK_RANDOM;
        ready_percent  = 70;
        stall_permille = 20;
        stall_max      = 60;
      end
      default: begin
        fail($sformatf("unknown test '%s'", test_name));
        finish_run();
      end
    endcase
  endtask

  task automatic load_vectors();
    int words;

    for (int i = 0; i <= MAX_WORDS; i++) in_raw[i] = '0;
    for (int i = 0; i <= MAX_RESULTS; i++) exp_raw[i] = '0;
    $readmemh(in_path, in_raw);
    $readmemh(exp_path, exp_raw);
    in_count  = int'(in_raw[0]);
    exp_count = int'(exp_raw[0]);
    if (in_count <= 0 || in_count > MAX_WORDS || in_raw[0][75:32] != '0) begin
      fail($sformatf("%s holds no usable word count", in_path));
      finish_run();
    end
    if (exp_count > MAX_RESULTS || exp_raw[0][91:32] != '0) begin
      fail($sformatf("%s holds no usable result count", exp_path));
      finish_run();
    end
    for (int i = 0; i < exp_count; i++) begin
      exp_index[i] = int'(exp_raw[i + 1][91:68]);
      exp_data[i]  = exp_raw[i + 1][67:0];
      if (exp_index[i] >= in_count || (i > 0 && exp_index[i] <= exp_index[i - 1])) begin
        fail($sformatf("%s: result %0d names word %0d out of order", exp_path, i, exp_index[i]));
        finish_run();
      end
    end

    words = (word_limit > 0 && word_limit < in_count) ? word_limit : in_count;
    segment_limit = words;
    $display("case %s: %0d words, %0d results, %0d words played", case_name, in_count,
             exp_count, words);
  endtask

  // ==========================================================================
  // Main sequence
  // ==========================================================================

  // Shortest prefix of the case that holds the given number of results, with
  // a few words after the last of them.
  function automatic int prefix_words(input int results);
    if (results >= exp_count) return in_count;
    return (exp_index[results - 1] + 24 < in_count) ? exp_index[results - 1] + 24 : in_count;
  endfunction

  function automatic real sweep_core_offset(input int n);
    return (n % 8 + 0.5) * core_period_ns / 8.0;
  endfunction

  function automatic real sweep_fmt_offset(input int n);
    return ((3 * n + n / 8) % 8 + 0.5) * FMT_PERIOD_NS / 8.0;
  endfunction

  initial begin : main
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("period_ns=%f", core_period_ns));
    seed = 0;
    for (int i = 0; i < test_name.len(); i++) seed = seed * 31 + int'(test_name[i]);
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    configure();
    void'($value$plusargs("case=%s", case_name));
    void'($value$plusargs("words=%d", word_limit));
    void'($value$plusargs("iterations=%d", iterations));
    void'($value$plusargs("watchdog_ns=%d", watchdog_ns));
    in_path  = {"tests/cases/", case_name, ".in.hex"};
    exp_path = {"tests/cases/", case_name, ".exp.hex"};
    void'($value$plusargs("in=%s", in_path));
    void'($value$plusargs("exp=%s", exp_path));
    for (int i = 0; i < 8; i++) begin
      sweep_bins_assert[i] = 0;
      sweep_bins_core[i]   = 0;
    end
    $display("test %s, seed %0d, clk_core %.3f ns, clk_fmt %.3f ns", test_name, seed,
             core_period_ns, FMT_PERIOD_NS);
    load_vectors();
    if (test_name == "backpressure") begin
      full_stall_word = (exp_count > 200) ? exp_index[200] : -1;
    end

    fork
      run_core_clock();
      run_fmt_clock();
    join_none

    // power-up reset, both domains, at the minimum length
    #0.5;
    assert_reset(RESET_BOTH, 1'b1);
    #(RESET_HOLD_NS);
    release_reset();

    if (test_name == "reset_fmt") begin
      fmt_plan[0] = (exp_count > 30)  ? exp_index[30]  : -1;
      fmt_plan[1] = (exp_count > 90)  ? exp_index[90]  : -1;
      fmt_plan[2] = (exp_count > 150) ? exp_index[150] : -1;
      fmt_plan[3] = (exp_count > 160) ? exp_index[160] : -1;
      if (fmt_plan[2] < 0 || fmt_plan[2] >= segment_limit) begin
        fail("case too short for the planned formatter resets");
      end
      play_words(segment_limit);
      drain();
      if (pending_kind != RESET_NONE) begin
        fail("a planned formatter reset was never applied");
      end
    end else if (test_name == "reset_sweep") begin
      // Reset n is asserted in eighth n % 8 of a clk_core cycle and eighth
      // (3n + n / 8) % 8 of a clk_fmt cycle, so that 24 resets take each
      // eighth of either clock three times in different pairings.
      segment_limit = prefix_words(48);
      if (exp_count < 48) begin
        fail("case too short for the sweep");
      end
      for (int j = 0; j < iterations && !finishing; j++) begin
        random_then_reset((j % 2 == 0) ? RESET_CORE : RESET_BOTH,
                          sweep_core_offset(2 * j), sweep_fmt_offset(2 * j), j % 3 == 1);
        planned_word        = exp_index[8 + pick(24)];
        planned_core_offset = sweep_core_offset(2 * j + 1);
        planned_fmt_offset  = sweep_fmt_offset(2 * j + 1);
        play_words(segment_limit);
        drain();
        if (pending_kind != RESET_NONE) begin
          fail("a planned formatter reset was never applied");
          pending_kind = RESET_NONE;
        end
      end
      $display("assertion phase after clk_fmt, by eighths: %0d %0d %0d %0d %0d %0d %0d %0d",
               sweep_bins_assert[0], sweep_bins_assert[1], sweep_bins_assert[2],
               sweep_bins_assert[3], sweep_bins_assert[4], sweep_bins_assert[5],
               sweep_bins_assert[6], sweep_bins_assert[7]);
      $display("assertion phase after clk_core, by eighths: %0d %0d %0d %0d %0d %0d %0d %0d",
               sweep_bins_core[0], sweep_bins_core[1], sweep_bins_core[2], sweep_bins_core[3],
               sweep_bins_core[4], sweep_bins_core[5], sweep_bins_core[6], sweep_bins_core[7]);
    end else if (use_garbage) begin
      for (int j = 0; j < iterations && !finishing; j++) begin
        random_then_reset(garbage_kind, random_core_offset(), random_fmt_offset(), j % 2 == 1);
        play_words(segment_limit);
        drain();
      end
    end else begin
      play_words(segment_limit);
      drain();
    end
    finish_run();
  end

  // ==========================================================================
  // Watchdog
  // ==========================================================================

  initial begin : watchdog
    #1;
    #(real'(watchdog_ns));
    fail($sformatf("watchdog after %0d ns", watchdog_ns));
    finish_run();
  end

endmodule

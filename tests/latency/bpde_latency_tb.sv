// ============================================================================
// bpde_latency_tb.sv: core latency from completing word to FIFO write
// ============================================================================

`timescale 1ns/1ps

module bpde_latency_tb;

  localparam int WIDTH      = 8;
  localparam int ROWS       = 12;
  parameter  int LIMIT      = 56;

  logic        clk_core = 1'b0;
  logic        clk_fmt  = 1'b0;
  logic        rst_core_n = 1'b0;
  logic        rst_fmt_n  = 1'b0;
  logic        in_valid = 1'b0;
  logic        in_ready;
  logic [71:0] in_data  = '0;
  logic [7:0]  scan_out;
  logic        out_valid;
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
    .out_ready  (1'b1),
    .out_data   (out_data)
  );

  always #3.52 clk_core = ~clk_core;
  always #5.0  clk_fmt  = ~clk_fmt;

  // ==========================================================================
  // Measurement
  // ==========================================================================

  // The FIFO's write enable is probed inside the design, since the limit
  // counts to the write and not to the output port.
  longint cycle = 0;
  longint accepted [$];
  int     latency_min = 1 << 30;
  int     latency_max = 0;
  int     writes = 0;
  int     errors = 0;
  int     pixel_count = 0;

  always @(posedge clk_core) begin
    cycle <= cycle + 1;
    if (in_valid && in_ready) begin
      if (in_data[11:0] == 12'h800) begin
        pixel_count <= 0;
      end else begin
        if ((pixel_count / WIDTH) >= 4 && (pixel_count % WIDTH) >= 4) begin
          accepted.push_back(cycle);
        end
        pixel_count <= pixel_count + 1;
      end
    end
    if (dut.u_result_fifo.wr_en) begin
      if (accepted.size() == 0) begin
        $display("LATENCY FAIL: FIFO write with no completing word outstanding at cycle %0d", cycle);
        errors++;
      end else begin
        int latency;
        latency = int'(cycle - accepted.pop_front());
        if (latency < latency_min) latency_min = latency;
        if (latency > latency_max) latency_max = latency;
        writes++;
      end
    end
  end

  // ==========================================================================
  // Stimulus
  // ==========================================================================

  function automatic logic [71:0] pixel_word(int index);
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
    do @(posedge clk_core); while (!in_ready);
    #1;
    in_valid <= 1'b0;
  endtask

  initial begin
    repeat (20) @(posedge clk_fmt);
    rst_core_n <= 1'b1;
    rst_fmt_n  <= 1'b1;
    repeat (10) @(posedge clk_core);
    #1;

    // Tile width write, then a tile sent back to back
    send({36'd0, 16'(WIDTH), 8'h00, 12'h800});
    for (int index = 0; index < WIDTH * ROWS; index++) begin
      send(pixel_word(index));
    end
    repeat (400) @(posedge clk_core);

    if (writes != (WIDTH - 4) * (ROWS - 4)) begin
      $display("LATENCY FAIL: %0d FIFO writes, expected %0d", writes, (WIDTH - 4) * (ROWS - 4));
      errors++;
    end
    if (latency_min != latency_max) begin
      $display("LATENCY FAIL: latency varies from %0d to %0d cycles", latency_min, latency_max);
      errors++;
    end
    if (latency_max > LIMIT) begin
      $display("LATENCY FAIL: %0d cycles exceeds the limit of %0d", latency_max, LIMIT);
      errors++;
    end
    $display("FIGURE latency_cycles %0d", latency_max);
    $display("%0d passed, %0d failed", errors == 0 ? 1 : 0, errors == 0 ? 0 : 1);
    $finish;
  end

  initial begin
    #200000;
    $display("LATENCY FAIL: watchdog");
    $display("0 passed, 1 failed");
    $finish;
  end

endmodule

// ============================================================================
// bpde_window_slice.sv: line buffer and 5x5 window sum of one element
// ============================================================================

module bpde_window_slice (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               in_valid,
  input  logic        [7:0]  in_column,
  input  logic               in_complete,
  input  logic signed [15:0] in_element,
  output logic               wsum_valid,
  output logic signed [20:0] wsum
);

  // ==========================================================================
  // Sequence
  // ==========================================================================

  // stage[1] read, stage[2] capture, stage[3] write and column sum,
  // stage[4] window sum
  logic [4:1] stage;
  logic       complete;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage <= '0;
      wsum_valid <= 1'b0;
    end else begin
      stage <= {stage[3:1], in_valid};
      wsum_valid <= stage[4] && complete;
    end
  end

  // ==========================================================================
  // Macro pin registers
  // ==========================================================================

  logic clk_input;

  bpde_clock_gate u_gate_input (
    .clk         (clk),
    .enable      (in_valid),
    .test_enable (scan_en),
    .gclk        (clk_input)
  );

  logic        [7:0]  address;
  logic signed [15:0] element;

  always_ff @(posedge clk_input) begin
    address <= in_column;
    element <= in_element;
    complete <= in_complete;
  end

  // Read in the first cycle of the slot, write back in the third
  logic memory_enable;
  logic memory_read;
  logic memory_write;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      memory_enable <= 1'b0;
      memory_read <= 1'b0;
      memory_write <= 1'b0;
    end else begin
      memory_enable <= in_valid || stage[2];
      memory_read <= in_valid;
      memory_write <= stage[2];
    end
  end

  logic [63:0] read_data;
  logic [63:0] stored;

  // The word moves up one row and takes the current element in bits 15:0
  bpde_sram_256x64 u_sram (
    .clk        (clk),
    .enable     (memory_enable),
    .write      (memory_write),
    .read       (memory_read),
    .address    (address),
    .write_data ({stored[47:0], element}),
    .read_data  (read_data)
  );

  // Read data capture, with no logic ahead of it because the macro's
  // clock-to-output leaves under a nanosecond of the cycle
  logic clk_capture;

  bpde_clock_gate u_gate_capture (
    .clk         (clk),
    .enable      (stage[2]),
    .test_enable (scan_en),
    .gclk        (clk_capture)
  );

  always_ff @(posedge clk_capture) begin
    stored <= read_data;
  end

  // ==========================================================================
  // Column sum
  // ==========================================================================

  logic signed [18:0] column_sum;

  assign column_sum = 19'(element)
                    + 19'(signed'(stored[15:0]))
                    + 19'(signed'(stored[31:16]))
                    + 19'(signed'(stored[47:32]))
                    + 19'(signed'(stored[63:48]));

  logic clk_history;

  bpde_clock_gate u_gate_history (
    .clk         (clk),
    .enable      (stage[3]),
    .test_enable (scan_en),
    .gclk        (clk_history)
  );

  logic signed [18:0] history [5];

  always_ff @(posedge clk_history) begin
    history[0] <= column_sum;
    for (int i = 1; i < 5; i++) begin
      history[i] <= history[i-1];
    end
  end

  // ==========================================================================
  // Window sum
  // ==========================================================================

  logic signed [20:0] window_sum;

  assign window_sum = 21'(history[0])
                    + 21'(history[1])
                    + 21'(history[2])
                    + 21'(history[3])
                    + 21'(history[4]);

  logic clk_window;

  bpde_clock_gate u_gate_window (
    .clk         (clk),
    .enable      (stage[4]),
    .test_enable (scan_en),
    .gclk        (clk_window)
  );

  always_ff @(posedge clk_window) begin
    wsum <= window_sum;
  end

endmodule

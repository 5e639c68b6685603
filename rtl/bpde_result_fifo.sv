// ============================================================================
// bpde_result_fifo.sv: 20-entry dual-clock result FIFO
// ============================================================================

module bpde_result_fifo (
  input  logic        clk_core,
  input  logic        rst_wr_n,
  input  logic        scan_en,
  input  logic        wr_en,
  input  logic [67:0] wr_data,
  output logic        credit_return,
  input  logic        clk_fmt,
  input  logic        rst_rd_n,
  input  logic        rd_en,
  output logic [67:0] rd_data,
  output logic        rd_empty
);

  // Pointers count 40 states, two laps of the 20 rows, so that a full FIFO
  // differs from an empty one. They cross as codes 12 to 51 of the reflected
  // 6-bit Gray code, which change in one bit on every step and on the wrap
  // from 51 to 12. Every code is XORed with the code of 12, so that the
  // reset state is zero on both sides of the synchronizers.
  localparam int DEPTH = 20;
  localparam int GRAY_FIRST = 12;

  typedef struct packed {
    logic       lap;
    logic [4:0] row;
  } pointer_t;

  function automatic pointer_t advance(input pointer_t pointer);
    advance.lap = (pointer.row == 5'(DEPTH - 1)) ? ~pointer.lap : pointer.lap;
    advance.row = (pointer.row == 5'(DEPTH - 1)) ? '0 : pointer.row + 5'd1;
  endfunction

  function automatic logic [5:0] gray(input logic [5:0] count);
    gray = count ^ (count >> 1);
  endfunction

  function automatic logic [5:0] pointer_code(input pointer_t pointer);
    logic [5:0] count;
    count = {1'b0, pointer.row} + (pointer.lap ? 6'(GRAY_FIRST + DEPTH) : 6'(GRAY_FIRST));
    pointer_code = gray(count) ^ gray(6'(GRAY_FIRST));
  endfunction

  pointer_t   write_pointer;
  logic [5:0] write_code;
  pointer_t   read_pointer;
  logic [5:0] read_code;

  // ==========================================================================
  // Write side (clk_core)
  // ==========================================================================

  always_ff @(posedge clk_core or negedge rst_wr_n) begin
    if (!rst_wr_n) begin
      write_pointer <= '0;
      write_code <= '0;
    end else if (wr_en) begin
      write_pointer <= advance(write_pointer);
      write_code <= pointer_code(advance(write_pointer));
    end
  end

  // Storage rows, each behind its own clock gate
  logic [67:0] storage [DEPTH];

  for (genvar row = 0; row < DEPTH; row++) begin : g_row
    logic        clk_row;
    logic [67:0] entry;

    bpde_clock_gate u_gate (
      .clk         (clk_core),
      .enable      (wr_en && write_pointer.row == 5'(row)),
      .test_enable (scan_en),
      .gclk        (clk_row)
    );

    always_ff @(posedge clk_row) begin
      entry <= wr_data;
    end

    assign storage[row] = entry;
  end

  // Credit return: one pulse for every step of the synchronized read code
  logic [5:0] read_code_core;
  pointer_t   credit_pointer;
  logic       credit_due;

  bpde_sync #(
    .WIDTH (6)
  ) u_read_sync (
    .clk   (clk_core),
    .rst_n (rst_wr_n),
    .d     (read_code),
    .q     (read_code_core)
  );

  assign credit_due = (pointer_code(credit_pointer) != read_code_core);

  always_ff @(posedge clk_core or negedge rst_wr_n) begin
    if (!rst_wr_n) begin
      credit_pointer <= '0;
      credit_return <= 1'b0;
    end else begin
      credit_return <= credit_due;
      if (credit_due) begin
        credit_pointer <= advance(credit_pointer);
      end
    end
  end

  // ==========================================================================
  // Read side (clk_fmt)
  // ==========================================================================

  logic [5:0] write_code_fmt;

  bpde_sync #(
    .WIDTH (6)
  ) u_write_sync (
    .clk   (clk_fmt),
    .rst_n (rst_rd_n),
    .d     (write_code),
    .q     (write_code_fmt)
  );

  assign rd_empty = (read_code == write_code_fmt);

  always_ff @(posedge clk_fmt or negedge rst_rd_n) begin
    if (!rst_rd_n) begin
      read_pointer <= '0;
      read_code <= '0;
    end else if (rd_en && !rd_empty) begin
      read_pointer <= advance(read_pointer);
      read_code <= pointer_code(advance(read_pointer));
    end
  end

  // The row read here was written at least two clk_fmt edges before its
  // write code arrived through the synchronizer
  assign rd_data = storage[read_pointer.row];

endmodule

// ============================================================================
// bpde_cfg.sv: configuration registers and tile position
// ============================================================================

module bpde_cfg (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        cfg_write,
  input  logic [7:0]  cfg_addr,
  input  logic [15:0] cfg_data,
  input  logic        advance,
  output logic [7:0]  column,
  output logic        complete,
  output logic [7:0]  thr_low,
  output logic [7:0]  thr_high,
  output logic [7:0]  out_scale
);

  localparam logic [7:0] ADDR_TILE_WIDTH = 8'h00;
  localparam logic [7:0] ADDR_VOL_THRESH = 8'h01;
  localparam logic [7:0] ADDR_OUT_SCALE  = 8'h02;

  // ==========================================================================
  // Register writes
  // ==========================================================================

  logic write_width;
  logic write_thresh;
  logic write_scale;

  assign write_width = cfg_write && cfg_addr == ADDR_TILE_WIDTH;
  assign write_thresh = cfg_write && cfg_addr == ADDR_VOL_THRESH;
  assign write_scale = cfg_write && cfg_addr == ADDR_OUT_SCALE;

  // Tile width, held as its last column and clamped to 5 to 256 pixels
  logic [8:0] width_field;
  logic [7:0] last_column;
  logic [7:0] last_column_next;

  assign width_field = cfg_data[8:0];

  always_comb begin
    if (width_field < 9'd5) begin
      last_column_next = 8'd4;
    end else if (width_field > 9'd256) begin
      last_column_next = 8'd255;
    end else begin
      last_column_next = 8'(width_field - 9'd1);
    end
  end

  // These registers hold through a multiplexer, not a clock gate. Behind a
  // closed gate, a reset that is low from time zero has no edge to act on in
  // two-state simulation.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      last_column <= 8'd255;
      thr_low <= 8'd40;
      thr_high <= 8'd101;
      out_scale <= 8'd32;
    end else begin
      if (write_width) begin
        last_column <= last_column_next;
      end
      if (write_thresh) begin
        thr_low <= cfg_data[7:0];
        thr_high <= cfg_data[15:8];
      end
      if (write_scale) begin
        out_scale <= cfg_data[7:0];
      end
    end
  end

  // ==========================================================================
  // Tile position of the next pixel
  // ==========================================================================

  // Rows count up to 4 and stay there, since only r >= 4 matters
  logic [2:0] row;
  logic       row_end;

  assign row_end = column == last_column;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      column <= 8'd0;
      row <= 3'd0;
    end else if (write_width) begin
      column <= 8'd0;
      row <= 3'd0;
    end else if (advance) begin
      if (row_end) begin
        column <= 8'd0;
        if (!row[2]) begin
          row <= row + 3'd1;
        end
      end else begin
        column <= column + 8'd1;
      end
    end
  end

  assign complete = row[2] && column >= 8'd4;

endmodule

// ============================================================================
// bpde_out_port.sv: registered result link output
// ============================================================================

module bpde_out_port (
  input  logic        clk_fmt,
  input  logic        rst_n,
  input  logic        rd_empty,
  input  logic [67:0] rd_data,
  output logic        rd_en,
  output logic        out_valid,
  input  logic        out_ready,
  output logic [67:0] out_data
);

  // Read when the output register is empty or being taken
  assign rd_en = ~rd_empty & (~out_valid | out_ready);

  always_ff @(posedge clk_fmt or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else if (rd_en) begin
      out_valid <= 1'b1;
    end else if (out_ready) begin
      out_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk_fmt) begin
    if (rd_en) begin
      out_data <= rd_data;
    end
  end

endmodule

// ============================================================================
// bpde_scan_gates.sv: clock gate models missing from read_liberty
// ============================================================================

// Both follow the statetables of the kit's Liberty: the enable latch is
// transparent while CLK is low, and GCLK is CLK and the latched enable.

module sg13g2_slgcp_1 (
  output logic GCLK,
  input  logic GATE,
  input  logic CLK,
  input  logic SCE
);

  logic enable;

  always_latch begin
    if (!CLK) enable <= GATE | SCE;
  end

  assign GCLK = CLK & enable;

endmodule

module sg13g2_lgcp_1 (
  output logic GCLK,
  input  logic GATE,
  input  logic CLK
);

  logic enable;

  always_latch begin
    if (!CLK) enable <= GATE;
  end

  assign GCLK = CLK & enable;

endmodule

// ============================================================================
// bpde_reset_sync.sv: reset synchronizer with test bypass
// ============================================================================

module bpde_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic request_n,
  input  logic test_mode,
  output logic rst_sync_n
);

  logic [1:0] stage;

  // Asserted at once by rst_n, or on the second edge after request_n falls.
  // Released on the second edge after both are high.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage <= 2'b00;
    end else begin
      stage <= {stage[0], request_n};
    end
  end

  // Scan drives the reset pins directly
  assign rst_sync_n = test_mode ? rst_n && request_n : stage[1];

endmodule

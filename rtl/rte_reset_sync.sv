// ============================================================================
// rte_reset_sync.sv
// Reset synchronizer, asynchronous assert and synchronous release
// ============================================================================

module rte_reset_sync (
  input  logic clk,
  input  logic arst_n,
  input  logic test_mode,
  output logic rst_n_sync
);

  logic meta;
  logic sync;

  // Only cells in the design with an asynchronous reset
  always_ff @(posedge clk or negedge arst_n) begin
    if (!arst_n) begin
      meta <= 1'b0;
      sync <= 1'b0;
    end else begin
      meta <= 1'b1;
      sync <= meta;
    end
  end

  // Test mode hands the reset to the port
  assign rst_n_sync = test_mode ? arst_n : sync;

endmodule

// ============================================================================
// rte_top_reset.sv
// Core and APB reset synchronizers with core reset stretch
// ============================================================================

module rte_top_reset (
  input  logic core_clk,
  input  logic core_rst_n,
  input  logic apb_pclk,
  input  logic apb_presetn,
  input  logic test_mode,
  output logic core_rst_n_q,
  output logic apb_rst_n
);

  logic       core_sync_n;
  logic       core_sync_q;
  logic [6:0] stretch_count;

  // ----------------------------------------------------------------------------
  // Core domain
  // ----------------------------------------------------------------------------

  rte_reset_sync u_core_sync (
    .clk        (core_clk),
    .arst_n     (core_rst_n),
    .test_mode  (test_mode),
    .rst_n_sync (core_sync_n)
  );

  // The synchronizer asserts between edges, so the counter takes its reset
  // from a registered copy and restarts at 1 to keep the 64-cycle stretch.
  always_ff @(posedge core_clk) begin
    core_sync_q <= core_sync_n;
  end

  // Stretch to 64 cycles
  always_ff @(posedge core_clk) begin
    if (!core_sync_q) begin
      stretch_count <= 7'd1;
    end else if (!stretch_count[6]) begin
      stretch_count <= stretch_count + 7'd1;
    end
  end

  // The stretch keeps the core in reset for six apb_pclk periods, so the APB
  // side sees even a one-cycle pulse. Test mode skips it to give the port
  // direct control. The copy holds the release back while a counter that
  // missed the assertion edge still reads 64.
  always_ff @(posedge core_clk) begin
    core_rst_n_q <= core_sync_n & (test_mode | (core_sync_q & stretch_count[6]));
  end

  // ----------------------------------------------------------------------------
  // APB domain
  // ----------------------------------------------------------------------------

  rte_reset_sync u_apb_sync (
    .clk        (apb_pclk),
    .arst_n     (apb_presetn),
    .test_mode  (test_mode),
    .rst_n_sync (apb_rst_n)
  );

endmodule

// ============================================================================
// rte_clock_gate_props.sv
// Clock gate pulse property and its binding
// ============================================================================

module rte_clock_gate_props (
  input logic clk,
  input logic enable,
  input logic scan_en,
  input logic gated_clk
);

  bit sampled_enable;
  bit sampled_scan;
  int gated_edges = 0;
  int low_phases  = 0;

  // Enable and test pin as the latch holds them at the rising edge. Every
  // check reads at the ungated edge, ahead of the registers behind a gate,
  // so it sees the values of the cycle before.
  always @(posedge clk) begin
    sampled_enable = enable;
    sampled_scan   = scan_en;
  end

  always @(posedge gated_clk) begin
    gated_edges++;
  end

  // The latch model keeps its power-up value until its inputs first move, so
  // the count is judged from the second low phase on.
  always @(negedge clk) begin
    if (low_phases >= 2) begin
      assert (gated_edges == ((sampled_enable || sampled_scan) ? 1 : 0))
        else $error("PROPERTY FAIL clock_gate_pulse: %0d gated edges in a cycle with enable %b and scan_en %b",
                    gated_edges, sampled_enable, sampled_scan);
    end else begin
      low_phases++;
    end
    gated_edges = 0;
  end

endmodule

bind rte_clock_gate rte_clock_gate_props u_props (
  .clk       (clk),
  .enable    (enable),
  .scan_en   (scan_en),
  .gated_clk (gated_clk)
);

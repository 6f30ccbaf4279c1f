// ============================================================================
// clock_gate_proof.v
// Kit clock gate as an enabled AND, for proofs
// ============================================================================

module ICGx1_ASAP7_75t_R (
  output wire GCLK,
  input  wire ENA,
  input  wire SE,
  input  wire CLK
);

  // The latch holds the enable through the high phase, which a proof over
  // whole cycles does not see
  assign GCLK = CLK & (ENA | SE);

endmodule

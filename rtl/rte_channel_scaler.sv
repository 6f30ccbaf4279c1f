// ============================================================================
// rte_channel_scaler.sv
// Output shift and saturation to 14 bits
// ============================================================================

module rte_channel_scaler (
  input  logic signed [23:0] sum,
  input  logic        [3:0]  shift,
  output logic        [13:0] scaled
);

  logic signed [23:0] shifted;
  logic               in_range;

  // The rounding offset is already in the sum, so the shift truncates
  assign shifted  = sum >>> shift;
  assign in_range = (&shifted[23:13]) | ~(|shifted[23:13]);

  // Saturation
  always_comb begin
    if (in_range) begin
      scaled = shifted[13:0];
    end else begin
      scaled = {shifted[23], {13{~shifted[23]}}};
    end
  end

endmodule

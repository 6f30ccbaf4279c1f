// ============================================================================
// rte_channel_adder_tree.sv
// Two-stage sum of the scatterer products
// ============================================================================

module rte_channel_adder_tree
  import rte_pkg::*;
(
  input  logic                             clk,
  input  logic [NUM_SCATTERERS-1:0][19:0]  products,
  input  logic [NUM_SCATTERERS-1:0]        inverted,
  input  logic [14:0]                      rounding,
  output logic signed [23:0]               sum
);

  // At most four products per group in the first stage
  localparam int GROUPS = (NUM_SCATTERERS + 3) / 4;

  logic [GROUPS-1:0][21:0] group_sum;
  logic [GROUPS-1:0][21:0] group_sum_q;
  logic signed [23:0]      sum_total;

  // Group sums, scatterers taken in stride
  // An inverted product needs one more to become its two's complement.
  for (genvar group = 0; group < GROUPS; group++) begin : g_group

    logic [21:0] total;

    always_comb begin
      total = '0;
      for (int k = group; k < NUM_SCATTERERS; k += GROUPS) begin
        total = total + 22'($signed(products[k])) + 22'(inverted[k]);
      end
    end

    assign group_sum[group] = total;

  end

  always_ff @(posedge clk) begin
    group_sum_q <= group_sum;
  end

  // Final sum with the rounding offset of the scaler
  always_comb begin
    sum_total = 24'(rounding);
    for (int group = 0; group < GROUPS; group++) begin
      sum_total = sum_total + 24'($signed(group_sum_q[group]));
    end
  end

  always_ff @(posedge clk) begin
    sum <= sum_total;
  end

endmodule

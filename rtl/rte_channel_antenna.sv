// ============================================================================
// rte_channel_antenna.sv
// Per-cycle echo datapath of one receive antenna
// ============================================================================

module rte_channel_antenna
  import rte_pkg::*;
(
  input  logic                            clk,
  input  logic                            rst_n,
  input  logic                            scan_en,
  input  logic [TAP_BUS_W-1:0]            tap_phase,
  input  logic                            tap_valid,
  input  logic                            scene_commit,
  input  logic [NUM_SCATTERERS-1:0][7:0]  next_steering,
  input  logic [NUM_SCATTERERS-1:0][9:0]  next_amplitude,
  input  logic [3:0]                      out_shift,
  output logic [27:0]                     tdata,
  output logic                            tvalid
);

  // ==========================================================================
  // Steering values in play
  // ==========================================================================

  logic                           steering_clk;
  logic                           amplitude_clk;
  logic [NUM_SCATTERERS-1:0][7:0] steering;
  logic [NUM_SCATTERERS-1:0][9:0] amplitude;
  logic                           phase_commit;

  // Steering loads with the commit beat and amplitude one stage later. The next
  // values cannot change in between, because a new pass follows the next
  // trigger and writes them five cycles after its first record at the earliest.
  rte_clock_gate u_steering_gate (
    .clk       (clk),
    .enable    (scene_commit | ~rst_n),
    .scan_en   (scan_en),
    .gated_clk (steering_clk)
  );

  always_ff @(posedge steering_clk) begin
    if (!rst_n) begin
      steering <= '0;
    end else begin
      steering <= next_steering;
    end
  end

  rte_clock_gate u_amplitude_gate (
    .clk       (clk),
    .enable    (phase_commit | ~rst_n),
    .scan_en   (scan_en),
    .gated_clk (amplitude_clk)
  );

  always_ff @(posedge amplitude_clk) begin
    if (!rst_n) begin
      amplitude <= '0;
    end else begin
      amplitude <= next_amplitude;
    end
  end

  // ==========================================================================
  // Phase, phasor and products
  // ==========================================================================

  logic [NUM_SCATTERERS-1:0][7:0]  phase;
  logic [NUM_SCATTERERS-1:0][8:0]  cosine;
  logic [NUM_SCATTERERS-1:0][8:0]  sine;
  logic [NUM_SCATTERERS-1:0]       cosine_negative;
  logic [NUM_SCATTERERS-1:0]       sine_negative;
  logic [NUM_SCATTERERS-1:0][19:0] cosine_product;
  logic [NUM_SCATTERERS-1:0][19:0] sine_product;
  logic [NUM_SCATTERERS-1:0]       cosine_inverted;
  logic [NUM_SCATTERERS-1:0]       sine_inverted;

  // Steering phase add
  // The commit beat takes the next steering directly, since the steering
  // registers load on the same edge that captures this beat's phase.
  always_ff @(posedge clk) begin
    for (int k = 0; k < NUM_SCATTERERS; k++) begin
      phase[k] <= tap_phase[8*k +: 8] + (scene_commit ? next_steering[k] : steering[k]);
    end
  end

  for (genvar k = 0; k < NUM_SCATTERERS; k++) begin : g_scatterer

    logic [8:0] table_cosine;
    logic [8:0] table_sine;
    logic       table_cosine_negative;
    logic       table_sine_negative;

    // Cosine and sine as sign and magnitude
    rte_channel_phasor_table u_table (
      .phase            (phase[k]),
      .cosine_magnitude (table_cosine),
      .cosine_negative  (table_cosine_negative),
      .sine_magnitude   (table_sine),
      .sine_negative    (table_sine_negative)
    );

    always_ff @(posedge clk) begin
      cosine[k]          <= table_cosine;
      sine[k]            <= table_sine;
      cosine_negative[k] <= table_cosine_negative;
      sine_negative[k]   <= table_sine_negative;
    end

    // Amplitude products
    rte_channel_multiplier u_cosine_multiplier (
      .clk       (clk),
      .magnitude (cosine[k]),
      .negative  (cosine_negative[k]),
      .amplitude (amplitude[k]),
      .product   (cosine_product[k]),
      .inverted  (cosine_inverted[k])
    );

    rte_channel_multiplier u_sine_multiplier (
      .clk       (clk),
      .magnitude (sine[k]),
      .negative  (sine_negative[k]),
      .amplitude (amplitude[k]),
      .product   (sine_product[k]),
      .inverted  (sine_inverted[k])
    );

  end

  // ==========================================================================
  // Sums and output
  // ==========================================================================

  logic [14:0]        rounding;
  logic [3:0]         group_shift;
  logic [3:0]         sum_shift;
  logic signed [23:0] cosine_sum;
  logic signed [23:0] sine_sum;
  logic [13:0]        in_phase;
  logic [13:0]        quadrature;

  // Output shift and its rounding offset of half a step
  // Both travel with the sums, so a new shift never meets an old offset.
  always_ff @(posedge clk) begin
    rounding    <= 15'((16'd1 << out_shift) >> 1);
    group_shift <= out_shift;
    sum_shift   <= group_shift;
  end

  // In-phase and quadrature sums
  rte_channel_adder_tree u_cosine_tree (
    .clk      (clk),
    .products (cosine_product),
    .inverted (cosine_inverted),
    .rounding (rounding),
    .sum      (cosine_sum)
  );

  rte_channel_adder_tree u_sine_tree (
    .clk      (clk),
    .products (sine_product),
    .inverted (sine_inverted),
    .rounding (rounding),
    .sum      (sine_sum)
  );

  // Scaling
  rte_channel_scaler u_in_phase_scaler (
    .sum    (cosine_sum),
    .shift  (sum_shift),
    .scaled (in_phase)
  );

  rte_channel_scaler u_quadrature_scaler (
    .sum    (sine_sum),
    .shift  (sum_shift),
    .scaled (quadrature)
  );

  always_ff @(posedge clk) begin
    tdata <= {quadrature, in_phase};
  end

  // ==========================================================================
  // Control pipeline
  // ==========================================================================

  logic [5:0] valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase_commit <= 1'b0;
      valid        <= '0;
      tvalid       <= 1'b0;
    end else begin
      phase_commit <= scene_commit;
      valid        <= {valid[4:0], tap_valid};
      tvalid       <= valid[5];
    end
  end

endmodule

// ============================================================================
// rte_channel_steering.sv
// Steering phase and effective amplitude engine
// ============================================================================

module rte_channel_steering
  import rte_pkg::*;
(
  input  logic                                    clk,
  input  logic                                    rst_n,
  input  logic                                    scan_en,
  input  logic                                    rec_valid,
  input  logic [3:0]                              rec_index,
  input  logic [9:0]                              rec_amplitude,
  input  logic [11:0]                             rec_az_sine,
  input  logic [1:0][11:0]                        position,
  input  logic [33:0]                             pattern_word,
  output logic                                    pattern_read,
  output logic [7:0]                              pattern_address,
  output logic                                    pattern_busy,
  output logic [1:0][NUM_SCATTERERS-1:0][7:0]     next_steering,
  output logic [1:0][NUM_SCATTERERS-1:0][9:0]     next_amplitude
);

  // ==========================================================================
  // Record input and pattern read
  // ==========================================================================

  logic        record_valid;
  logic [3:0]  record_index;
  logic [9:0]  record_amplitude;
  logic [11:0] record_sine;
  logic        pass_start;
  logic        pass_end;
  logic        pass_open;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      record_valid <= 1'b0;
    end else begin
      record_valid <= rec_valid;
    end
  end

  always_ff @(posedge clk) begin
    record_index     <= rec_index;
    record_amplitude <= rec_amplitude;
    record_sine      <= rec_az_sine;
  end

  // One pattern entry a record, indexed by the azimuth sine
  assign pattern_read    = record_valid;
  assign pattern_address = record_sine[11:4];

  // Pass window from the first scatterer to the last
  // Configuration access to the pattern table waits for the whole pass, so
  // every scatterer of a scene sees the same table.
  assign pass_start   = record_valid & (record_index == 4'd0);
  assign pass_end     = record_valid & (record_index == 4'(NUM_SCATTERERS - 1));
  assign pattern_busy = record_valid | pass_open;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pass_open <= 1'b0;
    end else if (pass_start) begin
      pass_open <= 1'b1;
    end else if (pass_end) begin
      pass_open <= 1'b0;
    end
  end

  // ==========================================================================
  // Fetch stage
  // ==========================================================================

  logic             fetch_clk;
  logic             position_clk;
  logic             fetch_valid;
  logic [3:0]       fetch_index;
  logic [9:0]       fetch_amplitude;
  logic [11:0]      fetch_sine;
  logic [1:0][11:0] pass_position;

  rte_clock_gate u_fetch_gate (
    .clk       (clk),
    .enable    (record_valid),
    .scan_en   (scan_en),
    .gated_clk (fetch_clk)
  );

  always_ff @(posedge fetch_clk) begin
    fetch_index     <= record_index;
    fetch_amplitude <= record_amplitude;
    fetch_sine      <= record_sine;
  end

  // Antenna positions, taken once at the start of each pass
  rte_clock_gate u_position_gate (
    .clk       (clk),
    .enable    (pass_start),
    .scan_en   (scan_en),
    .gated_clk (position_clk)
  );

  always_ff @(posedge position_clk) begin
    pass_position <= position;
  end

  // ==========================================================================
  // Per-antenna arithmetic
  // ==========================================================================

  logic            partial_clk;
  logic            final_clk;
  logic            partial_valid;
  logic [3:0]      partial_index;
  logic [9:0]      partial_amplitude;
  logic            final_valid;
  logic [3:0]      final_index;
  logic [1:0][7:0] steering_result;
  logic [1:0][9:0] amplitude_result;

  rte_clock_gate u_partial_gate (
    .clk       (clk),
    .enable    (fetch_valid),
    .scan_en   (scan_en),
    .gated_clk (partial_clk)
  );

  rte_clock_gate u_final_gate (
    .clk       (clk),
    .enable    (partial_valid),
    .scan_en   (scan_en),
    .gated_clk (final_clk)
  );

  always_ff @(posedge partial_clk) begin
    partial_index     <= fetch_index;
    partial_amplitude <= fetch_amplitude;
  end

  always_ff @(posedge final_clk) begin
    final_index <= partial_index;
  end

  for (genvar a = 0; a < 2; a++) begin : g_antenna

    logic [11:0] position_x;
    logic [8:0]  tilt_low;
    logic [8:0]  tilt_high;
    logic [8:0]  gain;
    logic [7:0]  tilt;
    logic [7:0]  pattern_phase;
    logic [14:0] gain_low;
    logic [13:0] gain_high;
    logic [10:0] scaled_amplitude;

    // Position times sine, split at sine bit 6
    // The steering phase wraps at one turn and needs only product bits 14:7,
    // so each half keeps product bits 14:6 and nothing above.
    assign position_x = pass_position[a];

    always_ff @(posedge partial_clk) begin
      tilt_low  <= 9'((15'($signed(position_x)) * 15'({1'b0, fetch_sine[5:0]})) >> 6);
      tilt_high <= 9'(15'($signed(position_x)) * 15'($signed(fetch_sine[11:6])));
    end

    // Pattern gain and phase, then amplitude times gain in halves
    assign gain = pattern_word[17*a +: 9];

    always_ff @(posedge final_clk) begin
      tilt          <= 8'(9'(tilt_low + tilt_high) >> 1);
      pattern_phase <= pattern_word[17*a + 9 +: 8];
      gain_low      <= 15'(partial_amplitude) * 15'(gain[4:0]);
      gain_high     <= 14'(partial_amplitude) * 14'(gain[8:5]);
    end

    // Steering phase and effective amplitude, saturated at 1023
    assign scaled_amplitude    = 11'((19'(gain_low) + (19'(gain_high) << 5)) >> 8);
    assign steering_result[a]  = tilt + pattern_phase;
    assign amplitude_result[a] = scaled_amplitude[10] ? 10'd1023 : scaled_amplitude[9:0];

  end

  // ==========================================================================
  // Results, held until the commit
  // ==========================================================================

  // Every pass writes all scatterers before its commit, so these registers
  // need no reset.
  for (genvar k = 0; k < NUM_SCATTERERS; k++) begin : g_result

    logic            result_clk;
    logic [1:0][7:0] steering;
    logic [1:0][9:0] amplitude;

    rte_clock_gate u_result_gate (
      .clk       (clk),
      .enable    (final_valid & (final_index == 4'(k))),
      .scan_en   (scan_en),
      .gated_clk (result_clk)
    );

    always_ff @(posedge result_clk) begin
      steering  <= steering_result;
      amplitude <= amplitude_result;
    end

    for (genvar a = 0; a < 2; a++) begin : g_antenna
      assign next_steering[a][k]  = steering[a];
      assign next_amplitude[a][k] = amplitude[a];
    end

  end

  // ==========================================================================
  // Stage valid flags
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fetch_valid   <= 1'b0;
      partial_valid <= 1'b0;
      final_valid   <= 1'b0;
    end else begin
      fetch_valid   <= record_valid;
      partial_valid <= fetch_valid;
      final_valid   <= partial_valid;
    end
  end

endmodule

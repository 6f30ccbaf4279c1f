// ============================================================================
// rte_top_repeater.sv
// Tap-phase and record bus register beside one channel
// ============================================================================

module rte_top_repeater
  import rte_pkg::*;
(
  input  logic                 core_clk,
  input  logic                 rst_n,

  // From u_scene
  input  logic [TAP_BUS_W-1:0] tap_phase_in,
  input  logic                 tap_valid_in,
  input  logic                 scene_commit_in,
  input  logic                 rec_valid_in,
  input  logic [3:0]           rec_index_in,
  input  logic [9:0]           rec_amplitude_in,
  input  logic [11:0]          rec_az_sine_in,
  input  logic [11:0]          rec_el_sine_in,

  // To one channel partition
  output logic [TAP_BUS_W-1:0] tap_phase_out,
  output logic                 tap_valid_out,
  output logic                 scene_commit_out,
  output logic                 rec_valid_out,
  output logic [3:0]           rec_index_out,
  output logic [9:0]           rec_amplitude_out,
  output logic [11:0]          rec_az_sine_out,
  output logic [11:0]          rec_el_sine_out
);

  // The four copies have the same inputs. Keep them, or synthesis merges them
  // into one register far from three of the channel partitions.

  // Strobes
  (* keep *)
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      tap_valid_out    <= 1'b0;
      scene_commit_out <= 1'b0;
      rec_valid_out    <= 1'b0;
    end else begin
      tap_valid_out    <= tap_valid_in;
      scene_commit_out <= scene_commit_in;
      rec_valid_out    <= rec_valid_in;
    end
  end

  // Phases and record fields
  (* keep *)
  always_ff @(posedge core_clk) begin
    tap_phase_out     <= tap_phase_in;
    rec_index_out     <= rec_index_in;
    rec_amplitude_out <= rec_amplitude_in;
    rec_az_sine_out   <= rec_az_sine_in;
    rec_el_sine_out   <= rec_el_sine_in;
  end

endmodule

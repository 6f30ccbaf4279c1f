// ============================================================================
// rte_channel.sv
// Channel partition, two receive antennas
// ============================================================================

module rte_channel
  import rte_pkg::*;
(
  input  logic                 core_clk,
  input  logic                 rst_n,
  input  logic [TAP_BUS_W-1:0] tap_phase,
  input  logic                 tap_valid,
  input  logic                 scene_commit,
  input  logic                 rec_valid,
  input  logic [3:0]           rec_index,
  input  logic [9:0]           rec_amplitude,
  input  logic [11:0]          rec_az_sine,
  // Elevation is read only by the final revision
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0]          rec_el_sine,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                 cfg_req,
  input  logic                 cfg_write,
  // Byte lanes of the address are ignored
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0]          cfg_addr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [31:0]          cfg_wdata,
  output logic                 cfg_ack,
  output logic                 cfg_error,
  output logic [31:0]          cfg_rdata,
  output logic [27:0]          rx0_tdata,
  output logic [27:0]          rx1_tdata,
  output logic                 rx0_tvalid,
  output logic                 rx1_tvalid,
  input  logic                 scan_en,
  // Chains are stitched by the flow
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]           scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]           scan_out
);

  // ==========================================================================
  // Reset and tap input registers
  // ==========================================================================

  logic                 rst_n_q;
  logic [TAP_BUS_W-1:0] tap_phase_q;
  logic                 tap_valid_q;
  logic                 scene_commit_q;

  always_ff @(posedge core_clk) begin
    rst_n_q <= rst_n;
  end

  always_ff @(posedge core_clk) begin
    tap_phase_q <= tap_phase;
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n_q) begin
      tap_valid_q    <= 1'b0;
      scene_commit_q <= 1'b0;
    end else begin
      tap_valid_q    <= tap_valid;
      scene_commit_q <= scene_commit;
    end
  end

  assign scan_out = '0;

  // ==========================================================================
  // Configuration and pattern table
  // ==========================================================================

  logic [1:0][11:0] position;
  logic [1:0][3:0]  out_shift;
  logic             engine_read;
  logic [7:0]       engine_address;
  logic             engine_busy;
  logic             pattern_enable;
  logic             pattern_write;
  logic [7:0]       pattern_address;
  logic [33:0]      pattern_wdata;
  logic [33:0]      pattern_rdata;
  logic [33:0]      pattern_word;

  rte_channel_registers u_registers (
    .clk             (core_clk),
    .rst_n           (rst_n_q),
    .scan_en         (scan_en),
    .cfg_req         (cfg_req),
    .cfg_write       (cfg_write),
    .cfg_addr        (cfg_addr[11:2]),
    .cfg_wdata       (cfg_wdata),
    .cfg_ack         (cfg_ack),
    .cfg_error       (cfg_error),
    .cfg_rdata       (cfg_rdata),
    .position        (position),
    .out_shift       (out_shift),
    .engine_read     (engine_read),
    .engine_address  (engine_address),
    .engine_busy     (engine_busy),
    .pattern_enable  (pattern_enable),
    .pattern_write   (pattern_write),
    .pattern_address (pattern_address),
    .pattern_wdata   (pattern_wdata),
    .pattern_rdata   (pattern_rdata),
    .pattern_word    (pattern_word)
  );

  rte_sram_256x34 u_pattern (
    .clk   (core_clk),
    .ce    (pattern_enable),
    .we    (pattern_write),
    .addr  (pattern_address),
    .wdata (pattern_wdata),
    .rdata (pattern_rdata)
  );

  // ==========================================================================
  // Steering engine
  // ==========================================================================

  logic [1:0][NUM_SCATTERERS-1:0][7:0] next_steering;
  logic [1:0][NUM_SCATTERERS-1:0][9:0] next_amplitude;

  rte_channel_steering u_steering (
    .clk             (core_clk),
    .rst_n           (rst_n_q),
    .scan_en         (scan_en),
    .rec_valid       (rec_valid),
    .rec_index       (rec_index),
    .rec_amplitude   (rec_amplitude),
    .rec_az_sine     (rec_az_sine),
    .position        (position),
    .pattern_word    (pattern_word),
    .pattern_read    (engine_read),
    .pattern_address (engine_address),
    .pattern_busy    (engine_busy),
    .next_steering   (next_steering),
    .next_amplitude  (next_amplitude)
  );

  // ==========================================================================
  // Antenna datapaths
  // ==========================================================================

  rte_channel_antenna u_antenna0 (
    .clk            (core_clk),
    .rst_n          (rst_n_q),
    .scan_en        (scan_en),
    .tap_phase      (tap_phase_q),
    .tap_valid      (tap_valid_q),
    .scene_commit   (scene_commit_q),
    .next_steering  (next_steering[0]),
    .next_amplitude (next_amplitude[0]),
    .out_shift      (out_shift[0]),
    .tdata          (rx0_tdata),
    .tvalid         (rx0_tvalid)
  );

  rte_channel_antenna u_antenna1 (
    .clk            (core_clk),
    .rst_n          (rst_n_q),
    .scan_en        (scan_en),
    .tap_phase      (tap_phase_q),
    .tap_valid      (tap_valid_q),
    .scene_commit   (scene_commit_q),
    .next_steering  (next_steering[1]),
    .next_amplitude (next_amplitude[1]),
    .out_shift      (out_shift[1]),
    .tdata          (rx1_tdata),
    .tvalid         (rx1_tvalid)
  );

endmodule

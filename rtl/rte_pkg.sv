// ============================================================================
// rte_pkg.sv
// Shared sizes and constants of the echo-synthesis core
// ============================================================================

package rte_pkg;

  // Scatterer count, set from the first synthesis
  localparam int NUM_SCATTERERS = 8;

  // Phase and bus widths
  localparam int PHASE_W   = 8;
  localparam int TAP_BUS_W = PHASE_W * NUM_SCATTERERS;

  // Scene switch
  localparam int DELAY_MAX     = 1984;
  localparam int SWITCH_CYCLES = 256;

  // Identification
  localparam logic [15:0] DEVICE_CODE = 16'h5254;
  localparam logic [7:0]  REVISION    = 8'h01;

endpackage

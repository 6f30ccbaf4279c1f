// ============================================================================
// rte_top_apb_slave.sv
// APB3 slave with identification register and coarse decode
// ============================================================================

module rte_top_apb_slave
  import rte_pkg::*;
(
  input  logic        apb_pclk,
  input  logic        apb_rst_n,

  // APB3
  input  logic [15:2] apb_paddr,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  // Core-side accesses
  output logic        access_start,
  input  logic        access_done,
  input  logic        access_error,
  input  logic [31:0] access_rdata,
  input  logic        core_in_reset
);

  localparam logic [31:0] IDENTIFICATION = {DEVICE_CODE, REVISION, 8'(NUM_SCATTERERS)};

  logic        core_pending;
  logic        take;
  logic        id_hit;
  logic        core_hit;
  logic        local_answer;
  logic        complete;
  logic        error;
  logic [31:0] rdata;

  // ----------------------------------------------------------------------------
  // Address decode
  // ----------------------------------------------------------------------------

  assign id_hit = (apb_paddr[15:2] == 14'd0);

  // Scene registers, shadow scene table, channel partitions
  assign core_hit = ((apb_paddr[15:8] == 8'h00) && !id_hit)
                  || (apb_paddr[15:11] == 5'b00010)
                  || (apb_paddr[15:14] == 2'b01);

  // ----------------------------------------------------------------------------
  // Access control
  // ----------------------------------------------------------------------------

  // First access-phase cycle of a transfer not yet answered
  assign take = apb_psel && apb_penable && !apb_pready && !core_pending;

  assign access_start = take && core_hit && !core_in_reset;
  assign local_answer = take && !(core_hit && !core_in_reset);
  assign complete     = local_answer || (core_pending && access_done);

  // Unmapped addresses and core-side accesses during a core reset fail locally
  assign error = local_answer ? !id_hit : access_error;
  assign rdata = local_answer ? ((id_hit && !apb_pwrite) ? IDENTIFICATION : 32'd0)
                              : access_rdata;

  always_ff @(posedge apb_pclk) begin
    if (!apb_rst_n) begin
      core_pending <= 1'b0;
    end else if (access_start) begin
      core_pending <= 1'b1;
    end else if (access_done) begin
      core_pending <= 1'b0;
    end
  end

  // ----------------------------------------------------------------------------
  // Response registers
  // ----------------------------------------------------------------------------

  always_ff @(posedge apb_pclk) begin
    if (!apb_rst_n) begin
      apb_pready  <= 1'b0;
      apb_pslverr <= 1'b0;
      apb_prdata  <= 32'd0;
    end else begin
      apb_pready  <= complete;
      apb_pslverr <= complete && error;
      apb_prdata  <= complete ? rdata : 32'd0;
    end
  end

endmodule

// ============================================================================
// rte_top_output_align.sv
// Output register of one receive stream
// ============================================================================

module rte_top_output_align (
  input  logic        core_clk,
  input  logic        rst_n,
  input  logic [27:0] tdata_in,
  input  logic        tvalid_in,
  output logic [27:0] tdata_out,
  output logic        tvalid_out
);

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      tvalid_out <= 1'b0;
    end else begin
      tvalid_out <= tvalid_in;
    end
  end

  always_ff @(posedge core_clk) begin
    tdata_out <= tdata_in;
  end

endmodule

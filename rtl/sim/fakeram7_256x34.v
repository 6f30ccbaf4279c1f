// ============================================================================
// fakeram7_256x34.v
// Plain-overwrite simulation model of the 256x34 SRAM macro
// ============================================================================

// The kit's model ORs each write into the old word and starts as X,
// so the wrappers are simulated with this model instead.
module fakeram7_256x34 (
  output reg  [33:0] rd_out,
  input  wire [7:0]  addr_in,
  input  wire        we_in,
  input  wire [33:0] wd_in,
  input  wire        clk,
  input  wire        ce_in
);

  reg [33:0] mem [0:255];

  always @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        mem[addr_in] <= wd_in;
      end
      rd_out <= mem[addr_in];
    end
  end

endmodule

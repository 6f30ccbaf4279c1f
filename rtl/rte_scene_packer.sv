// ============================================================================
// rte_scene_packer.sv
// Sample counter and eight-phase word packer
// ============================================================================

module rte_scene_packer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [7:0]  phase,
  output logic [11:0] sample_count,
  output logic [63:0] pack_word,
  output logic [63:0] write_word
);

  // ==========================================================================
  // Sample counter
  // ==========================================================================

  // Word w is written at the edge where the count becomes 8w
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sample_count <= '0;
    end else begin
      sample_count <= sample_count + 12'd1;
    end
  end

  // ==========================================================================
  // Packing shift register
  // ==========================================================================

  // Drives the memory write data directly, with sample 8w+j in byte j
  // during the cycle before the write edge
  always_ff @(posedge clk) begin
    pack_word <= {phase, pack_word[63:8]};
  end

  // ==========================================================================
  // Write word copy for the taps
  // ==========================================================================

  logic capture;
  logic capture_clock;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      capture <= 1'b0;
    end else begin
      capture <= sample_count[2:0] == 3'd6;
    end
  end

  rte_clock_gate u_write_gate (
    .clk       (clk),
    .enable    (capture),
    .scan_en   (scan_en),
    .gated_clk (capture_clock)
  );

  always_ff @(posedge capture_clock) begin
    write_word <= pack_word;
  end

endmodule

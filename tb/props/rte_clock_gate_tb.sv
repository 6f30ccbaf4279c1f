// ============================================================================
// rte_clock_gate_tb.sv
// Clock gate with random enable and scan enable
// ============================================================================

module rte_clock_gate_tb;

  localparam int CYCLES = 4000;

  logic clk     = 1'b0;
  logic enable  = 1'b0;
  logic scan_en = 1'b0;
  logic gated_clk;

  int scan_only = 0;
  int closed    = 0;

  rte_clock_gate u_gate (
    .clk       (clk),
    .enable    (enable),
    .scan_en   (scan_en),
    .gated_clk (gated_clk)
  );

  always #0.5 clk = ~clk;

  // Inputs change while the clock is high, as a register behind the gate
  // would drive them. The bound property counts the pulses.
  initial begin
    repeat (CYCLES) begin
      @(posedge clk);
      #0.1;
      enable  = ($urandom_range(0, 1) == 1);
      scan_en = ($urandom_range(0, 3) == 0);
      if (scan_en && !enable) begin
        scan_only++;
      end
      if (!scan_en && !enable) begin
        closed++;
      end
    end
    @(posedge clk);
    @(negedge clk);

    // Both halves of the property must have been exercised
    if (scan_only < CYCLES / 16 || closed < CYCLES / 8) begin
      $display("BENCH FAIL clock gate: %0d cycles with scan_en alone, %0d closed", scan_only, closed);
    end else begin
      $display("clock gate: %0d cycles with scan_en alone, %0d closed", scan_only, closed);
      $display("BENCH PASS");
    end
    $finish;
  end

endmodule

// ============================================================================
// rte_props.sv
// White-box properties bound into the core's RTL
// ============================================================================

// ============================================================================
// Channel antenna
// ============================================================================

module rte_antenna_props
  import rte_pkg::*;
(
  input logic                           clk,
  input logic                           rst_n,
  input logic                           steering_enable,
  input logic                           amplitude_enable,
  input logic [NUM_SCATTERERS-1:0][7:0] steering,
  input logic [NUM_SCATTERERS-1:0][9:0] amplitude,
  input logic                           phase_commit,
  input logic [5:0]                     valid,
  input logic                           tvalid
);

  bit reset_cycle = 1'b0;

  always @(posedge clk) begin
    // Gates of the reset registers
    if (!rst_n) begin
      assert (steering_enable && amplitude_enable)
        else $error("PROPERTY FAIL antenna_gate_reset: steering gate enable %b, amplitude gate enable %b in reset",
                    steering_enable, amplitude_enable);
    end

    // Registers after a reset cycle
    if (reset_cycle) begin
      assert (steering == '0 && amplitude == '0 && !phase_commit && valid == '0 && !tvalid)
        else $error("PROPERTY FAIL antenna_register_reset: steering %h, amplitude %h, valid %b after a reset cycle",
                    steering, amplitude, {phase_commit, valid, tvalid});
    end

    reset_cycle <= !rst_n;
  end

endmodule

// ============================================================================
// Steering engine
// ============================================================================

module rte_steering_props
  import rte_pkg::*;
(
  input logic       clk,
  input logic       rst_n,
  input logic       rec_valid,
  input logic       record_valid,
  input logic       fetch_valid,
  input logic       partial_valid,
  input logic       final_valid,
  input logic [3:0] final_index
);

  logic [NUM_SCATTERERS-1:0] result_enable;

  // The result gates sit in a generate loop, so their enables are read by an
  // upward reference into the bound instance
  for (genvar k = 0; k < NUM_SCATTERERS; k++) begin : g_result
    assign result_enable[k] = rte_channel_steering.g_result[k].u_result_gate.enable;
  end

  // The bench starts from an arbitrary state, so checks wait for a reset cycle
  bit       armed = 1'b0;
  bit [3:0] expected_valid;

  always @(posedge clk) begin
    // Stage valid flags, each the one before it a cycle earlier, 0 after reset
    if (armed) begin
      assert ({record_valid, fetch_valid, partial_valid, final_valid} == expected_valid)
        else $error("PROPERTY FAIL steering_stage_valid: record, fetch, partial, final valid %b, expected %b",
                    {record_valid, fetch_valid, partial_valid, final_valid}, expected_valid);
    end

    // Result gates
    if (armed) begin
      for (int k = 0; k < NUM_SCATTERERS; k++) begin
        if (result_enable[k]) begin
          assert (final_valid && final_index == 4'(k))
            else $error("PROPERTY FAIL result_gate_select: result gate %0d enabled with final_valid %b, final_index %0d",
                        k, final_valid, final_index);
        end
      end
      if (final_valid) begin
        assert ($onehot(result_enable))
          else $error("PROPERTY FAIL result_gate_select: result gate enables %b for final_index %0d",
                      result_enable, final_index);
      end
    end

    expected_valid <= {rec_valid, record_valid, fetch_valid, partial_valid} & {4{rst_n}};
    if (!rst_n) begin
      armed <= 1'b1;
    end
  end

endmodule

// ============================================================================
// Slot scheduler
// ============================================================================

module rte_scheduler_props
  import rte_pkg::*;
#(
  parameter logic [1:0] SCAN_IDLE = 2'd0,
  parameter logic [1:0] SCAN_WAIT = 2'd3
) (
  input logic       clk,
  input logic       rst_n,
  input logic       prefetch_start,
  input logic       prefetch_issue,
  input logic [1:0] scan_state
);

  // A scan reads each of its entries at most once and ignores a start while it
  // runs, so no more reads than entries follow one prefetch_start
  localparam int SCAN_ENTRIES = 2 * ((NUM_SCATTERERS + 1) / 2);

  bit armed     = 1'b0;
  bit idle_held = 1'b0;
  int issues    = 0;

  always @(posedge clk) begin
    // Scan starts
    if (armed && idle_held) begin
      assert (scan_state == SCAN_IDLE)
        else $error("PROPERTY FAIL scan_start: scan left SCAN_IDLE without prefetch_start");
    end

    // Prefetch reads
    if (armed) begin
      assert (!prefetch_issue || scan_state == SCAN_WAIT)
        else $error("PROPERTY FAIL prefetch_issue_wait: prefetch read issued in scan state %0d", scan_state);
      assert (issues <= SCAN_ENTRIES)
        else $error("PROPERTY FAIL prefetch_count: %0d prefetch reads since the last prefetch_start", issues);
    end

    idle_held <= rst_n && scan_state == SCAN_IDLE && !prefetch_start;
    if (!rst_n) begin
      issues <= 0;
      armed  <= 1'b1;
    end else if (prefetch_start) begin
      issues <= int'(prefetch_issue);
    end else begin
      issues <= issues + int'(prefetch_issue);
    end
  end

endmodule

// ============================================================================
// Scene tap
// ============================================================================

module rte_tap_props (
  input logic        clk,
  input logic        rst_n,
  input logic        fetch_enable,
  input logic        increment_enable,
  input logic [3:0]  load_enable,
  input logic [10:0] fetch_delay,
  input logic [3:0]  select_delay,
  input logic [17:0] increment,
  input logic [23:0] accumulator
);

  bit reset_cycle = 1'b0;

  always @(posedge clk) begin
    // Gates of the reset registers
    if (!rst_n) begin
      assert (fetch_enable && increment_enable)
        else $error("PROPERTY FAIL tap_gate_reset: fetch gate enable %b, increment gate enable %b in reset",
                    fetch_enable, increment_enable);
    end

    // Registers after a reset cycle
    if (reset_cycle) begin
      assert (load_enable == '0)
        else $error("PROPERTY FAIL tap_load_reset: load_enable %b after a reset cycle", load_enable);
      assert (fetch_delay == '0 && select_delay == '0 && increment == '0 && accumulator == '0)
        else $error("PROPERTY FAIL tap_register_reset: delay %0d, select %0d, increment %h, accumulator %h after a reset cycle",
                    fetch_delay, select_delay, increment, accumulator);
    end

    reset_cycle <= !rst_n;
  end

endmodule

// ============================================================================
// Bindings
// ============================================================================

bind rte_channel_antenna rte_antenna_props u_props (
  .clk              (clk),
  .rst_n            (rst_n),
  .steering_enable  (u_steering_gate.enable),
  .amplitude_enable (u_amplitude_gate.enable),
  .steering         (steering),
  .amplitude        (amplitude),
  .phase_commit     (phase_commit),
  .valid            (valid),
  .tvalid           (tvalid)
);

bind rte_channel_steering rte_steering_props u_props (
  .clk           (clk),
  .rst_n         (rst_n),
  .rec_valid     (rec_valid),
  .record_valid  (record_valid),
  .fetch_valid   (fetch_valid),
  .partial_valid (partial_valid),
  .final_valid   (final_valid),
  .final_index   (final_index)
);

bind rte_scene_slot_scheduler rte_scheduler_props #(
  .SCAN_IDLE (SCAN_IDLE),
  .SCAN_WAIT (SCAN_WAIT)
) u_props (
  .clk            (clk),
  .rst_n          (rst_n),
  .prefetch_start (prefetch_start),
  .prefetch_issue (prefetch_issue),
  .scan_state     (scan_state)
);

bind rte_scene_tap rte_tap_props u_props (
  .clk              (clk),
  .rst_n            (rst_n),
  .fetch_enable     (u_fetch_gate.enable),
  .increment_enable (u_increment_gate.enable),
  .load_enable      (load_enable),
  .fetch_delay      (fetch_delay),
  .select_delay     (select_delay),
  .increment        (increment),
  .accumulator      (accumulator)
);

// ============================================================================
// rte_scene_sequencer.sv
// Trigger rules, scene switch timing and record staging
// ============================================================================

module rte_scene_sequencer
  import rte_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      scan_en,
  input  logic                      chirp_trig,
  input  logic [11:0]               sample_count,
  input  logic                      trigger_enable,
  input  logic                      swap_request,
  input  logic                      clamp_clear,
  input  logic                      dropped_clear,
  input  logic [3:0]                scene_last0,
  input  logic [3:0]                scene_last1,
  input  logic [63:0]               record_data,
  output logic                      table_read,
  output logic [7:0]                table_address,
  output logic                      swap_pending,
  output logic                      table_valid,
  output logic                      active_table,
  output logic                      filled,
  output logic                      delay_clamped,
  output logic [3:0]                scene,
  output logic [15:0]               dropped_count,
  output logic                      tap_valid,
  output logic                      scene_commit,
  output logic                      rec_valid,
  output logic [3:0]                rec_index,
  output logic [9:0]                rec_amplitude,
  output logic [11:0]               rec_az_sine,
  output logic [11:0]               rec_el_sine,
  output logic [10:0]               stage_delay,
  output logic [17:0]               stage_increment,
  output logic [NUM_SCATTERERS-1:0] stage_load,
  output logic [8:0]                want_input,
  output logic [NUM_SCATTERERS-1:0] want_load,
  output logic                      want_active,
  output logic                      bank_ahead,
  output logic                      fetch_switch,
  output logic                      select_switch,
  output logic                      increment_switch,
  output logic                      prefetch_start
);

  localparam int TAPS = (NUM_SCATTERERS + 1) / 2;

  // Switch timer values; the timer reads n after edge T + n of a trigger
  // sampled at edge T
  localparam logic [8:0] TIME_READ_LAST     = 9'(NUM_SCATTERERS);
  localparam logic [8:0] TIME_RECORD_FIRST  = 9'd4;
  localparam logic [8:0] TIME_RECORD_LAST   = 9'(NUM_SCATTERERS + 3);
  localparam logic [8:0] TIME_WANT_ACTIVE   = 9'd23;
  localparam logic [8:0] TIME_PREFETCH      = 9'd31;
  localparam logic [8:0] TIME_FETCH_SWITCH  = 9'(SWITCH_CYCLES - 9);
  localparam logic [8:0] TIME_BANK_AHEAD    = 9'(SWITCH_CYCLES - 4);
  localparam logic [8:0] TIME_SELECT_SWITCH = 9'(SWITCH_CYCLES - 4);
  localparam logic [8:0] TIME_INCREMENT     = 9'(SWITCH_CYCLES - 3);
  localparam logic [8:0] TIME_COMMIT        = 9'(SWITCH_CYCLES - 1);
  localparam logic [8:0] TIME_END           = 9'(SWITCH_CYCLES);

  // Samples written since reset before a trigger is taken
  localparam logic [11:0] FILL_COUNT = 12'd2047;

  // First bus beat that carries only samples written since reset
  localparam logic [11:0] VALID_COUNT = 12'd25;

  // ==========================================================================
  // Trigger rules
  // ==========================================================================

  logic       trigger_sample;
  logic       trigger_previous;
  logic       trigger;
  logic       trigger_accept;
  logic       trigger_drop;
  logic [8:0] timer;
  logic       busy;
  logic [3:0] scene_last;

  // Both samples reset to 1, so a level held high through a reset is not
  // a trigger and a low must be sampled before the first one
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      trigger_sample   <= 1'b1;
      trigger_previous <= 1'b1;
    end else begin
      trigger_sample   <= chirp_trig;
      trigger_previous <= trigger_sample;
    end
  end

  // Rising edge
  assign trigger = trigger_sample & !trigger_previous;

  assign busy           = timer != 9'd0;
  assign trigger_accept = trigger & trigger_enable & filled & !busy & (table_valid | swap_pending);
  assign trigger_drop   = trigger & trigger_enable & !trigger_accept;
  assign scene_last     = active_table ? scene_last1 : scene_last0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      timer <= '0;
    end else if (trigger_accept) begin
      timer <= 9'd1;
    end else if (timer == TIME_END) begin
      timer <= '0;
    end else if (busy) begin
      timer <= timer + 9'd1;
    end
  end

  // ==========================================================================
  // Table swap and scene index
  // ==========================================================================

  // A swap request in the cycle of the trigger that takes the pending
  // swap stays pending for the next trigger
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      swap_pending <= 1'b0;
    end else if (swap_request) begin
      swap_pending <= 1'b1;
    end else if (trigger_accept) begin
      swap_pending <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active_table <= 1'b0;
      table_valid  <= 1'b0;
      scene        <= '0;
    end else if (trigger_accept) begin
      if (swap_pending) begin
        active_table <= ~active_table;
        table_valid  <= 1'b1;
        scene        <= '0;
      end else if (scene >= scene_last) begin
        scene <= '0;
      end else begin
        scene <= scene + 4'd1;
      end
    end
  end

  // ==========================================================================
  // Status counters
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      filled <= 1'b0;
    end else if (sample_count == FILL_COUNT) begin
      filled <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tap_valid <= 1'b0;
    end else if (sample_count == VALID_COUNT) begin
      tap_valid <= 1'b1;
    end
  end

  // A drop in the cycle of a clearing write is counted after the clear
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dropped_count <= '0;
    end else if (dropped_clear) begin
      dropped_count <= {15'd0, trigger_drop};
    end else if (trigger_drop && dropped_count != 16'hFFFF) begin
      dropped_count <= dropped_count + 16'd1;
    end
  end

  // ==========================================================================
  // Record read and staging
  // ==========================================================================

  logic [3:0] read_index;
  logic       record_stage;
  logic       record_load;
  logic       record_clock;
  logic       over_range;
  logic [3:0] record_index;
  logic [2:0] record_slot;
  logic [2:0] stage_slot;

  assign read_index    = 4'(timer - 9'd1);
  assign table_read    = (timer != 9'd0) && (timer <= TIME_READ_LAST);
  assign table_address = {scene, read_index};
  assign record_stage  = (timer >= TIME_RECORD_FIRST) && (timer <= TIME_RECORD_LAST);
  assign over_range    = record_data[10:0] > 11'(DELAY_MAX);
  assign record_index  = 4'(timer - TIME_RECORD_FIRST);
  assign record_slot   = (record_index < 4'(TAPS)) ? 3'(record_index + 4'd1) : 3'(record_index + 4'd1 - 4'(TAPS));

  // Read data of record k is in the read register after edge T + 4 + k
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      record_load <= 1'b0;
      rec_valid   <= 1'b0;
      rec_index   <= '0;
    end else begin
      record_load <= (timer >= TIME_RECORD_FIRST - 9'd1) && (timer <= TIME_RECORD_LAST - 9'd1);
      rec_valid   <= record_stage;
      rec_index   <= record_stage ? record_index : 4'd0;
    end
  end

  rte_clock_gate u_record_gate (
    .clk       (clk),
    .enable    (record_load),
    .scan_en   (scan_en),
    .gated_clk (record_clock)
  );

  // Disabled records go out with zero amplitude
  always_ff @(posedge record_clock) begin
    rec_amplitude   <= record_data[63] ? record_data[38:29] : 10'd0;
    rec_az_sine     <= record_data[50:39];
    rec_el_sine     <= record_data[62:51];
    stage_delay     <= over_range ? 11'(DELAY_MAX) : record_data[10:0];
    stage_increment <= record_data[28:11];
    stage_slot      <= record_slot;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      delay_clamped <= 1'b0;
    end else if (record_stage && over_range) begin
      delay_clamped <= 1'b1;
    end else if (clamp_clear) begin
      delay_clamped <= 1'b0;
    end
  end

  // Tap k takes the staged values at edge T + 6 + k
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_load <= '0;
      want_load  <= '0;
    end else begin
      for (int k = 0; k < NUM_SCATTERERS; k++) begin
        stage_load[k] <= timer == 9'(k) + TIME_RECORD_FIRST;
        want_load[k]  <= timer == 9'(k) + TIME_RECORD_FIRST + 9'd1;
      end
    end
  end

  // ==========================================================================
  // Wanted words of the next delays
  // ==========================================================================

  // For a tap in slot t and next delay d, the last own load before the
  // selection switches serves word
  //   ((c(T) + 252 - t) >> 3) + ((t + 1 - d) >>> 3)
  // where c(T) is the sample count after edge T.
  logic [11:0] trigger_count;
  logic [11:0] want_base_sum;
  logic [11:0] want_offset_sum;
  logic [8:0]  want_base;
  logic [8:0]  want_offset;

  always_ff @(posedge clk) begin
    if (trigger_accept) begin
      trigger_count <= sample_count;
    end
  end

  assign want_base_sum   = trigger_count + 12'(SWITCH_CYCLES - 4) - {9'd0, stage_slot};
  assign want_offset_sum = {9'd0, stage_slot} + 12'd1 - {1'b0, stage_delay};

  always_ff @(posedge clk) begin
    want_base   <= want_base_sum[11:3];
    want_offset <= want_offset_sum[11:3];
  end

  assign want_input = want_base + want_offset;

  // ==========================================================================
  // Switch strobes
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      want_active      <= 1'b0;
      bank_ahead       <= 1'b0;
      fetch_switch     <= 1'b0;
      select_switch    <= 1'b0;
      increment_switch <= 1'b0;
      prefetch_start   <= 1'b0;
      scene_commit     <= 1'b0;
    end else begin
      if (timer == TIME_WANT_ACTIVE) begin
        want_active <= 1'b1;
      end else if (timer == TIME_BANK_AHEAD) begin
        want_active <= 1'b0;
      end

      // The taps register their select index and load enables a cycle
      // early, so this flag leads the bank in play by one cycle
      if (timer == TIME_BANK_AHEAD) begin
        bank_ahead <= ~bank_ahead;
      end

      fetch_switch     <= timer == TIME_FETCH_SWITCH;
      select_switch    <= timer == TIME_SELECT_SWITCH;
      increment_switch <= timer == TIME_INCREMENT;
      prefetch_start   <= timer == TIME_PREFETCH;
      scene_commit     <= timer == TIME_COMMIT;
    end
  end

endmodule

// ============================================================================
// rte_scene.sv
// Scene partition with CORDIC, delay line, taps and tables
// ============================================================================

module rte_scene
  import rte_pkg::*;
(
  input  logic                 core_clk,
  input  logic                 rst_n,
  input  logic [23:0]          s_axis_iq_tdata,
  input  logic                 s_axis_iq_tvalid,
  input  logic                 chirp_trig,
  output logic [TAP_BUS_W-1:0] tap_phase,
  output logic                 tap_valid,
  output logic                 scene_commit,
  output logic                 rec_valid,
  output logic [3:0]           rec_index,
  output logic [9:0]           rec_amplitude,
  output logic [11:0]          rec_az_sine,
  output logic [11:0]          rec_el_sine,
  input  logic                 cfg_req,
  input  logic                 cfg_write,
  input  logic [12:0]          cfg_addr,
  input  logic [31:0]          cfg_wdata,
  output logic                 cfg_ack,
  output logic                 cfg_error,
  output logic [31:0]          cfg_rdata,
  input  logic                 scan_en,
  input  logic [7:0]           scan_in,
  output logic [7:0]           scan_out
);

  localparam int TAPS = (NUM_SCATTERERS + 1) / 2;

  // Chains are stitched by the flow
  assign scan_out = '0;

  // ==========================================================================
  // Input registers
  // ==========================================================================

  logic        reset_n;
  logic        cfg_request;
  logic        cfg_write_q;
  logic [12:2] cfg_address;
  logic [31:0] cfg_wdata_q;

  always_ff @(posedge core_clk) begin
    reset_n <= rst_n;
  end

  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      cfg_request <= 1'b0;
    end else begin
      cfg_request <= cfg_req;
    end
  end

  always_ff @(posedge core_clk) begin
    cfg_write_q <= cfg_write;
    cfg_address <= cfg_addr[12:2];
    cfg_wdata_q <= cfg_wdata;
  end

  // ==========================================================================
  // Phase conversion and packing
  // ==========================================================================

  logic [7:0]  phase;
  logic [11:0] sample_count;
  logic [63:0] pack_word;
  logic [63:0] write_word;

  rte_scene_cordic u_cordic (
    .clk      (core_clk),
    .rst_n    (reset_n),
    .iq_data  (s_axis_iq_tdata),
    .iq_valid (s_axis_iq_tvalid),
    .phase    (phase)
  );

  rte_scene_packer u_packer (
    .clk          (core_clk),
    .rst_n        (reset_n),
    .scan_en      (scan_en),
    .phase        (phase),
    .sample_count (sample_count),
    .pack_word    (pack_word),
    .write_word   (write_word)
  );

  // ==========================================================================
  // Sequencer
  // ==========================================================================

  logic                      trigger_enable;
  logic                      swap_request;
  logic                      clamp_clear;
  logic                      dropped_clear;
  logic [3:0]                scene_last0;
  logic [3:0]                scene_last1;
  logic [63:0]               record_data;
  logic                      sequence_read;
  logic [7:0]                sequence_address;
  logic                      swap_pending;
  logic                      table_valid;
  logic                      active_table;
  logic                      filled;
  logic                      delay_clamped;
  logic [3:0]                scene;
  logic [15:0]               dropped_count;
  logic [10:0]               stage_delay;
  logic [17:0]               stage_increment;
  logic [NUM_SCATTERERS-1:0] stage_load;
  logic [8:0]                want_input;
  logic [NUM_SCATTERERS-1:0] want_load;
  logic                      want_active;
  logic                      bank_ahead;
  logic                      fetch_switch;
  logic                      select_switch;
  logic                      increment_switch;
  logic                      prefetch_start;

  rte_scene_sequencer u_sequencer (
    .clk              (core_clk),
    .rst_n            (reset_n),
    .scan_en          (scan_en),
    .chirp_trig       (chirp_trig),
    .sample_count     (sample_count),
    .trigger_enable   (trigger_enable),
    .swap_request     (swap_request),
    .clamp_clear      (clamp_clear),
    .dropped_clear    (dropped_clear),
    .scene_last0      (scene_last0),
    .scene_last1      (scene_last1),
    .record_data      (record_data),
    .table_read       (sequence_read),
    .table_address    (sequence_address),
    .swap_pending     (swap_pending),
    .table_valid      (table_valid),
    .active_table     (active_table),
    .filled           (filled),
    .delay_clamped    (delay_clamped),
    .scene            (scene),
    .dropped_count    (dropped_count),
    .tap_valid        (tap_valid),
    .scene_commit     (scene_commit),
    .rec_valid        (rec_valid),
    .rec_index        (rec_index),
    .rec_amplitude    (rec_amplitude),
    .rec_az_sine      (rec_az_sine),
    .rec_el_sine      (rec_el_sine),
    .stage_delay      (stage_delay),
    .stage_increment  (stage_increment),
    .stage_load       (stage_load),
    .want_input       (want_input),
    .want_load        (want_load),
    .want_active      (want_active),
    .bank_ahead       (bank_ahead),
    .fetch_switch     (fetch_switch),
    .select_switch    (select_switch),
    .increment_switch (increment_switch),
    .prefetch_start   (prefetch_start)
  );

  // ==========================================================================
  // Scene tables
  // ==========================================================================

  logic        config_read;
  logic        config_write_low;
  logic        config_write_high;
  logic [7:0]  config_record;
  logic [63:0] config_data;
  logic        table0_ce;
  logic        table0_we;
  logic [7:0]  table0_addr;
  logic [63:0] table0_rdata;
  logic        table1_ce;
  logic        table1_we;
  logic [7:0]  table1_addr;
  logic [63:0] table1_rdata;
  logic [63:0] table_wdata;

  rte_scene_registers u_registers (
    .clk              (core_clk),
    .rst_n            (reset_n),
    .scan_en          (scan_en),
    .request          (cfg_request),
    .write            (cfg_write_q),
    .address          (cfg_address),
    .wdata            (cfg_wdata_q[3:0]),
    .swap_pending     (swap_pending),
    .table_valid      (table_valid),
    .active_table     (active_table),
    .filled           (filled),
    .delay_clamped    (delay_clamped),
    .scene            (scene),
    .dropped_count    (dropped_count),
    .table_data       (config_data),
    .trigger_enable   (trigger_enable),
    .swap_request     (swap_request),
    .clamp_clear      (clamp_clear),
    .dropped_clear    (dropped_clear),
    .scene_last0      (scene_last0),
    .scene_last1      (scene_last1),
    .table_read       (config_read),
    .table_write_low  (config_write_low),
    .table_write_high (config_write_high),
    .table_record     (config_record),
    .cfg_ack          (cfg_ack),
    .cfg_error        (cfg_error),
    .cfg_rdata        (cfg_rdata)
  );

  rte_scene_table_port u_table_port (
    .clk               (core_clk),
    .rst_n             (reset_n),
    .scan_en           (scan_en),
    .active_table      (active_table),
    .sequence_read     (sequence_read),
    .sequence_address  (sequence_address),
    .config_read       (config_read),
    .config_write_low  (config_write_low),
    .config_write_high (config_write_high),
    .config_record     (config_record),
    .config_wdata      (cfg_wdata_q),
    .table0_ce         (table0_ce),
    .table0_we         (table0_we),
    .table0_addr       (table0_addr),
    .table1_ce         (table1_ce),
    .table1_we         (table1_we),
    .table1_addr       (table1_addr),
    .table_wdata       (table_wdata),
    .table0_rdata      (table0_rdata),
    .table1_rdata      (table1_rdata),
    .record_data       (record_data),
    .config_data       (config_data)
  );

  rte_sram_256x64 u_table0 (
    .clk   (core_clk),
    .ce    (table0_ce),
    .we    (table0_we),
    .addr  (table0_addr),
    .wdata (table_wdata),
    .rdata (table0_rdata)
  );

  rte_sram_256x64 u_table1 (
    .clk   (core_clk),
    .ce    (table1_ce),
    .we    (table1_we),
    .addr  (table1_addr),
    .wdata (table_wdata),
    .rdata (table1_rdata)
  );

  // ==========================================================================
  // Delay memories
  // ==========================================================================

  // Taps 0 to TAPS-1 read memory 0, the others memory 1
  logic [1:0][TAPS-1:0]        tap_present;
  logic [1:0][TAPS-1:0][10:0]  memory_delay;
  logic [1:0][TAPS-1:0][8:0]   memory_want;
  logic [1:0]                  mem_ce;
  logic [1:0]                  mem_we;
  logic [1:0][7:0]             mem_addr;
  logic [1:0][63:0]            mem_rdata;
  logic [1:0][63:0]            offer_word;
  logic [1:0]                  offer_valid;
  logic [1:0][TAPS-1:0]        offer_own;
  logic [1:0][8:0]             offer_tag;
  logic [1:0][8:0]             offer_tag_next;
  logic [NUM_SCATTERERS-1:0][10:0] fetch_delay;
  logic [NUM_SCATTERERS-1:0][8:0]  want_word;

  for (genvar j = 0; j < TAPS; j++) begin : g_memory_tap
    assign tap_present[0][j]  = 1'b1;
    assign memory_delay[0][j] = fetch_delay[j];
    assign memory_want[0][j]  = want_word[j];

    // Memory 1 has one tap less for an odd count
    if (TAPS + j < NUM_SCATTERERS) begin : g_upper
      assign tap_present[1][j]  = 1'b1;
      assign memory_delay[1][j] = fetch_delay[TAPS + j];
      assign memory_want[1][j]  = want_word[TAPS + j];
    end else begin : g_absent
      assign tap_present[1][j]  = 1'b0;
      assign memory_delay[1][j] = '0;
      assign memory_want[1][j]  = '0;
    end
  end

  rte_scene_slot_scheduler u_scheduler0 (
    .clk            (core_clk),
    .rst_n          (reset_n),
    .sample_count   (sample_count),
    .tap_present    (tap_present[0]),
    .fetch_delay    (memory_delay[0]),
    .want_word      (memory_want[0]),
    .prefetch_start (prefetch_start),
    .write_word     (write_word),
    .mem_rdata      (mem_rdata[0]),
    .mem_ce         (mem_ce[0]),
    .mem_we         (mem_we[0]),
    .mem_addr       (mem_addr[0]),
    .offer_word     (offer_word[0]),
    .offer_valid    (offer_valid[0]),
    .offer_own      (offer_own[0]),
    .offer_tag      (offer_tag[0]),
    .offer_tag_next (offer_tag_next[0])
  );

  rte_scene_slot_scheduler u_scheduler1 (
    .clk            (core_clk),
    .rst_n          (reset_n),
    .sample_count   (sample_count),
    .tap_present    (tap_present[1]),
    .fetch_delay    (memory_delay[1]),
    .want_word      (memory_want[1]),
    .prefetch_start (prefetch_start),
    .write_word     (write_word),
    .mem_rdata      (mem_rdata[1]),
    .mem_ce         (mem_ce[1]),
    .mem_we         (mem_we[1]),
    .mem_addr       (mem_addr[1]),
    .offer_word     (offer_word[1]),
    .offer_valid    (offer_valid[1]),
    .offer_own      (offer_own[1]),
    .offer_tag      (offer_tag[1]),
    .offer_tag_next (offer_tag_next[1])
  );

  rte_sram_256x64 u_delay_mem0 (
    .clk   (core_clk),
    .ce    (mem_ce[0]),
    .we    (mem_we[0]),
    .addr  (mem_addr[0]),
    .wdata (pack_word),
    .rdata (mem_rdata[0])
  );

  rte_sram_256x64 u_delay_mem1 (
    .clk   (core_clk),
    .ce    (mem_ce[1]),
    .we    (mem_we[1]),
    .addr  (mem_addr[1]),
    .wdata (pack_word),
    .rdata (mem_rdata[1])
  );

  // ==========================================================================
  // Taps
  // ==========================================================================

  for (genvar k = 0; k < NUM_SCATTERERS; k++) begin : g_tap
    localparam int MEMORY = k / TAPS;
    localparam int LOCAL  = k % TAPS;

    rte_scene_tap u_tap (
      .clk              (core_clk),
      .rst_n            (reset_n),
      .scan_en          (scan_en),
      .count_low        (sample_count[3:0]),
        .bank_ahead       (bank_ahead),
      .want_active      (want_active),
      .offer_word       (offer_word[MEMORY]),
      .offer_valid      (offer_valid[MEMORY]),
      .offer_own        (offer_own[MEMORY][LOCAL]),
      .offer_tag        (offer_tag[MEMORY]),
      .offer_tag_next   (offer_tag_next[MEMORY]),
      .stage_load       (stage_load[k]),
      .stage_delay      (stage_delay),
      .stage_increment  (stage_increment),
      .want_load        (want_load[k]),
      .want_input       (want_input),
      .fetch_switch     (fetch_switch),
      .select_switch    (select_switch),
      .increment_switch (increment_switch),
      .fetch_delay      (fetch_delay[k]),
      .want_word        (want_word[k]),
      .tap_phase        (tap_phase[8*k +: 8])
    );
  end

endmodule

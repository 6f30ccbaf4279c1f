// ============================================================================
// rte_scene_registers.sv
// Scene configuration registers and bus slave
// ============================================================================

module rte_scene_registers (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        request,
  input  logic        write,
  input  logic [12:2] address,
  input  logic [3:0]  wdata,
  input  logic        swap_pending,
  input  logic        table_valid,
  input  logic        active_table,
  input  logic        filled,
  input  logic        delay_clamped,
  input  logic [3:0]  scene,
  input  logic [15:0] dropped_count,
  input  logic [63:0] table_data,
  output logic        trigger_enable,
  output logic        swap_request,
  output logic        clamp_clear,
  output logic        dropped_clear,
  output logic [3:0]  scene_last0,
  output logic [3:0]  scene_last1,
  output logic        table_read,
  output logic        table_write_low,
  output logic        table_write_high,
  output logic [7:0]  table_record,
  output logic        cfg_ack,
  output logic        cfg_error,
  output logic [31:0] cfg_rdata
);

  // ==========================================================================
  // Address decode
  // ==========================================================================

  // Word addresses
  localparam logic [10:0] ADDRESS_CONTROL     = 11'h001;
  localparam logic [10:0] ADDRESS_SWAP        = 11'h002;
  localparam logic [10:0] ADDRESS_SCENE_COUNT = 11'h003;
  localparam logic [10:0] ADDRESS_STATUS      = 11'h004;
  localparam logic [10:0] ADDRESS_DROPPED     = 11'h005;

  logic hit_control;
  logic hit_swap;
  logic hit_count;
  logic hit_status;
  logic hit_dropped;
  logic hit_table;
  logic refused;
  logic accepted;
  logic write_accepted;

  assign hit_control = address == ADDRESS_CONTROL;
  assign hit_swap    = address == ADDRESS_SWAP;
  assign hit_count   = address == ADDRESS_SCENE_COUNT;
  assign hit_status  = address == ADDRESS_STATUS;
  assign hit_dropped = address == ADDRESS_DROPPED;
  assign hit_table   = address[12:11] == 2'b10;

  // The shadow table and its scene count are frozen while a swap waits
  assign refused        = write & swap_pending & (hit_count | hit_table);
  assign accepted       = request & !refused & (hit_control | hit_swap | hit_count | hit_status | hit_dropped | hit_table);
  assign write_accepted = accepted & write;

  // ==========================================================================
  // Strobes
  // ==========================================================================

  assign swap_request     = write_accepted & hit_swap & wdata[0];
  assign clamp_clear      = write_accepted & hit_status & wdata[0];
  assign dropped_clear    = write_accepted & hit_dropped;
  assign table_read       = accepted & !write & hit_table;
  assign table_write_low  = write_accepted & hit_table & !address[2];
  assign table_write_high = write_accepted & hit_table & address[2];
  assign table_record     = address[10:3];

  // ==========================================================================
  // Control and scene counts
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      trigger_enable <= 1'b0;
    end else if (write_accepted && hit_control) begin
      trigger_enable <= wdata[0];
    end
  end

  // Each table keeps its own count, written while it is the shadow
  logic count0_clock;
  logic count1_clock;

  rte_clock_gate u_count0_gate (
    .clk       (clk),
    .enable    ((write_accepted & hit_count & active_table) | ~rst_n),
    .scan_en   (scan_en),
    .gated_clk (count0_clock)
  );

  rte_clock_gate u_count1_gate (
    .clk       (clk),
    .enable    ((write_accepted & hit_count & ~active_table) | ~rst_n),
    .scan_en   (scan_en),
    .gated_clk (count1_clock)
  );

  always_ff @(posedge count0_clock) begin
    if (!rst_n) begin
      scene_last0 <= '0;
    end else begin
      scene_last0 <= wdata;
    end
  end

  always_ff @(posedge count1_clock) begin
    if (!rst_n) begin
      scene_last1 <= '0;
    end else begin
      scene_last1 <= wdata;
    end
  end

  // ==========================================================================
  // Read data
  // ==========================================================================

  logic [31:0] register_data;

  always_comb begin
    register_data = '0;
    if (hit_control) begin
      register_data[0] = trigger_enable;
    end
    if (hit_swap) begin
      register_data[0] = swap_pending;
    end
    if (hit_count) begin
      register_data[3:0] = active_table ? scene_last0 : scene_last1;
    end
    if (hit_status) begin
      register_data[7:0] = {scene, filled, active_table, table_valid, delay_clamped};
    end
    if (hit_dropped) begin
      register_data[15:0] = dropped_count;
    end
  end

  // ==========================================================================
  // Response
  // ==========================================================================

  // Table reads answer three cycles after the others
  logic [2:0] table_pending;
  logic [2:0] table_half;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      table_pending <= '0;
    end else begin
      table_pending <= {table_pending[1:0], table_read};
    end
  end

  always_ff @(posedge clk) begin
    table_half <= {table_half[1:0], address[2]};
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_ack   <= 1'b0;
      cfg_error <= 1'b0;
    end else begin
      cfg_ack   <= (request & !table_read) | table_pending[2];
      cfg_error <= request & !accepted;
    end
  end

  always_ff @(posedge clk) begin
    if (table_pending[2]) begin
      cfg_rdata <= table_half[2] ? table_data[63:32] : table_data[31:0];
    end else if (accepted && !write) begin
      cfg_rdata <= register_data;
    end else begin
      cfg_rdata <= '0;
    end
  end

endmodule

// ============================================================================
// rte_scene_table_port.sv
// Scene table access registers and write staging
// ============================================================================

module rte_scene_table_port (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        active_table,
  input  logic        sequence_read,
  input  logic [7:0]  sequence_address,
  input  logic        config_read,
  input  logic        config_write_low,
  input  logic        config_write_high,
  input  logic [7:0]  config_record,
  input  logic [31:0] config_wdata,
  output logic        table0_ce,
  output logic        table0_we,
  output logic [7:0]  table0_addr,
  output logic        table1_ce,
  output logic        table1_we,
  output logic [7:0]  table1_addr,
  output logic [63:0] table_wdata,
  input  logic [63:0] table0_rdata,
  input  logic [63:0] table1_rdata,
  output logic [63:0] record_data,
  output logic [63:0] config_data
);

  // ==========================================================================
  // Access registers
  // ==========================================================================

  // The active table belongs to the sequencer and the shadow table to
  // the configuration bus, so the two never meet on one macro
  logic config_access;

  assign config_access = config_read | config_write_high;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      table0_ce <= 1'b0;
      table0_we <= 1'b0;
      table1_ce <= 1'b0;
      table1_we <= 1'b0;
    end else if (active_table) begin
      table0_ce <= config_access;
      table0_we <= config_write_high;
      table1_ce <= sequence_read;
      table1_we <= 1'b0;
    end else begin
      table0_ce <= sequence_read;
      table0_we <= 1'b0;
      table1_ce <= config_access;
      table1_we <= config_write_high;
    end
  end

  always_ff @(posedge clk) begin
    table0_addr <= active_table ? config_record : sequence_address;
    table1_addr <= active_table ? sequence_address : config_record;
  end

  // ==========================================================================
  // Write data
  // ==========================================================================

  // The low half is the staging register of a record write
  logic        low_clock;
  logic        high_clock;
  logic [31:0] write_low;
  logic [31:0] write_high;

  rte_clock_gate u_low_gate (
    .clk       (clk),
    .enable    (config_write_low),
    .scan_en   (scan_en),
    .gated_clk (low_clock)
  );

  rte_clock_gate u_high_gate (
    .clk       (clk),
    .enable    (config_write_high),
    .scan_en   (scan_en),
    .gated_clk (high_clock)
  );

  always_ff @(posedge low_clock) begin
    write_low <= config_wdata;
  end

  always_ff @(posedge high_clock) begin
    write_high <= config_wdata;
  end

  assign table_wdata = {write_high, write_low};

  // ==========================================================================
  // Read registers
  // ==========================================================================

  logic        read0;
  logic        read1;
  logic        read0_clock;
  logic        read1_clock;
  logic        config_table;
  logic [63:0] read0_data;
  logic [63:0] read1_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read0 <= 1'b0;
      read1 <= 1'b0;
    end else begin
      read0 <= table0_ce & ~table0_we;
      read1 <= table1_ce & ~table1_we;
    end
  end

  always_ff @(posedge clk) begin
    if (config_read) begin
      config_table <= ~active_table;
    end
  end

  rte_clock_gate u_read0_gate (
    .clk       (clk),
    .enable    (read0),
    .scan_en   (scan_en),
    .gated_clk (read0_clock)
  );

  rte_clock_gate u_read1_gate (
    .clk       (clk),
    .enable    (read1),
    .scan_en   (scan_en),
    .gated_clk (read1_clock)
  );

  always_ff @(posedge read0_clock) begin
    read0_data <= table0_rdata;
  end

  always_ff @(posedge read1_clock) begin
    read1_data <= table1_rdata;
  end

  assign record_data = active_table ? read1_data : read0_data;
  assign config_data = config_table ? read1_data : read0_data;

endmodule

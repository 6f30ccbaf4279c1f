// ============================================================================
// rte_channel_registers.sv
// Configuration registers and pattern table access
// ============================================================================

module rte_channel_registers (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             cfg_req,
  input  logic             cfg_write,
  input  logic [11:2]      cfg_addr,
  input  logic [31:0]      cfg_wdata,
  output logic             cfg_ack,
  output logic             cfg_error,
  output logic [31:0]      cfg_rdata,
  output logic [1:0][11:0] position,
  output logic [1:0][3:0]  out_shift,
  input  logic             engine_read,
  input  logic [7:0]       engine_address,
  input  logic             engine_busy,
  output logic             pattern_enable,
  output logic             pattern_write,
  output logic [7:0]       pattern_address,
  output logic [33:0]      pattern_wdata,
  input  logic [33:0]      pattern_rdata,
  output logic [33:0]      pattern_word
);

  // Register offsets, pattern table from 0x800
  localparam logic [11:0] ANT_X0    = 12'h000;
  localparam logic [11:0] ANT_X1    = 12'h004;
  localparam logic [11:0] ANT_Y0    = 12'h008;
  localparam logic [11:0] ANT_Y1    = 12'h00C;
  localparam logic [11:0] OUT_SHIFT = 12'h010;

  // ==========================================================================
  // Request input and decode
  // ==========================================================================

  logic        request;
  logic        request_write;
  logic [11:2] request_address;
  logic [31:0] request_data;
  logic [1:0]  select_position;
  logic [1:0]  select_height;
  logic        select_shift;
  logic        select_table;
  logic        mapped;
  logic        register_write;
  logic        staging_write;
  logic        table_access;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request <= 1'b0;
    end else begin
      request <= cfg_req;
    end
  end

  always_ff @(posedge clk) begin
    request_write   <= cfg_write;
    request_address <= cfg_addr;
    request_data    <= cfg_wdata;
  end

  assign select_position[0] = request_address == ANT_X0[11:2];
  assign select_position[1] = request_address == ANT_X1[11:2];
  assign select_height[0]   = request_address == ANT_Y0[11:2];
  assign select_height[1]   = request_address == ANT_Y1[11:2];
  assign select_shift       = request_address == OUT_SHIFT[11:2];
  assign select_table       = request_address[11];

  assign mapped = (|select_position) | (|select_height) | select_shift | select_table;

  // A low-half table write only fills the staging register
  assign register_write = request & request_write;
  assign staging_write  = register_write & select_table & ~request_address[2];
  assign table_access   = request & select_table & ~staging_write;

  // ==========================================================================
  // Registers
  // ==========================================================================

  logic [1:0][11:0] height;
  logic [31:0]      staging;
  logic             shift_clk;
  logic             staging_clk;

  for (genvar a = 0; a < 2; a++) begin : g_antenna

    logic        position_clk;
    logic        height_clk;
    logic [11:0] horizontal;
    logic [11:0] vertical;

    rte_clock_gate u_position_gate (
      .clk       (clk),
      .enable    ((register_write & select_position[a]) | ~rst_n),
      .scan_en   (scan_en),
      .gated_clk (position_clk)
    );

    always_ff @(posedge position_clk) begin
      if (!rst_n) begin
        horizontal <= '0;
      end else begin
        horizontal <= request_data[11:0];
      end
    end

    // Vertical positions are kept for the final revision
    rte_clock_gate u_height_gate (
      .clk       (clk),
      .enable    ((register_write & select_height[a]) | ~rst_n),
      .scan_en   (scan_en),
      .gated_clk (height_clk)
    );

    always_ff @(posedge height_clk) begin
      if (!rst_n) begin
        vertical <= '0;
      end else begin
        vertical <= request_data[11:0];
      end
    end

    assign position[a] = horizontal;
    assign height[a]   = vertical;

  end

  rte_clock_gate u_shift_gate (
    .clk       (clk),
    .enable    ((register_write & select_shift) | ~rst_n),
    .scan_en   (scan_en),
    .gated_clk (shift_clk)
  );

  always_ff @(posedge shift_clk) begin
    if (!rst_n) begin
      out_shift <= '0;
    end else begin
      out_shift <= request_data[7:0];
    end
  end

  // Staging for the low half of a pattern entry
  rte_clock_gate u_staging_gate (
    .clk       (clk),
    .enable    (staging_write),
    .scan_en   (scan_en),
    .gated_clk (staging_clk)
  );

  always_ff @(posedge staging_clk) begin
    staging <= request_data;
  end

  // ==========================================================================
  // Pattern table port
  // ==========================================================================

  typedef enum logic [1:0] {
    TABLE_IDLE,
    TABLE_WAIT,
    TABLE_READ,
    TABLE_RETURN
  } table_state_t;

  table_state_t table_state;
  logic         table_write;
  logic         table_high;
  logic [7:0]   table_entry;
  logic [1:0]   table_data;
  logic         table_issue;
  logic         read_issued;
  logic         word_clk;

  // Held access, since the request fields last one cycle
  always_ff @(posedge clk) begin
    if (table_access) begin
      table_write <= request_write;
      table_high  <= request_address[2];
      table_entry <= request_address[10:3];
      table_data  <= request_data[1:0];
    end
  end

  // The engine owns the macro for a whole pass
  assign table_issue = (table_state == TABLE_WAIT) & ~engine_busy;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      table_state <= TABLE_IDLE;
    end else begin
      case (table_state)
        TABLE_IDLE: begin
          if (table_access) begin
            table_state <= TABLE_WAIT;
          end
        end
        TABLE_WAIT: begin
          if (table_issue & table_write) begin
            table_state <= TABLE_IDLE;
          end else if (table_issue) begin
            table_state <= TABLE_READ;
          end
        end
        TABLE_READ: begin
          table_state <= TABLE_RETURN;
        end
        TABLE_RETURN: begin
          table_state <= TABLE_IDLE;
        end
      endcase
    end
  end

  // Macro pins
  assign pattern_enable  = engine_read | table_issue;
  assign pattern_write   = table_issue & table_write;
  assign pattern_address = table_issue ? table_entry : engine_address;
  assign pattern_wdata   = {table_data, staging};

  // Read data register
  // The macro output is registered before any logic because of its 218 ps
  // clock-to-output.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_issued <= 1'b0;
    end else begin
      read_issued <= pattern_enable & ~pattern_write;
    end
  end

  rte_clock_gate u_word_gate (
    .clk       (clk),
    .enable    (read_issued),
    .scan_en   (scan_en),
    .gated_clk (word_clk)
  );

  always_ff @(posedge word_clk) begin
    pattern_word <= pattern_rdata;
  end

  // ==========================================================================
  // Response
  // ==========================================================================

  logic [31:0] register_value;
  logic [31:0] read_value;
  logic        table_return;
  logic        ack_next;

  always_comb begin
    case (request_address)
      ANT_X0[11:2]:    register_value = 32'(position[0]);
      ANT_X1[11:2]:    register_value = 32'(position[1]);
      ANT_Y0[11:2]:    register_value = 32'(height[0]);
      ANT_Y1[11:2]:    register_value = 32'(height[1]);
      OUT_SHIFT[11:2]: register_value = 32'(out_shift);
      default:         register_value = '0;
    endcase
  end

  assign table_return = table_state == TABLE_RETURN;

  // Read data is zero outside the acknowledge of a read
  always_comb begin
    if (table_return) begin
      read_value = table_high ? 32'(pattern_word[33:32]) : pattern_word[31:0];
    end else if (request & ~request_write) begin
      read_value = register_value;
    end else begin
      read_value = '0;
    end
  end

  assign ack_next = (request & ~table_access) | (table_issue & table_write) | table_return;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_ack   <= 1'b0;
      cfg_error <= 1'b0;
    end else begin
      cfg_ack   <= ack_next;
      cfg_error <= request & ~mapped;
    end
  end

  always_ff @(posedge clk) begin
    cfg_rdata <= read_value;
  end

endmodule

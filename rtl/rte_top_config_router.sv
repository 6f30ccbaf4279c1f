// ============================================================================
// rte_top_config_router.sv
// Configuration bus router to the five partitions
// ============================================================================

module rte_top_config_router (
  input  logic             core_clk,
  input  logic             rst_n,
  input  logic             scan_en,

  // From the crossing
  input  logic             start,
  input  logic             request_write,
  input  logic [14:2]      request_addr,
  input  logic [31:0]      request_wdata,
  output logic             done,
  output logic             error,
  output logic [31:0]      rdata,

  // Partition requests, index 0 is u_scene and p + 1 is u_channel p
  output logic [4:0]       cfg_req,
  output logic             cfg_write,
  output logic [12:0]      scene_cfg_addr,
  output logic [11:0]      channel_cfg_addr,
  output logic [31:0]      cfg_wdata,

  // Partition answers
  input  logic [4:0]       cfg_ack,
  input  logic [4:0]       cfg_error,
  input  logic [4:0][31:0] cfg_rdata
);

  logic             issue;
  logic             request_clk;
  logic [14:2]      addr;
  logic [4:0]       target;
  logic [4:0]       ack;
  logic [4:0]       ack_error;
  logic [4:0][31:0] ack_rdata;

  // ----------------------------------------------------------------------------
  // Request
  // ----------------------------------------------------------------------------

  rte_clock_gate u_request_gate (
    .clk       (core_clk),
    .enable    (start),
    .scan_en   (scan_en),
    .gated_clk (request_clk)
  );

  always_ff @(posedge request_clk) begin
    cfg_write <= request_write;
    addr      <= request_addr;
    cfg_wdata <= request_wdata;
  end

  // Address bits 1:0 are ignored
  assign scene_cfg_addr   = {addr[12:2], 2'b00};
  assign channel_cfg_addr = {addr[11:2], 2'b00};

  // Scene below 0x4000, channel p at 0x4000 + 0x1000 p
  assign target[0] = !addr[14];
  assign target[1] = addr[14] && (addr[13:12] == 2'd0);
  assign target[2] = addr[14] && (addr[13:12] == 2'd1);
  assign target[3] = addr[14] && (addr[13:12] == 2'd2);
  assign target[4] = addr[14] && (addr[13:12] == 2'd3);

  // The request pulse follows the loaded address by one cycle
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      issue   <= 1'b0;
      cfg_req <= 5'd0;
    end else begin
      issue   <= start;
      cfg_req <= issue ? target : 5'd0;
    end
  end

  // ----------------------------------------------------------------------------
  // Answer
  // ----------------------------------------------------------------------------

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      ack <= 5'd0;
    end else begin
      ack <= cfg_ack;
    end
  end

  always_ff @(posedge core_clk) begin
    ack_error <= cfg_error;
    ack_rdata <= cfg_rdata;
  end

  // Only the addressed partition answers
  always_comb begin
    done  = |ack;
    error = |(ack & ack_error);
    rdata = 32'd0;
    for (int i = 0; i < 5; i++) begin
      rdata = rdata | (ack_rdata[i] & {32{ack[i]}});
    end
  end

endmodule

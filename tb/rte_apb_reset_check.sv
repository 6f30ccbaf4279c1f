// ============================================================================
// rte_apb_reset_check.sv
// Request loading at the APB reset assertion edge
// ============================================================================

module rte_apb_reset_check (
  input logic        apb_pclk,
  input logic        apb_rst_n,
  input logic        launch,
  input logic        req,
  input logic        request_clk,
  input logic        request_write,
  input logic [14:2] request_addr,
  input logic [31:0] request_wdata
);

  timeunit 1ns;
  timeprecision 1ps;

  logic running     = 1'b0;
  logic edge_reset  = 1'b1;
  logic edge_launch = 1'b0;
  logic edge_req    = 1'b0;
  logic loaded      = 1'b0;
  string access;
  string state;

  // Values before the edge
  always @(posedge apb_pclk) begin
    running     <= apb_rst_n;
    edge_reset  =  running && !apb_rst_n;
    edge_launch =  launch;
    edge_req    =  req;
  end

  always @(posedge request_clk) begin
    loaded = 1'b1;
  end

  // The synchronized reset asserts between edges, so the flops that use it as
  // a synchronous reset may take either their reset or their next value at
  // the following edge. A request that can rise there, or is still high, must
  // not carry request data sampled from the port at that same edge, because
  // a master reset by apb_presetn may be changing the port just then.
  always @(negedge apb_pclk) begin
    if (edge_reset && loaded && (edge_launch || edge_req)) begin
      access = request_write ? "write" : "read";
      state  = edge_req ? "high" : "able to rise";
      $display("[%0t] APB RESET CHECK: request %s at the reset assertion edge with data loaded there (%s %04h %08h)",
               $realtime, state, access, {request_addr, 2'b00}, request_wdata);
      $error("APB RESET CHECK: request can carry data loaded at the APB reset assertion edge");
    end
    loaded = 1'b0;
  end

endmodule

bind rte_top_crossing rte_apb_reset_check u_apb_reset_check (
  .apb_pclk      (apb_pclk),
  .apb_rst_n     (apb_rst_n),
  .launch        (launch),
  .req           (req),
  .request_clk   (request_clk),
  .request_write (request_write),
  .request_addr  (request_addr),
  .request_wdata (request_wdata)
);

// ============================================================================
// rte_top_crossing.sv
// Four-phase configuration handshake between APB and core clocks
// ============================================================================

module rte_top_crossing (
  input  logic        scan_en,

  // APB side
  input  logic        apb_pclk,
  input  logic        apb_rst_n,
  input  logic        access_start,
  input  logic        access_write,
  input  logic [14:2] access_addr,
  input  logic [31:0] access_wdata,
  output logic        access_done,
  output logic        access_error,
  output logic [31:0] access_rdata,
  output logic        core_in_reset,

  // Held request, read by the core side
  output logic        request_write,
  output logic [14:2] request_addr,
  output logic [31:0] request_wdata,

  // Core side
  input  logic        core_clk,
  input  logic        core_rst_n,
  output logic        cfg_start,
  input  logic        cfg_done,
  input  logic        cfg_error,
  input  logic [31:0] cfg_rdata
);

  // APB side state
  logic        req;
  logic        waiting;
  logic        ack_sync;
  logic        core_running;
  logic        pending;
  logic        abort;
  logic        load;
  logic        loaded;
  logic        launch;
  logic        answer;
  logic        apb_running;
  logic        request_clk;

  // Core side state
  logic        ack;
  logic        req_sync;
  logic        busy;
  logic        abandoned;
  logic        response_load;
  logic        response_clk;
  logic        response_error;
  logic [31:0] response_rdata;

  // ----------------------------------------------------------------------------
  // APB side
  // ----------------------------------------------------------------------------

  // Left without reset so that both always follow the core side, also just
  // after an APB reset.
  rte_sync u_ack_sync (
    .clk   (apb_pclk),
    .rst_n (1'b1),
    .d     (ack),
    .q     (ack_sync)
  );

  rte_sync u_core_reset_sync (
    .clk   (apb_pclk),
    .rst_n (1'b1),
    .d     (core_rst_n),
    .q     (core_running)
  );

  assign core_in_reset = !core_running;

  // A new request waits until the last acknowledge has been seen to fall
  assign pending = access_start || waiting;
  assign load    = pending && !loaded && !req && !ack_sync && !core_in_reset;
  assign launch  = loaded && !core_in_reset;
  assign answer  = req && ack_sync && !core_in_reset;
  assign abort   = (pending || loaded || req) && core_in_reset;

  // The request rises one edge after its data are loaded. The synchronized
  // reset asserts between edges, so an edge that loads the data from a port
  // whose master is also being reset can no longer raise the request, and the
  // next edge sees the reset for certain.
  always_ff @(posedge apb_pclk) begin
    if (!apb_rst_n) begin
      loaded  <= 1'b0;
      req     <= 1'b0;
      waiting <= 1'b0;
    end else begin
      loaded  <= load;
      req     <= launch || (req && !answer && !abort);
      waiting <= pending && !load && !abort;
    end
  end

  // Data loaded at the edge where the reset asserts must not ride a request.
  // The check is immediate because the four-state reset simulation (Icarus)
  // rejects concurrent assertions, and apb_running only serves the check.
  always_ff @(posedge apb_pclk) begin
    apb_running <= apb_rst_n;
    if (apb_running && !apb_rst_n) begin
      assert (!(load && (launch || req)))
        else $error("APB reset check: request can carry data loaded at the reset assertion edge");
    end
  end

  // Request data, loaded only by an access and held while req is high
  rte_clock_gate u_request_gate (
    .clk       (apb_pclk),
    .enable    (load),
    .scan_en   (scan_en),
    .gated_clk (request_clk)
  );

  always_ff @(posedge request_clk) begin
    request_write <= access_write;
    request_addr  <= access_addr;
    request_wdata <= access_wdata;
  end

  // Response data is stable while ack is high
  assign access_done  = answer || abort;
  assign access_error = abort || (answer && response_error);
  assign access_rdata = answer ? response_rdata : 32'd0;

  // ----------------------------------------------------------------------------
  // Core side
  // ----------------------------------------------------------------------------

  rte_sync u_req_sync (
    .clk   (core_clk),
    .rst_n (1'b1),
    .d     (req),
    .q     (req_sync)
  );

  assign cfg_start     = req_sync && !busy && !ack;
  assign response_load = busy && cfg_done;

  // An access that loses its request while busy is still completed inside the
  // core, but it is not acknowledged. A request seen after that is a new one.
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      busy      <= 1'b0;
      abandoned <= 1'b0;
      ack       <= 1'b0;
    end else begin
      if (cfg_start) begin
        busy <= 1'b1;
      end else if (response_load) begin
        busy <= 1'b0;
      end

      if (cfg_start) begin
        abandoned <= 1'b0;
      end else if (busy && !req_sync) begin
        abandoned <= 1'b1;
      end

      if (response_load && req_sync && !abandoned) begin
        ack <= 1'b1;
      end else if (!req_sync) begin
        ack <= 1'b0;
      end
    end
  end

  // Response holding registers
  rte_clock_gate u_response_gate (
    .clk       (core_clk),
    .enable    (response_load),
    .scan_en   (scan_en),
    .gated_clk (response_clk)
  );

  always_ff @(posedge response_clk) begin
    response_error <= cfg_error;
    response_rdata <= cfg_rdata;
  end

endmodule

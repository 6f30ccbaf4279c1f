// ============================================================================
// rte_core.sv
// Echo-synthesis core top level
// ============================================================================

module rte_core
  import rte_pkg::*;
(
  // Core clock and reset
  input  logic        core_clk,
  input  logic        core_rst_n,

  // Transmit samples and chirp trigger
  input  logic [23:0] s_axis_iq_tdata,
  input  logic        s_axis_iq_tvalid,
  input  logic        chirp_trig,

  // Receive streams
  output logic [27:0] m_axis_rx0_tdata,
  output logic [27:0] m_axis_rx1_tdata,
  output logic [27:0] m_axis_rx2_tdata,
  output logic [27:0] m_axis_rx3_tdata,
  output logic [27:0] m_axis_rx4_tdata,
  output logic [27:0] m_axis_rx5_tdata,
  output logic [27:0] m_axis_rx6_tdata,
  output logic [27:0] m_axis_rx7_tdata,
  output logic        m_axis_rx0_tvalid,
  output logic        m_axis_rx1_tvalid,
  output logic        m_axis_rx2_tvalid,
  output logic        m_axis_rx3_tvalid,
  output logic        m_axis_rx4_tvalid,
  output logic        m_axis_rx5_tvalid,
  output logic        m_axis_rx6_tvalid,
  output logic        m_axis_rx7_tvalid,

  // APB3
  input  logic        apb_pclk,
  input  logic        apb_presetn,
  // Bits 1:0 are ignored
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0] apb_paddr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  // Test, scan_in[8] is stitched by the flow
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [8:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [8:0]  scan_out,
  input  logic        scan_en,
  input  logic        test_mode
);

  // Resets
  logic                      core_rst_n_q;
  logic                      apb_rst_n;

  // APB slave and crossing
  logic                      access_start;
  logic                      access_done;
  logic                      access_error;
  logic [31:0]               access_rdata;
  logic                      core_in_reset;
  logic                      cfg_start;
  logic                      request_write;
  logic [14:2]               request_addr;
  logic [31:0]               request_wdata;
  logic                      cfg_done;
  logic                      cfg_done_error;
  logic [31:0]               cfg_done_rdata;

  // Configuration bus
  logic [4:0]                cfg_req;
  logic                      cfg_write;
  logic [12:0]               scene_cfg_addr;
  logic [11:0]               channel_cfg_addr;
  logic [31:0]               cfg_wdata;
  logic [4:0]                cfg_ack;
  logic [4:0]                cfg_error;
  logic [4:0][31:0]          cfg_rdata;

  // Scene outputs
  logic [TAP_BUS_W-1:0]      tap_phase;
  logic                      tap_valid;
  logic                      scene_commit;
  logic                      rec_valid;
  logic [3:0]                rec_index;
  logic [9:0]                rec_amplitude;
  logic [11:0]               rec_az_sine;
  logic [11:0]               rec_el_sine;

  // Repeated buses, one copy per channel partition
  logic [3:0][TAP_BUS_W-1:0] channel_tap_phase;
  logic [3:0]                channel_tap_valid;
  logic [3:0]                channel_scene_commit;
  logic [3:0]                channel_rec_valid;
  logic [3:0][3:0]           channel_rec_index;
  logic [3:0][9:0]           channel_rec_amplitude;
  logic [3:0][11:0]          channel_rec_az_sine;
  logic [3:0][11:0]          channel_rec_el_sine;

  // Channel outputs, stream g = 2p + a
  logic [7:0][27:0]          rx_tdata;
  logic [7:0]                rx_tvalid;

  // Scan chains through the partitions
  logic [7:0]                scene_scan_out;
  logic [3:0][7:0]           channel_scan_out;

  // ----------------------------------------------------------------------------
  // Resets
  // ----------------------------------------------------------------------------

  rte_top_reset u_reset (
    .core_clk     (core_clk),
    .core_rst_n   (core_rst_n),
    .apb_pclk     (apb_pclk),
    .apb_presetn  (apb_presetn),
    .test_mode    (test_mode),
    .core_rst_n_q (core_rst_n_q),
    .apb_rst_n    (apb_rst_n)
  );

  // ----------------------------------------------------------------------------
  // Configuration path
  // ----------------------------------------------------------------------------

  rte_top_apb_slave u_apb_slave (
    .apb_pclk      (apb_pclk),
    .apb_rst_n     (apb_rst_n),
    .apb_paddr     (apb_paddr[15:2]),
    .apb_psel      (apb_psel),
    .apb_penable   (apb_penable),
    .apb_pwrite    (apb_pwrite),
    .apb_prdata    (apb_prdata),
    .apb_pready    (apb_pready),
    .apb_pslverr   (apb_pslverr),
    .access_start  (access_start),
    .access_done   (access_done),
    .access_error  (access_error),
    .access_rdata  (access_rdata),
    .core_in_reset (core_in_reset)
  );

  rte_top_crossing u_crossing (
    .scan_en       (scan_en),
    .apb_pclk      (apb_pclk),
    .apb_rst_n     (apb_rst_n),
    .access_start  (access_start),
    .access_write  (apb_pwrite),
    .access_addr   (apb_paddr[14:2]),
    .access_wdata  (apb_pwdata),
    .access_done   (access_done),
    .access_error  (access_error),
    .access_rdata  (access_rdata),
    .core_in_reset (core_in_reset),
    .request_write (request_write),
    .request_addr  (request_addr),
    .request_wdata (request_wdata),
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n_q),
    .cfg_start     (cfg_start),
    .cfg_done      (cfg_done),
    .cfg_error     (cfg_done_error),
    .cfg_rdata     (cfg_done_rdata)
  );

  rte_top_config_router u_config_router (
    .core_clk         (core_clk),
    .rst_n            (core_rst_n_q),
    .scan_en          (scan_en),
    .start            (cfg_start),
    .request_write    (request_write),
    .request_addr     (request_addr),
    .request_wdata    (request_wdata),
    .done             (cfg_done),
    .error            (cfg_done_error),
    .rdata            (cfg_done_rdata),
    .cfg_req          (cfg_req),
    .cfg_write        (cfg_write),
    .scene_cfg_addr   (scene_cfg_addr),
    .channel_cfg_addr (channel_cfg_addr),
    .cfg_wdata        (cfg_wdata),
    .cfg_ack          (cfg_ack),
    .cfg_error        (cfg_error),
    .cfg_rdata        (cfg_rdata)
  );

  // ----------------------------------------------------------------------------
  // Scene partition
  // ----------------------------------------------------------------------------

  // The I/Q and trigger inputs are registered only inside u_scene
  rte_scene u_scene (
    .core_clk         (core_clk),
    .rst_n            (core_rst_n_q),
    .s_axis_iq_tdata  (s_axis_iq_tdata),
    .s_axis_iq_tvalid (s_axis_iq_tvalid),
    .chirp_trig       (chirp_trig),
    .tap_phase        (tap_phase),
    .tap_valid        (tap_valid),
    .scene_commit     (scene_commit),
    .rec_valid        (rec_valid),
    .rec_index        (rec_index),
    .rec_amplitude    (rec_amplitude),
    .rec_az_sine      (rec_az_sine),
    .rec_el_sine      (rec_el_sine),
    .cfg_req          (cfg_req[0]),
    .cfg_write        (cfg_write),
    .cfg_addr         (scene_cfg_addr),
    .cfg_wdata        (cfg_wdata),
    .cfg_ack          (cfg_ack[0]),
    .cfg_error        (cfg_error[0]),
    .cfg_rdata        (cfg_rdata[0]),
    .scan_en          (scan_en),
    .scan_in          (scan_in[7:0]),
    .scan_out         (scene_scan_out)
  );

  // ----------------------------------------------------------------------------
  // Channel partition 0
  // ----------------------------------------------------------------------------

  rte_top_repeater u_repeater0 (
    .core_clk          (core_clk),
    .rst_n             (core_rst_n_q),
    .tap_phase_in      (tap_phase),
    .tap_valid_in      (tap_valid),
    .scene_commit_in   (scene_commit),
    .rec_valid_in      (rec_valid),
    .rec_index_in      (rec_index),
    .rec_amplitude_in  (rec_amplitude),
    .rec_az_sine_in    (rec_az_sine),
    .rec_el_sine_in    (rec_el_sine),
    .tap_phase_out     (channel_tap_phase[0]),
    .tap_valid_out     (channel_tap_valid[0]),
    .scene_commit_out  (channel_scene_commit[0]),
    .rec_valid_out     (channel_rec_valid[0]),
    .rec_index_out     (channel_rec_index[0]),
    .rec_amplitude_out (channel_rec_amplitude[0]),
    .rec_az_sine_out   (channel_rec_az_sine[0]),
    .rec_el_sine_out   (channel_rec_el_sine[0])
  );

  rte_channel u_channel0 (
    .core_clk      (core_clk),
    .rst_n         (core_rst_n_q),
    .tap_phase     (channel_tap_phase[0]),
    .tap_valid     (channel_tap_valid[0]),
    .scene_commit  (channel_scene_commit[0]),
    .rec_valid     (channel_rec_valid[0]),
    .rec_index     (channel_rec_index[0]),
    .rec_amplitude (channel_rec_amplitude[0]),
    .rec_az_sine   (channel_rec_az_sine[0]),
    .rec_el_sine   (channel_rec_el_sine[0]),
    .cfg_req       (cfg_req[1]),
    .cfg_write     (cfg_write),
    .cfg_addr      (channel_cfg_addr),
    .cfg_wdata     (cfg_wdata),
    .cfg_ack       (cfg_ack[1]),
    .cfg_error     (cfg_error[1]),
    .cfg_rdata     (cfg_rdata[1]),
    .rx0_tdata     (rx_tdata[0]),
    .rx1_tdata     (rx_tdata[1]),
    .rx0_tvalid    (rx_tvalid[0]),
    .rx1_tvalid    (rx_tvalid[1]),
    .scan_en       (scan_en),
    .scan_in       (scene_scan_out),
    .scan_out      (channel_scan_out[0])
  );

  // ----------------------------------------------------------------------------
  // Channel partition 1
  // ----------------------------------------------------------------------------

  rte_top_repeater u_repeater1 (
    .core_clk          (core_clk),
    .rst_n             (core_rst_n_q),
    .tap_phase_in      (tap_phase),
    .tap_valid_in      (tap_valid),
    .scene_commit_in   (scene_commit),
    .rec_valid_in      (rec_valid),
    .rec_index_in      (rec_index),
    .rec_amplitude_in  (rec_amplitude),
    .rec_az_sine_in    (rec_az_sine),
    .rec_el_sine_in    (rec_el_sine),
    .tap_phase_out     (channel_tap_phase[1]),
    .tap_valid_out     (channel_tap_valid[1]),
    .scene_commit_out  (channel_scene_commit[1]),
    .rec_valid_out     (channel_rec_valid[1]),
    .rec_index_out     (channel_rec_index[1]),
    .rec_amplitude_out (channel_rec_amplitude[1]),
    .rec_az_sine_out   (channel_rec_az_sine[1]),
    .rec_el_sine_out   (channel_rec_el_sine[1])
  );

  rte_channel u_channel1 (
    .core_clk      (core_clk),
    .rst_n         (core_rst_n_q),
    .tap_phase     (channel_tap_phase[1]),
    .tap_valid     (channel_tap_valid[1]),
    .scene_commit  (channel_scene_commit[1]),
    .rec_valid     (channel_rec_valid[1]),
    .rec_index     (channel_rec_index[1]),
    .rec_amplitude (channel_rec_amplitude[1]),
    .rec_az_sine   (channel_rec_az_sine[1]),
    .rec_el_sine   (channel_rec_el_sine[1]),
    .cfg_req       (cfg_req[2]),
    .cfg_write     (cfg_write),
    .cfg_addr      (channel_cfg_addr),
    .cfg_wdata     (cfg_wdata),
    .cfg_ack       (cfg_ack[2]),
    .cfg_error     (cfg_error[2]),
    .cfg_rdata     (cfg_rdata[2]),
    .rx0_tdata     (rx_tdata[2]),
    .rx1_tdata     (rx_tdata[3]),
    .rx0_tvalid    (rx_tvalid[2]),
    .rx1_tvalid    (rx_tvalid[3]),
    .scan_en       (scan_en),
    .scan_in       (channel_scan_out[0]),
    .scan_out      (channel_scan_out[1])
  );

  // ----------------------------------------------------------------------------
  // Channel partition 2
  // ----------------------------------------------------------------------------

  rte_top_repeater u_repeater2 (
    .core_clk          (core_clk),
    .rst_n             (core_rst_n_q),
    .tap_phase_in      (tap_phase),
    .tap_valid_in      (tap_valid),
    .scene_commit_in   (scene_commit),
    .rec_valid_in      (rec_valid),
    .rec_index_in      (rec_index),
    .rec_amplitude_in  (rec_amplitude),
    .rec_az_sine_in    (rec_az_sine),
    .rec_el_sine_in    (rec_el_sine),
    .tap_phase_out     (channel_tap_phase[2]),
    .tap_valid_out     (channel_tap_valid[2]),
    .scene_commit_out  (channel_scene_commit[2]),
    .rec_valid_out     (channel_rec_valid[2]),
    .rec_index_out     (channel_rec_index[2]),
    .rec_amplitude_out (channel_rec_amplitude[2]),
    .rec_az_sine_out   (channel_rec_az_sine[2]),
    .rec_el_sine_out   (channel_rec_el_sine[2])
  );

  rte_channel u_channel2 (
    .core_clk      (core_clk),
    .rst_n         (core_rst_n_q),
    .tap_phase     (channel_tap_phase[2]),
    .tap_valid     (channel_tap_valid[2]),
    .scene_commit  (channel_scene_commit[2]),
    .rec_valid     (channel_rec_valid[2]),
    .rec_index     (channel_rec_index[2]),
    .rec_amplitude (channel_rec_amplitude[2]),
    .rec_az_sine   (channel_rec_az_sine[2]),
    .rec_el_sine   (channel_rec_el_sine[2]),
    .cfg_req       (cfg_req[3]),
    .cfg_write     (cfg_write),
    .cfg_addr      (channel_cfg_addr),
    .cfg_wdata     (cfg_wdata),
    .cfg_ack       (cfg_ack[3]),
    .cfg_error     (cfg_error[3]),
    .cfg_rdata     (cfg_rdata[3]),
    .rx0_tdata     (rx_tdata[4]),
    .rx1_tdata     (rx_tdata[5]),
    .rx0_tvalid    (rx_tvalid[4]),
    .rx1_tvalid    (rx_tvalid[5]),
    .scan_en       (scan_en),
    .scan_in       (channel_scan_out[1]),
    .scan_out      (channel_scan_out[2])
  );

  // ----------------------------------------------------------------------------
  // Channel partition 3
  // ----------------------------------------------------------------------------

  rte_top_repeater u_repeater3 (
    .core_clk          (core_clk),
    .rst_n             (core_rst_n_q),
    .tap_phase_in      (tap_phase),
    .tap_valid_in      (tap_valid),
    .scene_commit_in   (scene_commit),
    .rec_valid_in      (rec_valid),
    .rec_index_in      (rec_index),
    .rec_amplitude_in  (rec_amplitude),
    .rec_az_sine_in    (rec_az_sine),
    .rec_el_sine_in    (rec_el_sine),
    .tap_phase_out     (channel_tap_phase[3]),
    .tap_valid_out     (channel_tap_valid[3]),
    .scene_commit_out  (channel_scene_commit[3]),
    .rec_valid_out     (channel_rec_valid[3]),
    .rec_index_out     (channel_rec_index[3]),
    .rec_amplitude_out (channel_rec_amplitude[3]),
    .rec_az_sine_out   (channel_rec_az_sine[3]),
    .rec_el_sine_out   (channel_rec_el_sine[3])
  );

  rte_channel u_channel3 (
    .core_clk      (core_clk),
    .rst_n         (core_rst_n_q),
    .tap_phase     (channel_tap_phase[3]),
    .tap_valid     (channel_tap_valid[3]),
    .scene_commit  (channel_scene_commit[3]),
    .rec_valid     (channel_rec_valid[3]),
    .rec_index     (channel_rec_index[3]),
    .rec_amplitude (channel_rec_amplitude[3]),
    .rec_az_sine   (channel_rec_az_sine[3]),
    .rec_el_sine   (channel_rec_el_sine[3]),
    .cfg_req       (cfg_req[4]),
    .cfg_write     (cfg_write),
    .cfg_addr      (channel_cfg_addr),
    .cfg_wdata     (cfg_wdata),
    .cfg_ack       (cfg_ack[4]),
    .cfg_error     (cfg_error[4]),
    .cfg_rdata     (cfg_rdata[4]),
    .rx0_tdata     (rx_tdata[6]),
    .rx1_tdata     (rx_tdata[7]),
    .rx0_tvalid    (rx_tvalid[6]),
    .rx1_tvalid    (rx_tvalid[7]),
    .scan_en       (scan_en),
    .scan_in       (channel_scan_out[2]),
    .scan_out      (channel_scan_out[3])
  );

  // ----------------------------------------------------------------------------
  // Output alignment
  // ----------------------------------------------------------------------------

  rte_top_output_align u_output_align0 (
    .core_clk   (core_clk),
    .rst_n      (core_rst_n_q),
    .tdata_in   (rx_tdata[0]),
    .tvalid_in  (rx_tvalid[0]),
    .tdata_out  (m_axis_rx0_tdata),
    .tvalid_out (m_axis_rx0_tvalid)
  );

  rte_top_output_align u_output_align1 (
    .core_clk   (core_clk),
    .rst_n      (core_rst_n_q),
    .tdata_in   (rx_tdata[1]),
    .tvalid_in  (rx_tvalid[1]),
    .tdata_out  (m_axis_rx1_tdata),
    .tvalid_out (m_axis_rx1_tvalid)
  );

  rte_top_output_align u_output_align2 (
    .core_clk   (core_clk),
    .rst_n      (core_rst_n_q),
    .tdata_in   (rx_tdata[2]),
    .tvalid_in  (rx_tvalid[2]),
    .tdata_out  (m_axis_rx2_tdata),
    .tvalid_out (m_axis_rx2_tvalid)
  );

  rte_top_output_align u_output_align3 (
    .core_clk   (core_clk),
    .rst_n      (core_rst_n_q),
    .tdata_in   (rx_tdata[3]),
    .tvalid_in  (rx_tvalid[3]),
    .tdata_out  (m_axis_rx3_tdata),
    .tvalid_out (m_axis_rx3_tvalid)
  );

  rte_top_output_align u_output_align4 (
    .core_clk   (core_clk),
    .rst_n      (core_rst_n_q),
    .tdata_in   (rx_tdata[4]),
    .tvalid_in  (rx_tvalid[4]),
    .tdata_out  (m_axis_rx4_tdata),
    .tvalid_out (m_axis_rx4_tvalid)
  );

  rte_top_output_align u_output_align5 (
    .core_clk   (core_clk),
    .rst_n      (core_rst_n_q),
    .tdata_in   (rx_tdata[5]),
    .tvalid_in  (rx_tvalid[5]),
    .tdata_out  (m_axis_rx5_tdata),
    .tvalid_out (m_axis_rx5_tvalid)
  );

  rte_top_output_align u_output_align6 (
    .core_clk   (core_clk),
    .rst_n      (core_rst_n_q),
    .tdata_in   (rx_tdata[6]),
    .tvalid_in  (rx_tvalid[6]),
    .tdata_out  (m_axis_rx6_tdata),
    .tvalid_out (m_axis_rx6_tvalid)
  );

  rte_top_output_align u_output_align7 (
    .core_clk   (core_clk),
    .rst_n      (core_rst_n_q),
    .tdata_in   (rx_tdata[7]),
    .tvalid_in  (rx_tvalid[7]),
    .tdata_out  (m_axis_rx7_tdata),
    .tvalid_out (m_axis_rx7_tvalid)
  );

  // ----------------------------------------------------------------------------
  // Scan
  // ----------------------------------------------------------------------------

  // Chain 8 holds the apb_pclk flops and is stitched by the flow
  assign scan_out[7:0] = channel_scan_out[3];
  assign scan_out[8]   = 1'b0;

endmodule

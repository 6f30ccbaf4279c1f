# ============================================================================
# pins.tcl
# Pin layers and pin sides of each level, for the floorplan check
# ============================================================================

# The channel answers configuration on its west edge, beside the requests, so
# that the response path runs down the spine to the APB region and not
# through the east strip

# Pin layers by edge
set pin_layer_horizontal M4
set pin_layer_vertical   M5

# Pin sides: each entry is an edge and the ports on it
set pin_sides(rte_channel) {
  west  {core_clk rst_n tap_valid scene_commit tap_phase* rec_valid rec_index* rec_amplitude*
         rec_az_sine* rec_el_sine* cfg_req cfg_write cfg_addr* cfg_wdata* cfg_ack cfg_error
         cfg_rdata* scan_en scan_in*}
  east  {rx0_tvalid rx0_tdata* rx1_tvalid rx1_tdata* scan_out*}
}
set pin_sides(rte_core) {
  west  {s_axis_iq_tvalid s_axis_iq_tdata* chirp_trig core_clk core_rst_n}
  east  {m_axis_rx0_* m_axis_rx1_* m_axis_rx2_* m_axis_rx3_* m_axis_rx4_* m_axis_rx5_* m_axis_rx6_* m_axis_rx7_*}
  south {apb_* test_mode scan_en scan_in* scan_out*}
}
set pin_sides(rte_scene) {
  west  {s_axis_iq_tvalid s_axis_iq_tdata* chirp_trig}
  east  {tap_valid scene_commit tap_phase* rec_valid rec_index* rec_amplitude* rec_az_sine* rec_el_sine*}
  south {core_clk rst_n cfg_req cfg_write cfg_addr* cfg_wdata* cfg_ack cfg_error cfg_rdata* scan_en scan_in* scan_out*}
}

# ============================================================================
# settings.tcl
# Flow settings of each level, by stage
# ============================================================================

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

# ABC maps for delay against this target, below the 941 ps period for the
# uncertainty, the derates and the wires that placement adds
set abc_delay_ps 700

set blackbox_modules(rte_core)    {rte_scene rte_channel}
set blackbox_modules(rte_scene)   {}
set blackbox_modules(rte_channel) {}

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

# Cells and macros over the core; the base channel is sized near 52%
set core_utilization(rte_channel) 0.52
set core_utilization(rte_scene)   0.56

# Core heights follow the top: four channels and the scene over the APB region
set core_height(rte_channel) 66.96
set core_height(rte_scene)   267.57

# Die edge to core, a multiple of the row height
set core_margin 1.08

# Top: spine between the scene and the channel column, channels between the
# stacked channel partitions, and the east strip of output alignment registers
set top_core_margin 2.16
set spine_width     9.72
set partition_gap   2.16
set east_strip      8.10

# Macro keep-out for rows and the macro grid
set macro_halo 2.16

# Rows kept free under the pattern SRAM of the channel
set pattern_rows_below 14.0

# Pin layers by edge
set pin_layer_horizontal M4
set pin_layer_vertical   M5

# Pin sides: each entry is an edge and the ports on it, in order
set pin_sides(rte_channel) {
  west  {core_clk rst_n tap_valid scene_commit tap_phase* rec_valid rec_index* rec_amplitude*
         rec_az_sine* rec_el_sine* cfg_req cfg_write cfg_addr* cfg_wdata* scan_en scan_in*}
  east  {rx0_tvalid rx0_tdata* rx1_tvalid rx1_tdata* cfg_ack cfg_error cfg_rdata* scan_out*}
}
set pin_sides(rte_core) {
  west  {core_clk core_rst_n s_axis_iq_tvalid s_axis_iq_tdata* chirp_trig}
  east  {m_axis_rx0_* m_axis_rx1_* m_axis_rx2_* m_axis_rx3_* m_axis_rx4_* m_axis_rx5_* m_axis_rx6_* m_axis_rx7_*}
  south {apb_* test_mode scan_en scan_in* scan_out*}
}
set pin_sides(rte_scene) {
  west  {core_clk s_axis_iq_tvalid s_axis_iq_tdata* chirp_trig}
  east  {tap_valid scene_commit tap_phase* rec_valid rec_index* rec_amplitude* rec_az_sine* rec_el_sine*}
  south {rst_n cfg_req cfg_write cfg_addr* cfg_wdata* cfg_ack cfg_error cfg_rdata* scan_en scan_in* scan_out*}
}

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------

set strap_pitch 5.40

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

set place_density 0.62

set signal_layers(rte_channel) M2-M6
set signal_layers(rte_scene)   M2-M6
set signal_layers(rte_core)    M2-M7
set clock_layers(rte_channel)  M4-M6
set clock_layers(rte_scene)    M4-M6
set clock_layers(rte_core)     M4-M7
set top_routing_layer(rte_channel) M6
set top_routing_layer(rte_scene)   M6
set top_routing_layer(rte_core)    M7

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

# Chains in the core clock domain; the top adds chain 8 for apb_pclk
set scan_chains 8

# Synchronizer flops stay out of the chains
set scan_exclude {*_sync.*}

# ----------------------------------------------------------------------------
# Floorplan check
# ----------------------------------------------------------------------------

# Repair and taps add to the sized utilization; above this, routing is at risk
set placed_utilization_limit 0.70

# Scan chain lengths may differ by this share of the longest
set scan_balance 0.02

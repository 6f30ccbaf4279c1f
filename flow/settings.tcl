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

# The outline, pins and macros are read from flow/frozen. These figures are
# the sizes that they were derived from, and the floorplan check holds the
# placed partitions to them.
set core_utilization(rte_scene) 0.56

# The channel's outline is taken from the final revision's trial synthesis
# at 56%, and both revisions keep it: 4,016.82 um2 of cells and 3,733 flops
# at +0.0729 um2 each for the scan swap give 4,288.96 um2, and with the
# 375.1 um2 pattern SRAM, (4,288.96 + 375.1) / 0.56 = 8,328.7 um2. The base
# netlist fills about 54% of it.
set core_area(rte_channel) 8328.7

# Macro keep-out for rows and the macro grid
set macro_halo 2.16

# Rows kept free under the pattern SRAM of the channel
set pattern_rows_below 14.0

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
# Clock tree
# ----------------------------------------------------------------------------

# LVT buffers, like the flops; the platform's clock wire estimate is M2-like,
# so the tree is sized with M5's resistance, where most of it is routed
set clock_buffers     {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set clock_root_buffer BUFx12_ASAP7_75t_L
set clock_wire_layer  M5

# Margins of every timing repair after the tree. Hold keeps 10 ps inside the
# partitions because flat timing reads their hold a few ps worse than alone
set setup_margin 10
set hold_margin  10

# Delay cells for hold, barred by the platform's *xp* pattern elsewhere
set hold_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

# Share of each layer's tracks kept from the global router for the detailed one
set route_adjustment 0.25

# Detailed routing stops after this many passes even with markers left;
# later passes seldom clear what the first twenty leave
set route_end_iteration 30

set fill_cells {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R}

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

# ============================================================================
# rte_core_1_2.toml
# Sign-off configuration of release 1.2 (base) of the top level
# ============================================================================

include = "signoff/rte_core.limits.toml"
design  = "$tree/signoff/designs/rte_core.json"
name    = "rte_core-1.2"

# The release 1.2 tree that make metal1-trees writes; the testbench reads
# its cases there
[vars]
tree = "build/metal1"
layout = "build/metal1/build/rte_core"
scene  = "build/metal1/build/rte_scene"

# Release 1.1's routed top with the metal-only change (eco/metal1/rte_core.tcl)
[files]
synth = "$tree/build/rte_core/synth.v"
odb   = "$layout/final.odb"
gds   = "$layout/final.gds"

# ----------------------------------------------------------------------------
# Frozen base layers, outline and pins
# ----------------------------------------------------------------------------

# A metal-only change: every cell of release 1.1 in its place, fill and taps
# included, and the outline and pins unchanged
[frozen]
start = "build/rte_core/final.odb"
keep  = ["base_layers", "ports", "pins", "pin_order", "outline"]

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["$tree/constraints/rte_core_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["$tree/constraints/rte_core_shift.sdc"]

# ----------------------------------------------------------------------------
# Macros and hardened partitions
# ----------------------------------------------------------------------------

[[macro]]
name  = "fakeram_256x64"
model = ["$tree/rtl/sim/fakeram_256x64.v"]

[[macro]]
name  = "fakeram7_256x34"
model = ["$tree/rtl/sim/fakeram7_256x34.v"]

# The scene is release 1.2's, shared by both revisions; the channel is
# release 1.1's, which the change leaves alone
[[macro]]
name = "rte_scene"
lef  = "$scene/rte_scene.lef"
gds  = "$scene/final.gds"
lib  = { slow = "$scene/rte_scene_ss.lib", typical = "$scene/rte_scene_tt.lib", fast = "$scene/rte_scene_ff.lib" }

[[macro]]
name = "rte_channel"
lef  = "build/rte_channel/rte_channel.lef"
gds  = "build/rte_channel/final.gds"
lib  = { slow = "build/rte_channel/rte_channel_ss.lib", typical = "build/rte_channel/rte_channel_tt.lib", fast = "build/rte_channel/rte_channel_ff.lib" }

# The SRAMs lie inside the partitions, whose power comes from their own runs

# ----------------------------------------------------------------------------
# Crossings between apb_pclk and core_clk
# ----------------------------------------------------------------------------

[[crossing]]
scheme = "synchroniser"
from   = ["u_crossing.req"]
reason = "the APB request reaches the core through the two-flop u_req_sync"

[[crossing]]
scheme = "synchroniser"
from   = ["u_crossing.ack", "core_rst_n_q"]
reason = "the acknowledge and the core reset state reach the APB side through u_ack_sync and u_core_reset_sync"

[[crossing]]
scheme = "qualified"
from   = ["request_write", "request_addr", "request_wdata"]
reason = "loaded with the request and held while it is high; the core reads them after u_req_sync"

[[crossing]]
scheme = "qualified"
from   = ["u_crossing.response_error", "u_crossing.response_rdata"]
reason = "loaded before the acknowledge rises and held while it is high; the APB side reads them after u_ack_sync"

[[crossing]]
scheme = "reset"
from   = ["core_rst_n", "apb_presetn"]
modes  = ["func"]
reason = "asserted asynchronously, released through u_reset.u_core_sync and u_reset.u_apb_sync"

[[crossing]]
scheme = "other"
from   = ["core_rst_n", "apb_presetn"]
modes  = ["shift"]
reason = "test mode bypasses both reset synchronizers, so the tester drives the resets from the ports"

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "the flow swaps flops for scan flops, stitches the top's own into chains 0 to 8 and chain 8 onto scan_out[8]"

[[allow]]
what   = "unread_input"
names  = ["apb_paddr[0]", "apb_paddr[1]"]
reason = "APB accesses are whole 32-bit words, so the byte offset is ignored"

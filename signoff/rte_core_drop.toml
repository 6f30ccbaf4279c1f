# ============================================================================
# rte_core_drop.toml
# Sign-off configuration of the top level, final revision
# ============================================================================

include = "signoff/rte_core.limits.toml"
design  = "$tree/signoff/designs/rte_core.json"
name    = "rte_core-drop"

# The tree that make drop-tree writes, with its own build folder; the
# testbench reads its cases there. An early run before routing can read the
# partitions' placed views with -D views=build/drop/build/placed.
[vars]
tree  = "build/drop"
views = "build/drop/build"

[files]
synth = "$tree/build/rte_core/synth.v"
odb   = "$tree/build/rte_core/final.odb"
gds   = "$tree/build/rte_core/final.gds"

# ----------------------------------------------------------------------------
# Frozen outline and pins
# ----------------------------------------------------------------------------

[frozen]
start = "build/rte_core/final.odb"
keep  = ["ports", "pins", "pin_order", "outline"]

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

[[macro]]
name = "rte_scene"
lef  = "$views/rte_scene/rte_scene.lef"
gds  = "$tree/build/rte_scene/final.gds"
lib  = { slow = "$views/rte_scene/rte_scene_ss.lib", typical = "$views/rte_scene/rte_scene_tt.lib", fast = "$views/rte_scene/rte_scene_ff.lib" }

[[macro]]
name = "rte_channel"
lef  = "$views/rte_channel/rte_channel.lef"
gds  = "$tree/build/rte_channel/final.gds"
lib  = { slow = "$views/rte_channel/rte_channel_ss.lib", typical = "$views/rte_channel/rte_channel_tt.lib", fast = "$views/rte_channel/rte_channel_ff.lib" }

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

# The throughput and latency goals of the final revision are the base's, and
# come with the locked limits

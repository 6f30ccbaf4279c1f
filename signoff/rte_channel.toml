# ============================================================================
# rte_channel.toml
# Sign-off configuration of the channel partition
# ============================================================================

include = "signoff/rte_channel.limits.toml"
design  = "$designs/rte_channel.json"
name    = "rte_channel-$variant"

# The final revision has a configuration of its own, rte_channel_drop.toml
[vars]
variant = "base"
tree    = "build"
designs = "designs"

[files]
synth = "$tree/rte_channel/synth.v"
odb   = "$tree/rte_channel/final.odb"
gds   = "$tree/rte_channel/final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/rte_channel_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/rte_channel_shift.sdc"]

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------

# Every port meets a register of the top beside the partition
[[timing.port]]
name      = ["*"]
modes     = ["func"]
input_ns  = [0.0, 0.550]
output_ns = [0.0, 0.550]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 4.0

[[timing.port]]
name       = ["*"]
modes      = ["shift"]
input_pct  = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver     = "BUFx2_ASAP7_75t_R"
load_ff    = 4.0

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

[[macro]]
name  = "fakeram7_256x34"
model = ["rtl/sim/fakeram7_256x34.v"]

# The kit's Liberty already gives the pattern SRAM its assumed 2 mW, so no
# power is added to it

# ----------------------------------------------------------------------------
# Scan and expected structure
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "the flow swaps flops for scan flops and stitches eight chains after global placement"

[[allow]]
what   = "unread_input"
names  = ["rec_el_sine"]
reason = "the elevation sine is read only by the final revision; the base keeps the pins so that none moves"

[[allow]]
what   = "unread_input"
names  = ["cfg_addr[0]", "cfg_addr[1]"]
reason = "configuration accesses are whole 32-bit words, so the byte offset is ignored"

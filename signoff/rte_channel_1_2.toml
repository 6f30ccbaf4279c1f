# ============================================================================
# rte_channel_1_2.toml
# Sign-off configuration of release 1.2 (base) of the channel partition
# ============================================================================

include = "signoff/rte_channel.limits.toml"
design  = "$tree/signoff/designs/rte_channel.json"
name    = "rte_channel-1.2"

# The release 1.2 tree that make metal1-trees writes; the testbench reads
# its cases there
[vars]
tree = "build/metal1"

# The change leaves the channel alone: its layout is release 1.1's, and
# equiv holds it to this tree's synthesized RTL
[files]
synth = "$tree/build/rte_channel/synth.v"
odb   = "build/rte_channel/final.odb"
gds   = "build/rte_channel/final.gds"

# ----------------------------------------------------------------------------
# Frozen base layers, outline and pins
# ----------------------------------------------------------------------------

# The layout is release 1.1's own; the check starts from its DEF, since it
# refuses the same database as its own start
[frozen]
start = "build/rte_channel/final.def"
keep  = ["netlist", "base_layers", "ports", "pins", "pin_order", "outline"]

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["$tree/constraints/rte_channel_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["$tree/constraints/rte_channel_shift.sdc"]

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
model = ["$tree/rtl/sim/fakeram7_256x34.v"]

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

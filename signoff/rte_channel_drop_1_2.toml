# ============================================================================
# rte_channel_drop_1_2.toml
# Sign-off configuration of the channel partition, release 1.2 (final revision)
# ============================================================================

include = "signoff/rte_channel.limits.toml"
design  = "$tree/signoff/designs/rte_channel.json"
name    = "rte_channel-drop-1.2"

# The release 1.2 tree that make metal1-trees writes; the testbench reads
# its cases there
[vars]
tree = "build/metal1_drop"

# The change leaves the channel alone: its layout is release 1.1's, and
# equiv holds it to this tree's synthesized RTL
[files]
synth = "$tree/build/rte_channel/synth.v"
odb   = "build/drop/build/rte_channel/final.odb"
gds   = "build/drop/build/rte_channel/final.gds"

# ----------------------------------------------------------------------------
# Frozen outline and pins
# ----------------------------------------------------------------------------

[frozen]
start = "build/drop/build/rte_channel/final.def"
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
names  = ["cfg_addr[0]", "cfg_addr[1]"]
reason = "configuration accesses are whole 32-bit words, so the byte offset is ignored"

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------

# Sustained workload: every output delivers one sample per cycle
[[goal]]
figure = "bench_samples_per_cycle"
min    = 1.0

# Input sample to its contribution at the minimum programmed delay
[[goal]]
figure = "bench_latency_cycles"
max    = 44

# The same latency on all eight outputs
[[goal]]
figure = "bench_latency_spread_cycles"
max    = 0

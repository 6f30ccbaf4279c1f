# ============================================================================
# rte_scene_drop_1_2.toml
# Sign-off configuration of the scene partition, release 1.2 (final revision)
# ============================================================================

include = "signoff/rte_scene.limits.toml"
design  = "$tree/signoff/designs/rte_scene.json"
name    = "rte_scene-drop-1.2"

# The release 1.2 tree that make metal1-trees writes; the testbench reads
# its cases there
[vars]
tree = "build/metal1_drop"
layout = "build/metal1/build/rte_scene"

# Both revisions share one scene layout: release 1.1's routed scene with the
# metal-only change (eco/metal1/rte_scene.tcl). equiv holds it to this tree's
# synthesized 1.2 RTL.
[files]
synth = "$tree/build/rte_scene/synth.v"
odb   = "$layout/final.odb"
gds   = "$layout/final.gds"

# ----------------------------------------------------------------------------
# Frozen base layers, outline and pins
# ----------------------------------------------------------------------------

# A metal-only change: every cell of release 1.1 in its place, fill and taps
# included, and the outline and pins unchanged
[frozen]
start = "build/rte_scene/final.odb"
keep  = ["base_layers", "ports", "pins", "pin_order", "outline"]

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["$tree/constraints/rte_scene_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["$tree/constraints/rte_scene_shift.sdc"]

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------

# The I/Q and trigger pins come straight from the die's west edge: the
# specification's 380 ps and 40 ps of top wire
[[timing.port]]
name     = ["s_axis_iq_*", "chirp_trig"]
modes    = ["func"]
input_ns = [0.0, 0.420]

# Every other port meets a register of the top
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
name  = "fakeram_256x64"
model = ["$tree/rtl/sim/fakeram_256x64.v"]

# Each 256x64 macro is assumed at 4 mW, of which the kit's Liberty gives about 3
[power]
macro_mw.fakeram_256x64 = 1.1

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

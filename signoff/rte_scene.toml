# ============================================================================
# rte_scene.toml
# Sign-off configuration of the scene partition
# ============================================================================

include = "signoff/rte_scene.limits.toml"
design  = "$designs/rte_scene.json"
name    = "rte_scene-$variant"

# The final revision has a configuration of its own, rte_scene_drop.toml
[vars]
variant = "base"
tree    = "build"
designs = "designs"

[files]
synth = "$tree/rte_scene/synth.v"
odb   = "$tree/rte_scene/final.odb"
gds   = "$tree/rte_scene/final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/rte_scene_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/rte_scene_shift.sdc"]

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
model = ["rtl/sim/fakeram_256x64.v"]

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

# ============================================================================
# equiv_netlists.tcl
# Equivalence of one level's netlists in both revisions
# ============================================================================

yosys -import
source flow/platform.tcl

set level $::env(LEVEL)

# ----------------------------------------------------------------------------
# Cell functions
# ----------------------------------------------------------------------------

# Kit cells bring their functions, so the proof sees through them. The clock
# gate has none in its Liberty and is proved as an enable. The SRAMs stay black
# boxes, matched by name and inputs.
foreach lib [kit_libs SS $synth_vts] {
  read_liberty -ignore_miss_func $lib
}
read_verilog -overwrite eco/clock_gate_proof.v
foreach lib $macro_libs {
  read_liberty -lib $lib
}

# ----------------------------------------------------------------------------
# Netlists
# ----------------------------------------------------------------------------

read_verilog $::env(BASE_NETLIST)
yosys rename $level base
read_verilog $::env(DROP_NETLIST)
yosys rename $level drop
if {[info exists ::env(DAMAGE)] && $::env(DAMAGE) ne ""} {
  source $::env(DAMAGE)
}
hierarchy -check
flatten base drop

# ----------------------------------------------------------------------------
# Proof
# ----------------------------------------------------------------------------

# Flops keep their register names from synthesis, so the two state spaces are
# matched by name. Cells of the same type on matching inputs are merged first.
# The inputs' own equivalences stay in the proof, so a wrong merge fails it.
equiv_make base drop equiv
hierarchy -top equiv
equiv_struct -icells

# An SRAM left unmerged has no model, so whatever it feeds stays unproven
equiv_simple -ignore-unknown-cells
equiv_status -assert

# ============================================================================
# equiv_damage.tcl
# One XOR gate of the netlist made an XNOR
# ============================================================================

set gates [tee -q -s result.string select -list drop/t:XOR2x2_ASAP7_75t_R]
set gate  [lindex $gates 0]
yosys chtype -set XNOR2x2_ASAP7_75t_R $gate
log "Damage: $gate is an XNOR2x2_ASAP7_75t_R"

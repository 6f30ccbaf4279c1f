# ============================================================================
# metal_targets_damage.tcl
# A slow next-state gate for the release 1.2 flag
# ============================================================================

# Every arc of the flag's OAI21 takes 800 ps, so its setup at SS must fail
foreach pin {A1 A2 B} {
  set_annotated_delay -cell -from [get_pins spare_005_oai21/$pin] -to [get_pins spare_005_oai21/Y] 800
}

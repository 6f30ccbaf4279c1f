# ============================================================================
# floorplan_damage.tcl
# Damaged copy of the placed channel for the floorplan check
# ============================================================================

# Pattern SRAM turned over, one output moved to the west edge, one chain cut,
# one spare flop used
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[string match u_pattern.* [$inst getName]] && [[$inst getMaster] isBlock]} {
    $inst setPlacementStatus PLACED
    $inst setOrient MX
  }
}
place_pin -pin_name rx0_tvalid -layer M4 -location {0 10} -pin_size {0.048 0.048} -force_to_die_boundary
[[$block findBTerm scan_out\[3\]] getNet] setDoNotTouch false
[$block findBTerm scan_out\[3\]] disconnect

# A spare flop taken into the logic by a metal-only change: its data input
# leaves the tie net, so the chains must hold it
set spare [$block findInst spare_000_flop]
[$block findNet spare_000_tie_lo] setDoNotTouch 0
[$spare findITerm D] connect [[$block findBTerm rst_n] getNet]
[$block findNet spare_000_tie_lo] setDoNotTouch 1

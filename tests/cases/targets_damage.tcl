# ============================================================================
# targets_damage.tcl
# Floorplan and Vt faults planted in the databases
# ============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# Channel: pattern SRAM mirrored, and half the RVT cells swapped to SLVT
if {$level eq "rte_channel"} {
  set swapped 0
  foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {[string match u_pattern* [$inst getName]]} {
      $inst setPlacementStatus PLACED
      $inst setOrient MX
    } elseif {[regsub {_R$} $name _SL slvt_name] && [incr swapped] % 2} {
      set master [[ord::get_db] findMaster $slvt_name]
      if {$master ne "NULL"} {
        $inst swapMaster $master
      }
    }
  }
}

# Top: channel 1 moved 20 um east, which widens the spine beside it
if {$level eq "rte_core"} {
  set inst [$block findInst u_channel1]
  lassign [$inst getLocation] x y
  $inst setPlacementStatus PLACED
  $inst setLocation [expr {$x + 20 * $dbu}] $y
}

# ============================================================================
# pdn.tcl
# Power grid of a partition or of the top
# ============================================================================

source flow/common.tcl

read_db $build_dir/floorplan.odb

# ----------------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Standard cell grid
# ----------------------------------------------------------------------------

# Partitions bring their supplies out on M6; the top on its M9 straps
if {$level eq "rte_core"} {
  define_pdn_grid -name core -voltage_domains CORE -pins M9
} else {
  define_pdn_grid -name core -voltage_domains CORE -pins M6
}

add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch $strap_pitch -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $strap_pitch -offset 0.513

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

if {$level eq "rte_core"} {
  add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.096 -pitch 10.8 -offset 1.0
  add_pdn_stripe -grid core -layer M8 -width 1.6   -spacing 0.4   -pitch 21.6 -offset 2.0
  add_pdn_stripe -grid core -layer M9 -width 1.6   -spacing 0.4   -pitch 21.6 -offset 2.0

  # Default via arrays between these straps break the cut spacing rules
  add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
  add_pdn_connect -grid core -layers {M7 M8}
  add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114
}

# ----------------------------------------------------------------------------
# Macro grids
# ----------------------------------------------------------------------------

set sram_masters {}
set block_masters {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  if {[string match fakeram* [$master getName]]} {
    lappend sram_masters [$master getName]
  } else {
    lappend block_masters [$master getName]
  }
}

# SRAM supply pins are M4 bars, joined by the M5 straps above them
if {[llength $sram_masters]} {
  define_pdn_grid -macro -cells [lsort -unique $sram_masters] -name sram \
    -voltage_domains CORE -halo [lrepeat 4 $macro_halo]
  add_pdn_connect -grid sram -layers {M4 M5}
}

# Partition supply pins are M6 straps, joined from the top's M7
if {[llength $block_masters]} {
  define_pdn_grid -macro -cells [lsort -unique $block_masters] -name partition \
    -voltage_domains CORE -halo [lrepeat 4 0.54]
  add_pdn_connect -grid partition -layers {M6 M7} -cut_pitch {0.34 0.08}
}

pdngen

write_db $build_dir/pdn.odb

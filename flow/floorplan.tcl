# ============================================================================
# floorplan.tcl
# Outline, macros, pins, rows, tracks, taps and scan flops
# ============================================================================

source flow/common.tcl

read_physical_views
read_timing_views
read_verilog $build_dir/synth.v
link_design $level
read_sdc constraints/${level}_func.sdc

set db    [ord::get_db]
set tech  [ord::get_db_tech]
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Scan-capable flops
# ----------------------------------------------------------------------------

# Every DFFHQN becomes the SDFH of the same drive and Vt; the scan data input is
# stitched after global placement and the enable goes to scan_en now
set scan_enable [$block findNet scan_en]
set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([123])_ASAP7_75t_(L|R|SL)$} $master_name -> drive vt]} {
    continue
  }
  set name  [$inst getName]
  set excluded 0
  foreach pattern $scan_exclude {
    if {[string match $pattern $name]} {
      set excluded 1
    }
  }
  if {$excluded} {
    continue
  }
  set nets  {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
  set scan_inst [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_inst findITerm $pin] connect $net
    }
  }
  [$scan_inst findITerm SE] connect $scan_enable
  incr swapped
}
puts "Scan flops: $swapped"

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

# The outline, pins and macro placement were frozen at sign-off of the base.
# Both revisions read them back and never derive them from the netlist.
source flow/frozen/$level.tcl

set dbu [$tech getDbUnitsPerMicron]
if {$dbu != $frozen_dbu} {
  error "Database units $dbu per um, frozen at $frozen_dbu"
}
if {$frozen_site ne $site_name} {
  error "Rows of site $site_name, frozen with $frozen_site"
}

proc microns {box} {
  global dbu
  set values {}
  foreach value $box {
    lappend values [expr {double($value) / $dbu}]
  }
  return $values
}

initialize_floorplan \
  -die_area  [microns $frozen_die] \
  -core_area [microns $frozen_core] \
  -site $site_name

source $platform_dir/openRoad/make_tracks.tcl

set die  [$block getDieArea]
set core [$block getCoreArea]
if {[list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] ne $frozen_die ||
    [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]] ne $frozen_core} {
  error "Outline differs from the frozen one after initialize_floorplan"
}

# ----------------------------------------------------------------------------
# Macros and partitions
# ----------------------------------------------------------------------------

set placed_macros {}
foreach entry $frozen_macros {
  lassign $entry name master_name x y orientation
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "Frozen instance $name is not in the netlist"
  }
  if {[[$inst getMaster] getName] ne $master_name} {
    error "$name is a [[$inst getMaster] getName], frozen as a $master_name"
  }
  $inst setOrient $orientation
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
  dict set placed_macros $name 1
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && ![dict exists $placed_macros [$inst getName]]} {
    error "[$inst getName] ([[$inst getMaster] getName]) has no frozen place"
  }
}
puts "Macros: [dict size $placed_macros] placed"

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

set placed_pins {}
foreach entry $frozen_pins {
  lassign $entry name layer_name x0 y0 x1 y1
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "Frozen pin $name has no port"
  }
  set layer [$tech findLayer $layer_name]
  if {$layer eq "NULL"} {
    error "Pin $name is frozen on $layer_name, which the kit does not have"
  }
  foreach bpin [$bterm getBPins] {
    odb::dbBPin_destroy $bpin
  }
  set bpin [odb::dbBPin_create $bterm]
  odb::dbBox_create $bpin $layer $x0 $y0 $x1 $y1
  $bpin setPlacementStatus FIRM
  dict set placed_pins $name 1
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND} && ![dict exists $placed_pins [$bterm getName]]} {
    error "Port [$bterm getName] has no frozen pin"
  }
}
puts "Pins: [dict size $placed_pins] placed"

# ----------------------------------------------------------------------------
# Taps
# ----------------------------------------------------------------------------

tapcell -distance 25 -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

write_db $build_dir/floorplan.odb

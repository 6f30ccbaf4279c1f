# ============================================================================
# spares.tcl
# Spare cells for metal-only changes, sourced by flow/place.tcl after global
# placement and scan stitching (specification, Spare cells)
# ============================================================================

# One cluster: inverters and buffers in two drives, the two-input gates that
# a small functional change needs, a 2:1 multiplexer and a scan flop. The kit
# has no multiplexer cell, so AO22 stands in, with the cluster's INVx1 for
# the select. Every input, the flop's clock pin included, is tied low by the
# cluster's own tie cell; outputs stay open.
set spare_cells {
  inv1  INVx1_ASAP7_75t_L
  inv4  INVx4_ASAP7_75t_L
  buf2  BUFx2_ASAP7_75t_L
  buf4  BUFx4_ASAP7_75t_L
  nand2 NAND2x1_ASAP7_75t_L
  nor2  NOR2x1_ASAP7_75t_L
  aoi21 AOI21x1_ASAP7_75t_L
  oai21 OAI21x1_ASAP7_75t_L
  xor2  XOR2x1_ASAP7_75t_L
  xnor2 XNOR2x1_ASAP7_75t_L
  mux2  AO22x1_ASAP7_75t_L
  flop  SDFHx1_ASAP7_75t_L
}
set spare_tie TIELOx1_ASAP7_75t_L

# Share of the level's standard-cell area at insertion, and the part of the
# clusters that goes to the regions where late changes land
set spare_area_share   0.015
set spare_region_share 0.4

# Regions of each level, by instance name. Each region's clusters follow the
# density of its own cells: they stand at evenly spaced members of the
# region's cells taken in name order. The top's output alignment registers
# take their output port's name (m_axis_*) in synthesis.
set spare_regions(rte_channel) {antenna {u_antenna0.* u_antenna1.*} steering {u_steering.*}}
set spare_regions(rte_scene)   {taps {g_tap*.u_tap.*} sequencer {u_sequencer.*}}
set spare_regions(rte_core)    {apb {u_apb_slave.* u_crossing.* u_config_router.* u_reset.*} east_strip {m_axis_*}}

# Fewest clusters at any level, and in any region
set spare_min_clusters 8
set spare_region_min   4

# ----------------------------------------------------------------------------
# Geometry
# ----------------------------------------------------------------------------

set spare_block [ord::get_db_block]
set spare_dbu   [[ord::get_db_tech] getDbUnitsPerMicron]
set spare_core  [$spare_block getCoreArea]
set spare_rows  [$spare_block getRows]
set spare_site_width [[[lindex $spare_rows 0] getSite] getWidth]
set spare_row_height [[[lindex $spare_rows 0] getSite] getHeight]

# Macros and partitions with their halo
set spare_macro_boxes {}
foreach inst [$spare_block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box  [$inst getBBox]
    set halo [expr {int($macro_halo * $spare_dbu)}]
    lappend spare_macro_boxes [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
      [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  }
}

# Rows by their index above the core's foot
set spare_row_spans [dict create]
foreach row $spare_rows {
  set box [$row getBBox]
  dict lappend spare_row_spans [expr {([$box yMin] - [$spare_core yMin]) / $spare_row_height}] [list [$box xMin] [$box xMax]]
}

# A point is placeable on a row and clear of every macro's halo
proc spare_placeable {x y} {
  global spare_macro_boxes
  foreach box $spare_macro_boxes {
    lassign $box x0 y0 x1 y1
    if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
      return 0
    }
  }
  global spare_row_spans spare_core spare_row_height
  set index [expr {($y - [$spare_core yMin]) / $spare_row_height}]
  if {![dict exists $spare_row_spans $index]} {
    return 0
  }
  foreach span [dict get $spare_row_spans $index] {
    lassign $span x0 x1
    if {$x >= $x0 && $x < $x1} {
      return 1
    }
  }
  return 0
}

# ----------------------------------------------------------------------------
# Count
# ----------------------------------------------------------------------------

proc spare_master {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    error "Spare cell master $name not found"
  }
  return $master
}

set spare_cluster_area 0.0
foreach master_name [concat [dict values $spare_cells] $spare_tie] {
  set master [spare_master $master_name]
  set spare_cluster_area [expr {$spare_cluster_area + double([$master getWidth]) * [$master getHeight] / ($spare_dbu * $spare_dbu)}]
}

set spare_cell_area 0.0
foreach inst [$spare_block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE CORE_TIEHIGH CORE_TIELOW} && ![string match TAPCELL* [$master getName]]} {
    set spare_cell_area [expr {$spare_cell_area + double([$master getWidth]) * [$master getHeight] / ($spare_dbu * $spare_dbu)}]
  }
}

set spare_count [expr {max($spare_min_clusters, int(round($spare_area_share * $spare_cell_area / $spare_cluster_area)))}]
set spare_region_count [expr {int(round($spare_region_share * $spare_count))}]
set spare_uniform_count [expr {$spare_count - $spare_region_count}]

# ----------------------------------------------------------------------------
# Cluster points
# ----------------------------------------------------------------------------

# Uniform clusters on a square pitch over the placeable area, one at the
# centre of each square whose centre is placeable. The placeable area is
# counted on a fine grid of the same test.
set spare_probe [expr {int(2.0 * $spare_dbu)}]
set spare_free 0
for {set x [expr {[$spare_core xMin] + $spare_probe / 2}]} {$x < [$spare_core xMax]} {incr x $spare_probe} {
  for {set y [expr {[$spare_core yMin] + $spare_probe / 2}]} {$y < [$spare_core yMax]} {incr y $spare_probe} {
    incr spare_free [spare_placeable $x $y]
  }
}
set spare_free_um2 [expr {$spare_free * pow($spare_probe / double($spare_dbu), 2)}]
set spare_pitch [expr {int(sqrt($spare_free_um2 / $spare_uniform_count) * $spare_dbu)}]

set spare_points {}
for {set x [expr {[$spare_core xMin] + $spare_pitch / 2}]} {$x < [$spare_core xMax]} {incr x $spare_pitch} {
  for {set y [expr {[$spare_core yMin] + $spare_pitch / 2}]} {$y < [$spare_core yMax]} {incr y $spare_pitch} {
    if {[spare_placeable $x $y]} {
      lappend spare_points [list grid $x $y]
    }
  }
}
set spare_grid_count [llength $spare_points]

# Region clusters, shared among the regions by their cell counts
set spare_region_members {}
set spare_region_total 0
foreach {region patterns} $spare_regions($level) {
  set members {}
  foreach inst [$spare_block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE" || [string match TAPCELL* [$master getName]]} {
      continue
    }
    set name [string map {\\ ""} [$inst getName]]
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        lappend members [list $name $inst]
        break
      }
    }
  }
  if {![llength $members]} {
    error "Spare region $region of $level has no cells"
  }
  dict set spare_region_members $region [lsort -index 0 $members]
  incr spare_region_total [llength $members]
}
set spare_region_placed {}
dict for {region members} $spare_region_members {
  set share [expr {max($spare_region_min, int(round(double($spare_region_count) * [llength $members] / $spare_region_total)))}]
  set step  [expr {double([llength $members]) / $share}]
  for {set index 0} {$index < $share} {incr index} {
    set inst [lindex $members [expr {int(($index + 0.5) * $step)}] 1]
    lassign [$inst getLocation] x y
    lappend spare_points [list $region $x $y]
  }
  dict set spare_region_placed $region $share
}

# ----------------------------------------------------------------------------
# Cells
# ----------------------------------------------------------------------------

# Each cluster's cells stand side by side in the row of its point, centred
# on it; the legal placement that follows moves them to free sites nearby
# global_connect passes over dont_touch cells, so the spares get their
# supplies here
set spare_supply [dict create POWER [$spare_block findNet VDD] GROUND [$spare_block findNet VSS]]
proc spare_supplies {inst} {
  global spare_supply
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {[dict exists $spare_supply $type]} {
      $iterm connect [dict get $spare_supply $type]
    }
  }
}

set spare_table {}
set spare_total_area 0.0
set cluster 0
foreach point $spare_points {
  lassign $point region x y
  set names [concat [dict values $spare_cells] $spare_tie]
  set width 0
  foreach master_name $names {
    incr width [[spare_master $master_name] getWidth]
  }
  set row_y [expr {[$spare_core yMin] + (($y - [$spare_core yMin]) / $spare_row_height) * $spare_row_height}]
  set cell_x [expr {max([$spare_core xMin], $x - $width / 2)}]
  set cell_x [expr {[$spare_core xMin] + (($cell_x - [$spare_core xMin]) / $spare_site_width) * $spare_site_width}]

  set prefix [format "spare_%03d" $cluster]
  set tie [odb::dbInst_create $spare_block [spare_master $spare_tie] ${prefix}_tie]
  set tie_net [odb::dbNet_create $spare_block ${prefix}_tie_lo]
  [$tie findITerm L] connect $tie_net
  $tie setLocation $cell_x $row_y
  $tie setPlacementStatus PLACED
  spare_supplies $tie
  $tie setDoNotTouch 1
  incr cell_x [[$tie getMaster] getWidth]

  dict for {kind master_name} $spare_cells {
    set inst [odb::dbInst_create $spare_block [spare_master $master_name] ${prefix}_$kind]
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] || [[$iterm getMTerm] getSigType] eq "CLOCK"} {
        $iterm connect $tie_net
      }
    }
    $inst setLocation $cell_x $row_y
    $inst setPlacementStatus PLACED
    spare_supplies $inst
    incr cell_x [[$inst getMaster] getWidth]

    # Gates keep their masters through every repair; the flop stays free,
    # since a dont_touch flop stops the tree builder, and its tied clock pin
    # keeps it off the tree
    if {$kind ne "flop"} {
      $inst setDoNotTouch 1
    }
  }
  $tie_net setDoNotTouch 1
  set spare_total_area [expr {$spare_total_area + $spare_cluster_area}]
  lappend spare_table [list $prefix $region]
  incr cluster
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

set handle [open $build_dir/place_spares.txt w]
puts $handle "# Generated by flow/spares.tcl"
puts $handle [format "%-28s %10.1f" "cell_area_um2" $spare_cell_area]
puts $handle [format "%-28s %10.3f" "cluster_area_um2" $spare_cluster_area]
puts $handle [format "%-28s %10d" "clusters_wanted" $spare_count]
puts $handle [format "%-28s %10.1f" "placeable_area_um2" $spare_free_um2]
puts $handle [format "%-28s %10.2f" "grid_pitch_um" [expr {$spare_pitch / double($spare_dbu)}]]
puts $handle [format "%-28s %10d" "clusters_grid" $spare_grid_count]
dict for {region share} $spare_region_placed {
  puts $handle [format "%-28s %10d" "clusters_$region" $share]
}
puts $handle [format "%-28s %10d" "clusters" $cluster]
puts $handle [format "%-28s %10d" "cells" [expr {$cluster * ([dict size $spare_cells] + 1)}]]
puts $handle [format "%-28s %10.2f" "area_um2" $spare_total_area]
puts $handle [format "%-28s %10.2f" "area_pct_of_cells" [expr {100.0 * $spare_total_area / $spare_cell_area}]]
puts $handle ""
puts $handle [format "%-12s %-12s" cluster region]
foreach row $spare_table {
  puts $handle [format "%-12s %-12s" {*}$row]
}
close $handle
puts [format "Spare cells: %d clusters (%d on a %.2f um grid), %.1f um2, %.2f%% of %.1f um2 of cells" \
  $cluster $spare_grid_count [expr {$spare_pitch / double($spare_dbu)}] $spare_total_area \
  [expr {100.0 * $spare_total_area / $spare_cell_area}] $spare_cell_area]

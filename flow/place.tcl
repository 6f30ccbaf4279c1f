# ============================================================================
# place.tcl
# Global placement, scan stitching, repair and legal placement
# ============================================================================

source flow/common.tcl

read_stage pdn

set block [ord::get_db_block]

set_routing_layers -signal $signal_layers($level) -clock $clock_layers($level)

foreach pattern $dont_use_cells {
  set_dont_use [get_lib_cells $pattern]
}

# SLVT is held back until timing repair
set_dont_use [get_lib_cells *_ASAP7_75t_SL]

# ----------------------------------------------------------------------------
# Global placement
# ----------------------------------------------------------------------------

global_placement -density $place_density -timing_driven -routability_driven

# ----------------------------------------------------------------------------
# Output alignment registers beside their pins
# ----------------------------------------------------------------------------

# The top's output registers take the row beside their own pin in the east
# strip and stay there, so that the clock taps of the strip can be placed
# for them before the tree is built
if {$level eq "rte_core"} {
  set core       [$block getCoreArea]
  set dbu        [[ord::get_db_tech] getDbUnitsPerMicron]
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set strip_x    0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "rte_channel"} {
      set strip_x [expr {max($strip_x, [[$inst getBBox] xMax] + int(2 * $macro_halo * $dbu))}]
    }
  }
  set port_registers {}
  foreach bterm [$block getBTerms] {
    if {![string match m_axis_* [$bterm getName]]} {
      continue
    }

    # The register drives the port through at most two single-input cells
    set register ""
    set net [$bterm getNet]
    for {set depth 0} {$depth < 3 && $register eq ""} {incr depth} {
      set driver ""
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
        }
      }
      if {$driver eq ""} {
        break
      }
      if {[string match SDFH* [[$driver getMaster] getName]] || [string match DFF* [[$driver getMaster] getName]]} {
        set register $driver
        break
      }
      set inputs {}
      foreach iterm [$driver getITerms] {
        if {[$iterm isInputSignal]} {
          lappend inputs $iterm
        }
      }
      if {[llength $inputs] != 1} {
        break
      }
      set net [[lindex $inputs 0] getNet]
    }
    if {$register eq ""} {
      error "No register drives port [$bterm getName]"
    }
    set pin_y [expr {([[$bterm getBBox] yMin] + [[$bterm getBBox] yMax]) / 2}]
    set row_y [expr {[$core yMin] + int(($pin_y - [$core yMin]) / $row_height) * $row_height}]
    $register setLocation $strip_x $row_y
    $register setPlacementStatus PLACED
    lappend port_registers $register
  }
  detailed_placement
  foreach register $port_registers {
    $register setPlacementStatus FIRM
  }
  puts "Output alignment registers placed beside their pins: [llength $port_registers]"
}

# ----------------------------------------------------------------------------
# Scan chains by location
# ----------------------------------------------------------------------------

# Flops of one clock, ordered along a serpentine of horizontal bands
proc serpentine {insts bands} {
  set core   [[ord::get_db_block] getCoreArea]
  set height [expr {double([$core dy]) / $bands}]
  set keyed  {}
  foreach inst $insts {
    lassign [$inst getLocation] x y
    set band [expr {min($bands - 1, int(($y - [$core yMin]) / $height))}]
    set along [expr {$band % 2 ? -$x : $x}]
    lappend keyed [list $band $along $inst]
  }
  set ordered {}
  foreach entry [lsort -integer -index 0 [lsort -real -index 1 $keyed]] {
    lappend ordered [lindex $entry 2]
  }
  return $ordered
}

# Flop output net, made where the flop has no load of its own
proc output_net {inst} {
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] [$inst getName]_scan_qn]
    $iterm connect $net
  }
  return $net
}

# A chain starts on a net: a scan input port, or at the top the last
# partition's scan output, so the top's flops close chains 0 to 7
proc stitch_chain {insts start_net scan_out_port} {
  set block [ord::get_db_block]
  set previous $start_net
  foreach inst $insts {
    [$inst findITerm SI] connect $previous
    set previous [output_net $inst]
  }

  # The scan output leaves the constant that drives it in RTL
  set bterm [$block findBTerm $scan_out_port]
  $bterm disconnect
  $bterm connect $previous
}

set scan_flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lappend scan_flops $inst
  }
}

# At the top, apb_pclk flops form a chain of their own
set clock_of {}
foreach clock {core_clk apb_pclk} {
  if {[llength [get_clocks -quiet $clock]]} {
    foreach cell [all_registers -clock $clock -cells] {
      dict set clock_of [get_full_name $cell] $clock
    }
  }
}
set core_flops {}
set apb_flops  {}
foreach inst $scan_flops {
  set name [string map {\\ ""} [$inst getName]]
  if {![dict exists $clock_of $name]} {
    error "Scan flop $name has no clock"
  }
  if {[dict get $clock_of $name] eq "core_clk"} {
    lappend core_flops $inst
  } else {
    lappend apb_flops $inst
  }
}

set ordered [serpentine $core_flops $scan_chains]
set length  [expr {int(ceil(double([llength $ordered]) / $scan_chains))}]
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set members [lrange $ordered [expr {$chain * $length}] [expr {($chain + 1) * $length - 1}]]
  set port [expr {$level eq "rte_core" ? "scan_out\[$chain\]" : "scan_in\[$chain\]"}]
  set start [[$block findBTerm $port] getNet]

  # At the top the chain starts on the net that still carries the scan output
  # port's name, which a written netlist would then read as the port itself
  if {$level eq "rte_core"} {
    $start rename partition_scan_out_$chain
  }
  stitch_chain $members $start scan_out\[$chain\]
  puts "Scan chain $chain: [llength $members] flops"
}
if {[llength $apb_flops]} {
  stitch_chain [serpentine $apb_flops 1] [[$block findBTerm scan_in\[8\]] getNet] scan_out\[8\]
  puts "Scan chain 8: [llength $apb_flops] flops"
}

# Buffers and ties left without a load by the stitching
proc drives_something {inst} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] && $net ne "NULL"} {
      if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0} {
        return 1
      }
    }
  }
  return 0
}

set removed 1
while {$removed} {
  set removed 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ni {CORE CORE_TIEHIGH CORE_TIELOW} || [drives_something $inst]} {
      continue
    }
    puts "Removing [$inst getName] ([$master getName]), left without a load"
    odb::dbInst_destroy $inst
    incr removed
  }
}

# ----------------------------------------------------------------------------
# Port buffers
# ----------------------------------------------------------------------------

buffer_ports -inputs -outputs -buffer_cell $port_buffer

# buffer_ports passes over inputs under case analysis, and scan_en switches in shift mode
insert_buffer -buffer_cell $port_buffer -net [get_nets scan_en] -buffer_name scan_en_port_buffer

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

repair_tie_fanout -separation 1.0 $tie_lo_cell/L
repair_tie_fanout -separation 1.0 $tie_hi_cell/H

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------

# After the ties are repaired, so that the spares keep their own tie cell,
# and after the chains are stitched, so that the spare flops stay out of them
source flow/spares.tcl

# The scan enable is constant in functional mode, so repair would pass over
# it; it is freed for this step so that its net gets a buffer tree for the
# shift mode's slew and load
estimate_parasitics -placement
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]

detailed_placement

# SLVT only where LVT and RVT cannot close the path
unset_dont_use [get_lib_cells *_ASAP7_75t_SL]
foreach pattern $dont_use_cells {
  set_dont_use [get_lib_cells $pattern]
}
estimate_parasitics -placement
repair_timing -setup -setup_margin 0 -repair_tns 100

# The placer's mirroring step (optimize_mirroring) is left out: from one
# database it gives one of two results, so a build would not repeat
detailed_placement

# ----------------------------------------------------------------------------
# Legality and supplies
# ----------------------------------------------------------------------------

check_placement -verbose

# Every macro inside the core and clear of the others
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
set core [$block getCoreArea]
foreach inst $macros {
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    error "Macro [$inst getName] lies outside the core"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {$other ne $inst && [$box xMax] > [$other_box xMin] && [$box xMin] < [$other_box xMax] &&
        [$box yMax] > [$other_box yMin] && [$box yMin] < [$other_box yMax]} {
      error "Macros [$inst getName] and [$other getName] overlap"
    }
  }
}

# Every supply pin on its net, new buffers included, and each net's shapes in one piece
global_connect
set loose {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    set wanted [expr {$type eq "POWER" ? "VDD" : "VSS"}]
    if {$net eq "NULL" || [$net getName] ne $wanted} {
      lappend loose [$inst getName]/[[$iterm getMTerm] getName]
    }
  }
}
if {[llength $loose]} {
  error "[llength $loose] supply pins off their nets, such as [lrange $loose 0 4]"
}
check_power_grid -net VDD
check_power_grid -net VSS

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

estimate_parasitics -placement
set report $build_dir/place_timing.txt
report_worst_slack -max -digits 1 > $report
report_tns -max -digits 1 >> $report
report_checks -path_delay max -group_path_count 20 -sort_by_slack -fields {fanout} -digits 1 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_cell_usage -verbose -file $build_dir/place_cells.txt

# Summary: cells, utilization, slack and Vt share
set counts [dict create L 0 R 0 SL 0]
set cell_count 0
set used 0.0
set spare_used 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set used [expr {$used + double([$master getWidth]) * [$master getHeight]}]
  if {[string match spare_* [$inst getName]]} {
    set spare_used [expr {$spare_used + double([$master getWidth]) * [$master getHeight]}]
  }
  if {[regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> vt]} {
    dict incr counts $vt
    if {![string match TAPCELL* [$master getName]]} {
      incr cell_count
    }
  }
}
set core [$block getCoreArea]
set handle [open $build_dir/place_summary.txt w]
puts $handle [format "%-24s %10d" "cells" $cell_count]
puts $handle [format "%-24s %10.1f" "utilization_pct" [expr {100 * $used / (double([$core dx]) * [$core dy])}]]
puts $handle [format "%-24s %10.1f" "utilization_no_spares_pct" [expr {100 * ($used - $spare_used) / (double([$core dx]) * [$core dy])}]]
puts $handle [format "%-24s %10.1f" "setup_wns_ps" [sta::time_sta_ui [sta::worst_slack_cmd max]]]
puts $handle [format "%-24s %10.1f" "setup_tns_ps" [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
puts $handle [format "%-24s %10d" "failing_endpoints" [sta::endpoint_violation_count max]]
set total [tcl::mathop::+ {*}[dict values $counts]]
dict for {vt count} $counts {
  puts $handle [format "%-24s %10.1f" "vt_${vt}_pct" [expr {100.0 * $count / $total}]]
}
close $handle

write_db $build_dir/place.odb
write_verilog $build_dir/place.v

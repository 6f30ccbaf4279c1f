# ============================================================================
# check_floorplan.tcl
# Placed level against its floorplan and scan targets
# ============================================================================

source flow/common.tcl
source flow/pins.tcl

read_db $build_dir/place.odb
if {[info exists ::env(DAMAGE)]} {
  source $::env(DAMAGE)
}

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDbUnitsPerMicron]
set failures {}

proc fail {message} {
  global failures
  lappend failures $message
  puts "FAIL  $message"
}

proc microns {value} {
  global dbu
  return [expr {double($value) / $dbu}]
}

set core [$block getCoreArea]
set die  [$block getDieArea]

# Macros go on track, so an edge may sit up to a row inside the core's
set corner_tolerance [expr {round(0.27 * $dbu)}]

# ----------------------------------------------------------------------------
# Utilization
# ----------------------------------------------------------------------------

set used 0.0
set macros {}
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set used [expr {$used + double([$master getWidth]) * [$master getHeight]}]
  if {[$master isBlock]} {
    lappend macros $inst
  } else {
    lappend cells $inst
  }
}
set free [expr {double([$core dx]) * [$core dy]}]

# The top's own cells fill what the partitions leave
if {$level eq "rte_core"} {
  foreach inst $macros {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight]}]
    set used [expr {$used - $area}]
    set free [expr {$free - $area}]
  }
  set core_utilization($level) 0.0
}

# A partition with a fixed core area keeps it, to within one column of sites
if {[info exists core_area($level)]} {
  set column [expr {4 * 0.054 * [microns [$core dy]]}]
  set area [expr {[microns [$core dx]] * [microns [$core dy]]}]
  if {$area < $core_area($level) || $area > $core_area($level) + $column} {
    fail [format "core area %.1f um2, set at %.1f um2" $area $core_area($level)]
  }
  set core_utilization($level) 0.0
}
set utilization [expr {$used / $free}]
puts [format "Utilization %.1f%% (sized at %.0f%%, limit %.0f%%)" [expr {100 * $utilization}] \
  [expr {100 * $core_utilization($level)}] [expr {100 * $placed_utilization_limit}]]
if {$utilization < $core_utilization($level) - 0.01 || $utilization > $placed_utilization_limit} {
  fail [format "utilization %.1f%% outside %.0f%% to %.0f%%" [expr {100 * $utilization}] \
    [expr {100 * $core_utilization($level)}] [expr {100 * $placed_utilization_limit}]]
}

# ----------------------------------------------------------------------------
# Macros and keep-outs
# ----------------------------------------------------------------------------

proc macro_named {prefix} {
  global macros
  foreach inst $macros {
    if {[string match "${prefix}.*" [$inst getName]]} {
      return $inst
    }
  }
  return ""
}

if {$level eq "rte_scene"} {
  set expected {u_delay_mem0 u_delay_mem1 u_table0 u_table1}
  set previous_y ""
  foreach prefix $expected {
    set inst [macro_named $prefix]
    if {$inst eq ""} {
      fail "no SRAM under $prefix"
      continue
    }
    set box [$inst getBBox]
    if {[$inst getOrient] ne "MY"} {
      fail "$prefix is [$inst getOrient], not MY with its pins facing east"
    }
    if {[$box xMin] - [$core xMin] > $corner_tolerance} {
      fail "$prefix is not against the west core edge"
    }
    if {$previous_y ne "" && [$box yMax] > $previous_y} {
      fail "$prefix is not south of the SRAM before it"
    }
    set previous_y [$box yMin]
  }
}

if {$level eq "rte_channel"} {
  set inst [macro_named u_pattern]
  if {$inst eq ""} {
    fail "no pattern SRAM"
  } else {
    set box [$inst getBBox]
    if {[$inst getOrient] ne "R0"} {
      fail "pattern SRAM is [$inst getOrient], not R0 with its pins facing west"
    }
    if {[$core xMax] - [$box xMax] > $corner_tolerance || [$core yMax] - [$box yMax] > $corner_tolerance} {
      fail "pattern SRAM is not in the north-east corner"
    }
    if {[microns [expr {[$box yMin] - [$core yMin]}]] < $pattern_rows_below} {
      fail "less than $pattern_rows_below um of rows below the pattern SRAM"
    }
  }
}

if {$level eq "rte_core"} {
  # The scene stands east of the port buffers' strip, two halos wide
  set scene [$block findInst u_scene]
  set scene_box [$scene getBBox]
  set west_strip [expr {round(2 * $macro_halo * $dbu)}]
  if {[$scene getOrient] ne "R0" || abs([$scene_box xMin] - [$core xMin] - $west_strip) > $corner_tolerance || [$core yMax] - [$scene_box yMax] > $corner_tolerance} {
    fail "u_scene is not in R0 in the west column"
  }
  set previous ""
  for {set index 0} {$index < 4} {incr index} {
    set channel [$block findInst u_channel$index]
    set box [$channel getBBox]
    if {[$channel getOrient] ne "R0"} {
      fail "u_channel$index is [$channel getOrient], not R0"
    }
    set spine [microns [expr {[$box xMin] - [$scene_box xMax]}]]
    if {$spine > 10.0} {
      fail [format "spine beside u_channel%d is %.2f um, above 10 um" $index $spine]
    }
    if {$previous ne ""} {
      set gap [microns [expr {[$box yMin] - [$previous yMax]}]]
      if {$gap < 0 || $gap > 10.0} {
        fail [format "u_channel%d is %.2f um above the one below, not 0 to 10 um" $index $gap]
      }
    }
    set previous $box
  }
}

# No standard cell inside a macro's halo
set halo [expr {round($macro_halo * $dbu)}]
foreach inst $macros {
  set box [$inst getBBox]
  set x0 [expr {[$box xMin] - $halo}]
  set y0 [expr {[$box yMin] - $halo}]
  set x1 [expr {[$box xMax] + $halo}]
  set y1 [expr {[$box yMax] + $halo}]
  set inside 0
  foreach cell $cells {
    set cell_box [$cell getBBox]
    if {[$cell_box xMax] > $x0 && [$cell_box xMin] < $x1 && [$cell_box yMax] > $y0 && [$cell_box yMin] < $y1} {
      incr inside
    }
  }
  if {$inside} {
    fail "$inside cells inside the keep-out of [$inst getName]"
  }
}

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

proc edge_of {box} {
  global die
  if {[$box xMin] == [$die xMin]} { return west }
  if {[$box xMax] == [$die xMax]} { return east }
  if {[$box yMin] == [$die yMin]} { return south }
  if {[$box yMax] == [$die yMax]} { return north }
  return inside
}

set expected_edge {}
foreach {edge patterns} $pin_sides($level) {
  foreach pattern $patterns {
    foreach bterm [$block getBTerms] {
      if {[string match $pattern [$bterm getName]] && ![dict exists $expected_edge [$bterm getName]]} {
        dict set expected_edge [$bterm getName] $edge
      }
    }
  }
}

set wrong 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  set pins [$bterm getBPins]
  if {![llength $pins]} {
    fail "port $name is not placed"
    continue
  }
  set box [lindex [[lindex $pins 0] getBoxes] 0]
  set edge [edge_of $box]
  set layer [[$box getTechLayer] getName]
  if {![dict exists $expected_edge $name]} {
    fail "port $name has no edge in the settings"
  } elseif {$edge ne [dict get $expected_edge $name]} {
    fail "port $name is on the $edge edge, not the [dict get $expected_edge $name]"
    incr wrong
  }
  set wanted [expr {$edge in {west east} ? $pin_layer_horizontal : $pin_layer_vertical}]
  if {$layer ne $wanted} {
    fail "port $name is on $layer, not $wanted"
  }
}

# ----------------------------------------------------------------------------
# Layers
# ----------------------------------------------------------------------------

set top_level [[$tech findLayer $top_routing_layer($level)] getRoutingLevel]
if {[lindex [split $signal_layers($level) -] 1] ne $top_routing_layer($level)} {
  fail "signal layers $signal_layers($level) do not end on $top_routing_layer($level)"
}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia]} {
        continue
      }
      set layer [$wire getTechLayer]
      if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] > $top_level && $level ne "rte_core"} {
        fail "supply wire of [$net getName] on [$layer getName], above $top_routing_layer($level)"
        break
      }
    }
  }
}
foreach net {VDD VSS} {
  set supply [$block findNet $net]
  if {$supply eq "NULL" || ![llength [$supply getBTerms]]} {
    fail "no supply pin for $net"
    continue
  }
  foreach bterm [$supply getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        set layer [[$box getTechLayer] getName]
        set wanted [expr {$level eq "rte_core" ? "M9" : "M6"}]
        if {$layer ne $wanted} {
          fail "supply pin of $net on $layer, not $wanted"
          break
        }
      }
    }
  }
}

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

# Scan inputs reached from a net through buffers and inverters
proc scan_loads {net} {
  set found {}
  set waiting [list $net]
  while {[llength $waiting]} {
    set net [lindex $waiting 0]
    set waiting [lrange $waiting 1 end]
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
        lappend found [list port [$bterm getName]]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[[$inst getMaster] isBlock] && [regexp {^scan_in\[(\d+)\]$} [[$iterm getMTerm] getName] -> chain]} {
        # A partition carries the chain through to its scan output
        set out [$inst findITerm scan_out\[$chain\]]
        if {[$out getNet] ne "NULL"} {
          lappend waiting [$out getNet]
        }
      } elseif {[regexp {^(BUF|INV|HB)} $master]} {
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            lappend waiting [$out getNet]
          }
        }
      } elseif {[[$iterm getMTerm] getName] eq "SI"} {
        lappend found [list flop $inst]
      }
    }
  }
  return $found
}

# An unused spare flop has every pin on its cluster's tie net and stays out
# of the chains; one that a change has taken into the logic must be in one
proc unused_spare {inst} {
  if {![string match spare_* [$inst getName]]} {
    return 0
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] || [$iterm isOutputSignal]} {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![regexp {^spare_[0-9]+_tie_lo$} [$net getName]]} {
        return 0
      }
    }
  }
  return 1
}

set scan_flops {}
foreach inst $cells {
  if {[string match SDFH* [[$inst getMaster] getName]] && ![unused_spare $inst]} {
    dict set scan_flops [$inst getName] 0
  }
}

set chain_count [expr {$level eq "rte_core" ? $scan_chains + 1 : $scan_chains}]
set lengths {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set port [$block findBTerm scan_in\[$chain\]]
  if {$port eq "NULL"} {
    fail "no port scan_in\[$chain\]"
    continue
  }
  set net [$port getNet]
  set length 0
  set ended ""
  while {1} {
    set loads [scan_loads $net]
    if {[llength $loads] != 1} {
      set names {}
      foreach load $loads {
        lappend names [expr {[lindex $load 0] eq "port" ? [lindex $load 1] : [[lindex $load 1] getName]}]
      }
      fail "chain $chain branches or breaks after $length flops, at [$net getName] ([join $names {, }])"
      break
    }
    lassign [lindex $loads 0] kind thing
    if {$kind eq "port"} {
      set ended $thing
      break
    }
    set name [$thing getName]
    if {[dict get $scan_flops $name]} {
      fail "chain $chain meets $name twice"
      break
    }
    dict set scan_flops $name [expr {$chain + 1}]
    incr length
    set net [[$thing findITerm QN] getNet]
  }
  if {$ended ne "" && $ended ne "scan_out\[$chain\]"} {
    fail "chain $chain ends on $ended"
  }
  lappend lengths $length
  puts "Scan chain $chain: $length flops"
}

set loose 0
dict for {name chain} $scan_flops {
  if {!$chain} {
    incr loose
  }
}
if {$loose} {
  fail "$loose scan flops are in no chain"
}
set core_lengths [lrange $lengths 0 [expr {$scan_chains - 1}]]
if {[llength $core_lengths] == $scan_chains} {
  set longest [tcl::mathfunc::max {*}$core_lengths]
  set shortest [tcl::mathfunc::min {*}$core_lengths]
  if {$longest - $shortest > max(1, $scan_balance * $longest)} {
    fail "core chains range from $shortest to $longest flops"
  }
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

if {[llength $failures]} {
  puts "FLOORPLAN CHECK FAIL: [llength $failures] failures"
  exit 1
}
puts "FLOORPLAN CHECK PASS"

# ============================================================================
# report_targets.tcl
# Floorplan, Vt and clock figures of one level
# ============================================================================

source flow/platform.tcl
source flow/settings.tcl

set level    $::env(LEVEL)
set database $::env(DATABASE)

if {![file exists $database]} {
  puts "TARGETS FAIL: $database not found"
  exit 1
}
read_db $database
if {[info exists ::env(DAMAGE)] && $::env(DAMAGE) ne ""} {
  source $::env(DAMAGE)
}

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc microns {value} {
  global dbu
  return [expr {double($value) / $dbu}]
}

proc figure {name value} {
  puts "FIGURE $name $value"
}

# ----------------------------------------------------------------------------
# Outline and area
# ----------------------------------------------------------------------------

set die  [$block getDieArea]
set core [$block getCoreArea]
figure die_width_um   [format %.3f [microns [$die dx]]]
figure die_height_um  [format %.3f [microns [$die dy]]]
figure core_area_um2  [format %.1f [expr {[microns [$core dx]] * [microns [$core dy]]}]]

# Cells, taps and macros count as used; fill and decap do not
set used       0.0
set block_area 0.0
set cells      0
set vt_count   [dict create L 0 R 0 SL 0]
set macros     {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name   [$master getName]
  if {[regexp {^(FILLER|DECAP)} $name]} {
    continue
  }
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  set used [expr {$used + $area}]
  if {[$master isBlock]} {
    lappend macros $inst
    if {[string match rte_* $name]} {
      set block_area [expr {$block_area + $area}]
    }
    continue
  }
  if {[string match TAPCELL* $name]} {
    continue
  }
  incr cells
  if {[regexp {_ASAP7_75t_(L|R|SL)$} $name -> vt]} {
    dict incr vt_count $vt
  }
}
figure used_area_um2      [format %.1f $used]
figure partition_area_um2 [format %.1f $block_area]
figure cells              $cells
dict for {vt count} $vt_count {
  figure cells_$vt $count
}

# ----------------------------------------------------------------------------
# Macros and partitions
# ----------------------------------------------------------------------------

foreach inst $macros {
  set box [$inst getBBox]
  puts [format "MACRO %s %s %s %.3f %.3f %.3f %.3f" [$inst getName] [[$inst getMaster] getName] [$inst getOrient] \
    [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}

# ----------------------------------------------------------------------------
# Pins and supply layers
# ----------------------------------------------------------------------------

proc edge_of {box} {
  global die
  if {[$box xMin] == [$die xMin]} { return west }
  if {[$box xMax] == [$die xMax]} { return east }
  if {[$box yMin] == [$die yMin]} { return south }
  if {[$box yMax] == [$die yMax]} { return north }
  return inside
}

foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set pins [$bterm getBPins]
  if {![llength $pins]} {
    puts "PIN [$bterm getName] unplaced -"
    continue
  }
  set box [lindex [[lindex $pins 0] getBoxes] 0]
  puts "PIN [$bterm getName] [edge_of $box] [[$box getTechLayer] getName]"
}

# Layers of supply straps and pins
set supply_layers {}
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia]} {
        set layer [[$wire getTechLayer] getName]
        if {$layer ni $supply_layers} {
          lappend supply_layers $layer
        }
      }
    }
  }
}
figure supply_layers [join [lsort $supply_layers] ,]

# Layers of signal wires, where the database is routed
set routed 0
set wire_layers {}
set decoder [odb::dbWireDecoder]
set path_codes [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT $odb::dbWireDecoder_VWIRE]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  incr routed
  $decoder begin $wire
  while {[set code [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$code in $path_codes} {
      dict set wire_layers [[$decoder getLayer] getName] 1
    } elseif {$code == $odb::dbWireDecoder_TECH_VIA} {
      dict set wire_layers [[[$decoder getTechVia] getTopLayer] getName] 1
    }
  }
}
figure routed_nets   $routed
figure signal_layers [join [lsort [dict keys $wire_layers]] ,]

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

# A built tree leaves few registers on the clock port's own net
proc tree_built {clock_port} {
  set bterm [[ord::get_db_block] findBTerm $clock_port]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    return -1
  }
  set direct 0
  foreach iterm [[$bterm getNet] getITerms] {
    if {[[$iterm getMTerm] getName] eq "CLK" && [regexp {^(SDFH|DFF|ASYNC)} [[[$iterm getInst] getMaster] getName]]} {
      incr direct
    }
  }
  return [expr {$direct < 8}]
}

set clocks [expr {$level eq "rte_core" ? {core_clk apb_pclk} : {core_clk}}]
set built [tree_built core_clk]
figure clock_tree $built
if {$built == 1} {
  source $platform_dir/liberty_suppressions.tcl
  foreach lib [concat [kit_libs SS $place_vts] $macro_libs] {
    read_liberty $lib
  }
  if {$level eq "rte_core"} {
    foreach lib $::env(PARTITION_LIBS) {
      read_liberty $lib
    }
  }
  set ::clock_tree_built 1
  read_sdc constraints/${level}_func.sdc
  source $platform_dir/setRC.tcl
  if {[info exists clock_wire_layer]} {
    set_wire_rc -clock -layer $clock_wire_layer
  }
  if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
    read_spef $::env(SPEF)
    figure parasitics extracted
  } else {
    estimate_parasitics -placement
    figure parasitics estimated
  }

  foreach clock $clocks {
    set latencies {}
    foreach pin [all_registers -clock $clock -clock_pins] {
      set arrival [get_property $pin arrival_max_rise]
      if {$arrival ne "" && $arrival ne "INF"} {
        lappend latencies $arrival
      }
    }
    if {![llength $latencies]} {
      figure ${clock}_sinks 0
      continue
    }
    set sum [tcl::mathop::+ {*}$latencies]
    figure ${clock}_sinks        [llength $latencies]
    figure ${clock}_latency_min  [format %.1f [tcl::mathfunc::min {*}$latencies]]
    figure ${clock}_latency_mean [format %.1f [expr {$sum / [llength $latencies]}]]
    figure ${clock}_latency_max  [format %.1f [tcl::mathfunc::max {*}$latencies]]
  }
}
puts "TARGETS DONE $level"

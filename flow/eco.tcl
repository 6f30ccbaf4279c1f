# ============================================================================
# eco.tcl
# Timing repair on the routed database from extracted parasitics
# ============================================================================

source flow/common.tcl

# Two rounds on the routed database: the first repairs within a margin, and
# the second mends what the first round's own route moved
set input  $::env(ECO_INPUT)
set output $::env(ECO_OUTPUT)
set trigger_ps [expr {$input eq "drt" ? 5.0 : 0.0}]

set corners {SS FF}
read_db $build_dir/$input.odb
read_corner_views $corners
set ::clock_tree_built 1
source $platform_dir/setRC.tcl

set block [ord::get_db_block]
set_routing_layers -signal $signal_layers($level) -clock $clock_layers($level)

foreach pattern $dont_use_cells {
  set_dont_use [get_lib_cells $pattern]
}

# ----------------------------------------------------------------------------
# Routed timing
# ----------------------------------------------------------------------------

exec env STAGE=$input openroad -no_init -exit flow/extract.tcl > $build_dir/extract_$input.log 2>@1
foreach corner $corners {
  read_spef -corner $corner $build_dir/$input.spef
}

read_sdc constraints/${level}_func.sdc
set report $build_dir/${output}_timing.txt
file delete $report
report_corner_slack $report $corners

foreach side {max min} {
  set worst($side) 0.0
  foreach corner $corners {
    set worst($side) [expr {min($worst($side), [sta::worst_slack_scene [sta::find_scene $corner] $side])}]
  }
}

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

# Only new and resized cells may move: the rest is locked around legalization
set placed {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    set master_of([$inst getName]) [[$inst getMaster] getName]
    lappend placed [$inst getName]
  }
}
set cell_count [llength [$block getInsts]]

global_route -start_incremental

# Clock pins over the slew target at TT: the cell that drives them takes the
# next drive strength of its kind, before any timing repair. Where it has
# none, the slow pins get a buffer of their own beside them, because the
# wire to them is too long for any driver.
proc next_drive {master} {
  global clock_buffers
  set index [lsearch -exact $clock_buffers $master]
  if {$index >= 0} {
    return [lindex $clock_buffers [expr {$index + 1}]]
  }
  if {[regexp {^ICGx(\d)_(ASAP7_75t_[A-Z]+)$} $master -> drive flavor] && $drive < 5} {
    return ICGx[expr {$drive + 1}]_$flavor
  }
  return ""
}

exec env STAGE=$input openroad -no_init -exit flow/clock_slew.tcl > $build_dir/clock_slew_$input.log 2>@1
foreach inst [$block getInsts] {
  set db_inst([string map {\\ {}} [$inst getName]]) $inst
}
set handle [open $build_dir/clock_slew_$input.txt]
set lines [split [read $handle] "\n"]
close $handle
set upsized 0
set split 0
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
foreach line $lines {
  if {$line eq "" || [string index $line 0] eq "#"} {
    continue
  }
  set pins [lassign $line name master slew count]
  if {![info exists db_inst($name)]} {
    error "ECO: clock driver $name not found"
  }
  set bigger [next_drive $master]
  if {$bigger ne ""} {
    $db_inst($name) swapMaster [[ord::get_db] findMaster $bigger]
    puts "ECO: $name $master -> $bigger for $slew ps at $count clock pins"
    incr upsized
    continue
  }
  set x 0.0
  set y 0.0
  foreach pin $pins {
    set location [$db_inst([file dirname $pin]) getLocation]
    set x [expr {$x + [lindex $location 0] / double($dbu) / [llength $pins]}]
    set y [expr {$y + [lindex $location 1] / double($dbu) / [llength $pins]}]
  }
  set net [get_nets -of_objects [get_pins [lindex $pins 0]]]
  insert_buffer -buffer_cell [lindex $clock_buffers 1] -net $net -load_pins [get_pins $pins] \
    -location [list $x $y] -buffer_name clock_slew_$split -net_name clock_slew_$split
  puts [format "ECO: %s (%s) at %.1f ps: %d clock pins moved to a buffer at (%.1f, %.1f)" $name $master $slew $count $x $y]
  incr split
}
puts "ECO: clock drivers upsized: $upsized, clock pins split off: $split"

# The scan enable is constant in the functional SDC, so its tree is repaired
# here with the case analysis lifted: slew with a margin below the cells'
# limit, and hold for the shift mode, where it switches
unset_case_analysis [get_ports scan_en]

# At the top the scan enable carries an input delay of each clock. The
# functional crossing exceptions would hide its hold to the other clock's
# flops, which the shift mode times, so they are narrowed to start at the
# registers, as the shift SDC has them
if {$level eq "rte_core"} {
  foreach {from to} {core_clk apb_pclk apb_pclk core_clk} {
    unset_path_exceptions -hold -from [get_clocks $from] -to [get_clocks $to]
    set_false_path -hold -from [all_registers -clock $from] -to [get_clocks $to]
  }
}

# The functional input delay would hold the scan enable to one core period,
# which leaves its hold repair no room. It switches only in shift mode, where
# the period is 10 ns, so its setup is left out while its tree is repaired.
# The second round repairs only what breaks the cells' slew limit.
set_false_path -setup -from [get_ports scan_en]
repair_design -slew_margin [expr {$input eq "drt" ? 20 : 0}]
foreach cell $hold_cells {
  unset_dont_use [get_lib_cells $cell]
}
repair_timing -hold -hold_margin 5
unset_path_exceptions -setup -from [get_ports scan_en]
set_case_analysis 0 [get_ports scan_en]

# At the top, flat timing reads hold on the partitions' outputs several ps
# worse than their views give, so the top keeps the flow's full hold margin
set eco_hold_margin [expr {$level eq "rte_core" ? $hold_margin : 5}]
if {$worst(max) < $trigger_ps * 1e-12} {
  repair_timing -setup -setup_margin 5 -repair_tns 100
}
if {$worst(min) < ($input eq "drt" ? $eco_hold_margin : 0) * 1e-12} {
  repair_timing -hold -hold_margin $eco_hold_margin
}
foreach cell $hold_cells {
  set_dont_use [get_lib_cells $cell]
}

# A routed level that needed nothing goes on unchanged
set resized 0
foreach name $placed {
  set inst [$block findInst $name]
  if {$inst eq "NULL" || $master_of($name) ne [[$inst getMaster] getName]} {
    incr resized
  }
}
if {$resized == 0 && [llength [$block getInsts]] == $cell_count} {
  puts "Routed timing met and nothing to repair: no change"
  global_route -end_incremental
  write_db $build_dir/$output.odb
  exit
}
puts "ECO: [expr {[llength [$block getInsts]] - $cell_count}] cells added, $resized changed"

set unchanged {}
foreach name $placed {
  set inst [$block findInst $name]
  if {$inst ne "NULL" && $master_of($name) eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend unchanged $inst
  }
}
detailed_placement
foreach inst $unchanged {
  $inst setPlacementStatus PLACED
}

# Nets on a new or resized cell lose their wires and are routed again
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![info exists master_of($name)] || $master_of($name) ne [[$inst getMaster] getName]} {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      set touched($name) 1
    }
  }
}
set changed 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {SIGNAL CLOCK} || [$net getWire] eq "NULL"} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {[info exists touched([[$iterm getInst] getName])]} {
      odb::dbWire_destroy [$net getWire]
      incr changed
      break
    }
  }
}
puts "Nets routed again: $changed"

# The first passes of an ECO route keep every routed net. A net whose M1 or
# M2 wire is split on a gcell line inside one of its own pins is entered by
# the worker on one side of that line through the split end, without an
# access point, and the route stops (DRT-1231). Such nets are routed again
set grid [$block getGCellGrid]
if {$grid eq "NULL"} {
  error "ECO: the routed database has no gcell grid"
}
set grid_x [$grid getGridX]
set grid_y [$grid getGridY]
if {[llength $grid_x] < 2 || [llength $grid_y] < 2} {
  error "ECO: the gcell grid could not be read"
}
foreach x $grid_x { set on_x($x) 1 }
foreach y $grid_y { set on_y($y) 1 }
set decoder [odb::dbWireDecoder]
set split 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {SIGNAL CLOCK} || [$net getWire] eq "NULL"} {
    continue
  }
  set boxes {}
  foreach iterm [$net getITerms] {
    set box [$iterm getBBox]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  $decoder begin [$net getWire]
  set hit 0
  while {!$hit} {
    set op [$decoder next]
    if {$op == $odb::dbWireDecoder_END_DECODE} {
      break
    }
    if {$op != $odb::dbWireDecoder_POINT && $op != $odb::dbWireDecoder_POINT_EXT} {
      continue
    }
    if {[[$decoder getLayer] getName] ni {M1 M2}} {
      continue
    }
    lassign [$decoder getPoint] x y
    if {![info exists on_x($x)] && ![info exists on_y($y)]} {
      continue
    }
    foreach box $boxes {
      lassign $box x0 y0 x1 y1
      if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
        set hit 1
        break
      }
    }
  }
  if {$hit} {
    odb::dbWire_destroy [$net getWire]
    incr split
  }
}
puts "Nets split on a gcell line inside their own pin, routed again: $split"

global_route -end_incremental
detailed_route \
  -output_drc $build_dir/${output}_drc.rpt \
  -droute_end_iter $route_end_iteration \
  -verbose 1
global_connect

write_db $build_dir/$output.odb

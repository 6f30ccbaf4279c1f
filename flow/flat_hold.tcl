# ============================================================================
# flat_hold.tcl
# Hold repair of the top's own registers against flat timing, on the routed
# database (rte_core, where FLAT_HOLD_ECO is yes)
# ============================================================================

source flow/common.tcl

# The top repairs hold on the partitions' timing views. Flat timing of the
# same layout, with the partitions' netlists and parasitics, reads the paths
# out of a partition up to about 9 ps worse at FF: the view's output arc
# holds the partition's own output wire, and its load, which the top's wire
# then repeats. Each of the top's endpoints that flat timing puts below the
# target gets a hold cell ahead of its pin: the smallest that lifts its
# slack on the views by the flat shortfall, while setup at SS keeps the floor.
#
# The round also holds the cells' slew limit on the extracted parasitics of
# its input: a driver whose pin, or a load of whose net, is over the limit
# takes the next drive strength of its kind. The routed ECO rounds repair
# slew with repair_design, which in the final revision's first build of
# release 1.1 left a BUFx2 that drives one bit of cfg_wdata to the four
# channels at 359 ps against 320 ps.
#
# One round from ECO_INPUT to ECO_OUTPUT. Rerouting a net that a new cell
# splits can move the arrival at the net's other loads: in its first build,
# one round left a sibling register of a repaired endpoint 2.9 ps short at FF
# in flat timing. The Makefile therefore runs rounds until one finds nothing
# below the target (at most FLAT_HOLD_ROUNDS); a round that finds nothing
# writes its input unchanged.
set input  $::env(ECO_INPUT)
set output $::env(ECO_OUTPUT)
set target_ps      5.0
set setup_floor_ps 20.0
set work_dir $build_dir/flat_hold/$output
set report   $build_dir/$output.txt
file delete -force $work_dir $report
file mkdir $work_dir

proc note {text} {
  global report
  set handle [open $report a]
  puts $handle $text
  close $handle
  puts $text
}

# ----------------------------------------------------------------------------
# Flat timing of the routed top
# ----------------------------------------------------------------------------

exec env STAGE=$input openroad -no_init -exit flow/extract.tcl > $build_dir/extract_$input.log 2>@1

set corners {SS FF}
read_db $build_dir/$input.odb
read_corner_views $corners
set ::clock_tree_built 1
source $platform_dir/setRC.tcl
set block [ord::get_db_block]

set physical_only {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[string match FILLER* [$master getName]] || [string match TAPCELL* [$master getName]]} {
      lappend physical_only [$master getName]
    }
  }
}
write_verilog -remove_cells $physical_only $work_dir/$input.v

# Each mode and corner in an sta session of its own, side by side
set sessions {}
foreach mode {func shift} {
  foreach corner {SS TT FF} {
    set prefix $work_dir/flat_${mode}_[string tolower $corner]
    set settings [list MODE=$mode CORNER=$corner OUT=$prefix PROPAGATED=1 DAMAGE= \
      TOP_NETLIST=$work_dir/$input.v TOP_SPEF=$build_dir/$input.spef \
      SCENE_NETLIST=build/rte_scene/final.v SCENE_SPEF=build/rte_scene/final.spef \
      CHANNEL_NETLIST=build/rte_channel/final.v CHANNEL_SPEF=build/rte_channel/final.spef \
      HOLD_LIST=$prefix.hold HOLD_TARGET=$target_ps]
    lappend sessions [open "|env $settings sta -no_init -no_splash -exit scripts/flat_timing.tcl >& $prefix.log" w] \
      $prefix "$mode [string tolower $corner]"
  }
}
set failed {}
foreach {pipe prefix name} $sessions {
  if {[catch {close $pipe} message]} {
    lappend failed "$name ($message)"
  }
}
if {[llength $failed]} {
  error "flat hold: sta failed in [join $failed {, }]"
}

# Worst slack of each endpoint below the target over every mode and corner
set worst [dict create]
foreach {pipe prefix name} $sessions {
  foreach file [list $prefix.hold $prefix.summary] {
    if {![file exists $file]} {
      error "flat hold: $file was not written"
    }
  }
  set handle [open $prefix.summary]
  set summary [read $handle]
  close $handle
  if {![regexp {\nunannotated\t(\d+)} $summary -> unannotated]} {
    error "flat hold: no count of unannotated drivers in $prefix.summary"
  }
  if {$unannotated != 0} {
    error "flat hold: $unannotated drivers without parasitics in $name"
  }
  set handle [open $prefix.hold]
  set lines [split [read $handle] "\n"]
  close $handle
  foreach line $lines {
    if {$line eq "" || [string index $line 0] eq "#"} {
      continue
    }
    if {[llength $line] != 2 || ![string is double -strict [lindex $line 1]]} {
      error "flat hold: unparsed line in $prefix.hold: $line"
    }
    lassign $line pin slack
    if {![dict exists $worst $pin] || $slack < [lindex [dict get $worst $pin] 0]} {
      dict set worst $pin [list $slack $name]
    }
  }
}

# The top's own register pins can take a cell; the partitions' endpoints and
# the top's ports are listed and left
set repair {}
set left {}
foreach pin [lsort [dict keys $worst]] {
  lassign [dict get $worst $pin] slack name
  if {[regexp {^u_(scene|channel\d)/} $pin] || [string first / $pin] < 0} {
    lappend left [list $pin $slack $name]
  } else {
    lappend repair [list $pin $slack $name]
  }
}
note "# Generated by flow/flat_hold.tcl from the $input layout"
note "Flat hold target $target_ps ps; setup floor at SS $setup_floor_ps ps"
note "Top endpoints below the target: [llength $repair]; partition endpoints and ports below it (left): [llength $left]"
foreach row $left {
  lassign $row pin slack name
  note [format "left     %-60s %7.1f ps (%s)" $pin $slack $name]
}

# ----------------------------------------------------------------------------
# Slew and hold cells on the views
# ----------------------------------------------------------------------------

foreach corner $corners {
  read_spef -corner $corner $build_dir/$input.spef
}
read_sdc constraints/rte_core_func.sdc
# The shift mode's scan inputs are timed too: the scan enable is left free
unset_case_analysis [get_ports scan_en]
set_routing_layers -signal $signal_layers($level) -clock $clock_layers($level)

# Pins over the slew limit, from the timer's own report
proc slew_violators {file} {
  report_check_types -max_slew -violators > $file
  set handle [open $file]
  set lines [split [read $handle] "\n"]
  close $handle
  set pins {}
  foreach line $lines {
    if {[string match *VIOLATED* $line]} {
      if {[llength $line] != 5 || ![string is double -strict [lindex $line 2]]} {
        error "flat hold: unparsed slew line: $line"
      }
      lappend pins [list [lindex $line 0] [lindex $line 1] [lindex $line 2]]
    }
  }
  return $pins
}

# Buffers and inverters by drive strength, for the next size of a driver
set drive_ladders {
  {BUFx2 BUFx3 BUFx4 BUFx4f BUFx5 BUFx6f BUFx8 BUFx10 BUFx12 BUFx12f BUFx16f BUFx24}
  {INVx1 INVx2 INVx3 INVx4 INVx5 INVx6 INVx8 INVx11 INVx13}
}
proc next_size {master} {
  global drive_ladders
  if {![regexp {^([A-Za-z0-9]+)_(ASAP7_75t_[A-Z]+)$} $master -> kind flavor]} {
    return ""
  }
  foreach ladder $drive_ladders {
    set index [lsearch -exact $ladder $kind]
    if {$index >= 0 && $index + 1 < [llength $ladder]} {
      set next [lindex $ladder [expr {$index + 1}]]_$flavor
      if {[[ord::get_db] findMaster $next] ne "NULL"} {
        return $next
      }
    }
  }
  return ""
}

# The incremental global route starts before the first change, so that it
# sees every resized cell's nets
set resized_insts {}
set incremental 0
for {set step 0} {$step < 6} {incr step} {
  set violators [slew_violators $work_dir/slew_$step.txt]
  if {![llength $violators]} {
    break
  }
  if {!$incremental} {
    global_route -start_incremental
    set incremental 1
  }
  set drivers {}
  foreach row $violators {
    lassign $row name limit slew
    set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
    if {$pin eq ""} {
      error "flat hold: slew pin $name not found"
    }
    set driver ""
    foreach other [get_pins -quiet -of_objects [get_nets -of_objects $pin]] {
      if {[get_property $other direction] eq "output"} {
        set driver $other
      }
    }
    if {$driver eq ""} {
      error "flat hold: no driver of $name"
    }
    set inst [[sta::sta_to_db_pin $driver] getInst]
    if {[regexp {^u_(scene|channel\d)$} [$inst getName]]} {
      error "flat hold: $name is over the slew limit behind partition pin [get_full_name $driver]"
    }
    dict set drivers [$inst getName] [list $inst $name $slew $limit]
  }
  dict for {name row} $drivers {
    lassign $row inst pin slew limit
    set master [[$inst getMaster] getName]
    set bigger [next_size $master]
    if {$bigger eq ""} {
      error "flat hold: $name ($master) drives $pin at $slew ps against $limit ps and has no larger size"
    }
    $inst swapMaster [[ord::get_db] findMaster $bigger]
    if {[lsearch -exact $resized_insts $inst] < 0} {
      lappend resized_insts $inst
    }
    note [format "slew     %-60s %7.1f ps against %.1f ps: %s %s -> %s" $pin $slew $limit $name $master $bigger]
  }
}
if {[llength [slew_violators $work_dir/slew_end.txt]]} {
  error "flat hold: pins stay over the slew limit after six steps ($work_dir/slew_end.txt)"
}

if {[llength $repair] == 0 && [llength $resized_insts] == 0} {
  note "Nothing to repair: no change"
  write_db $build_dir/$output.odb
  exit
}
foreach cell $hold_cells {
  unset_dont_use [get_lib_cells $cell]
}

proc view_slack {pin side scene} {
  set paths [find_timing_paths -to $pin -path_delay $side -scene $scene]
  if {[llength $paths] == 0} {
    error "flat hold: no $side path to [get_full_name $pin] at $scene on the views"
  }
  return [sta::time_sta_ui [[lindex $paths 0] slack]]
}

set placed {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    lappend placed $inst
  }
}

if {!$incremental} {
  global_route -start_incremental
}

set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set added 0
set new_insts {}
foreach row $repair {
  lassign $row name flat_slack where
  set pin [get_pins [string map {[ \\[ ] \\]} $name]]
  set before [view_slack $pin min FF]
  set need [expr {$target_ps - $flat_slack}]
  set net [get_nets -of_objects $pin]
  set iterm [sta::sta_to_db_pin $pin]
  set location [[$iterm getInst] getLocation]
  set x [expr {[lindex $location 0] / double($dbu)}]
  set y [expr {[lindex $location 1] / double($dbu)}]
  set cell_name ${output}_$added
  insert_buffer -buffer_cell [lindex $hold_cells 0] -net $net -load_pins $pin \
    -location [list $x $y] -buffer_name $cell_name -net_name net_$cell_name
  # insert_buffer appends a number to the name: the new cell is the driver of
  # the pin's net
  set inst NULL
  foreach other [[$iterm getNet] getITerms] {
    if {[$other isOutputSignal] && [string match $cell_name* [[$other getInst] getName]]} {
      set inst [$other getInst]
    }
  }
  if {$inst eq "NULL"} {
    error "flat hold: $cell_name was not inserted ahead of $name"
  }
  incr added
  lappend new_insts $inst
  # The next hold cell while the views gain less than the flat shortfall, as
  # long as setup at SS keeps the floor
  set chosen ""
  foreach master $hold_cells {
    $inst swapMaster [[ord::get_db] findMaster $master]
    set after [view_slack $pin min FF]
    set setup [view_slack $pin max SS]
    if {$setup < $setup_floor_ps} {
      if {$chosen eq ""} {
        error [format "flat hold: %s leaves %s %.1f ps of setup at SS" $master $name $setup]
      }
      $inst swapMaster [[ord::get_db] findMaster $chosen]
      lassign $kept after setup
      break
    }
    set chosen $master
    set kept [list $after $setup]
    if {$after - $before >= $need} {
      break
    }
  }
  if {$after - $before < $need} {
    note [format "short    %-60s flat %6.1f ps, views %6.1f -> %6.1f ps with %s: %.1f of %.1f ps gained" \
      $name $flat_slack $before $after $chosen [expr {$after - $before}] $need]
  }
  note [format "repair   %-60s flat %6.1f ps (%s), views FF %6.1f -> %6.1f ps, setup SS %6.1f ps: %s" \
    $name $flat_slack $where $before $after $setup $chosen]
}
foreach cell $hold_cells {
  set_dont_use [get_lib_cells $cell]
}
note "Hold cells added: $added"

# ----------------------------------------------------------------------------
# Legalization and routing of the touched nets
# ----------------------------------------------------------------------------

# Only the new and resized cells move
foreach inst $placed {
  if {[lsearch -exact $resized_insts $inst] < 0} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst $placed {
  $inst setPlacementStatus PLACED
}

set changed 0
foreach inst [concat $new_insts $resized_insts] {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr changed
    }
  }
}
note "Nets routed again: $changed"

# As in the routed ECO (flow/eco.tcl): a net whose M1 or M2 wire is split on
# a gcell line inside one of its own pins is entered without an access point
# and stops the route (DRT-1231); such nets are routed again
set grid [$block getGCellGrid]
if {$grid eq "NULL"} {
  error "flat hold: the routed database has no gcell grid"
}
foreach x [$grid getGridX] { set on_x($x) 1 }
foreach y [$grid getGridY] { set on_y($y) 1 }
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
    if {($op != $odb::dbWireDecoder_POINT && $op != $odb::dbWireDecoder_POINT_EXT)
        || [[$decoder getLayer] getName] ni {M1 M2}} {
      continue
    }
    lassign [$decoder getPoint] x y
    if {[info exists on_x($x)] || [info exists on_y($y)]} {
      foreach box $boxes {
        lassign $box x0 y0 x1 y1
        if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
          set hit 1
          break
        }
      }
    }
  }
  if {$hit} {
    odb::dbWire_destroy [$net getWire]
    incr split
  }
}
note "Nets split on a gcell line inside their own pin, routed again: $split"

global_route -end_incremental
detailed_route \
  -output_drc $build_dir/${output}_drc.rpt \
  -droute_end_iter $route_end_iteration \
  -verbose 1
global_connect

write_db $build_dir/$output.odb

# ============================================================================
# eco.tcl
# Timing repair on the routed database from extracted parasitics
# ============================================================================

source flow/common.tcl

set corners {SS FF}
read_stage drt $corners

set block [ord::get_db_block]
set_routing_layers -signal $signal_layers($level) -clock $clock_layers($level)

foreach pattern $dont_use_cells {
  set_dont_use [get_lib_cells $pattern]
}

# ----------------------------------------------------------------------------
# Routed timing
# ----------------------------------------------------------------------------

exec env STAGE=drt openroad -no_init -exit flow/extract.tcl > $build_dir/extract_drt.log 2>@1
foreach corner $corners {
  read_spef -corner $corner $build_dir/drt.spef
}

set report $build_dir/eco_timing.txt
file delete $report
report_corner_slack $report $corners

set worst 0.0
foreach corner $corners {
  set scene [sta::find_scene $corner]
  foreach side {max min} {
    set worst [expr {min($worst, [sta::worst_slack_scene $scene $side])}]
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

# The scan enable is constant in the functional SDC, so its tree is repaired
# here with the case analysis lifted: slew with a margin below the cells'
# limit, and hold for the shift mode, where it switches
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin 20
foreach cell $hold_cells {
  unset_dont_use [get_lib_cells $cell]
}
repair_timing -hold -hold_margin 5
set_case_analysis 0 [get_ports scan_en]

if {$worst < 0.0} {
  repair_timing -setup -setup_margin 0 -repair_tns 100
  repair_timing -hold -hold_margin 0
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
  write_db $build_dir/eco.odb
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

global_route -end_incremental
detailed_route \
  -output_drc $build_dir/eco_drc.rpt \
  -droute_end_iter $route_end_iteration \
  -verbose 1
global_connect

write_db $build_dir/eco.odb

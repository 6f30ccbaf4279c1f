# ============================================================================
# handoff_spares.tcl
# Spare-cell map of one level
# ============================================================================

source flow/platform.tcl

set level    $::env(LEVEL)
set csv_file $::env(CSV)
set_thread_count $::env(NUM_CORES)

proc give_up {message} {
  puts "SPARE MAP FAIL: $message"
  exit 1
}

read_db $::env(DATABASE)
set block [ord::get_db_block]
if {[$block getName] ne $level} {
  give_up "the database holds [$block getName], not $level"
}
set dbu [$block getDbUnitsPerMicron]

# Every spare with its place, and whether it is still unused: a spare whose
# output drives a net has been taken by a change
set rows {}
set kinds [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match spare_* $name]} {
    continue
  }
  set master [[$inst getMaster] getName]
  if {[$inst getPlacementStatus] ni {PLACED FIRM LOCKED FIXED}} {
    give_up "$name is not placed"
  }
  set used 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && ![string match tie* [regsub {^spare_[0-9]+_} $name ""]]} {
      set used 1
    }
  }
  set box [$inst getBBox]
  lappend rows [list $name $master [format %.4f [expr {double([$box xMin]) / $dbu}]] \
    [format %.4f [expr {double([$box yMin]) / $dbu}]] [$inst getOrient] [expr {$used ? "used" : "free"}]]
  dict incr kinds [regsub {^spare_[0-9]+_} $name ""]
}
if {![llength $rows]} {
  give_up "no spare cells in $level"
}

set handle [open $csv_file w]
puts $handle "# Spare cells of $level, from its final database (flow/handoff_spares.tcl)"
puts $handle "instance,master,x_um,y_um,orientation,level,state"
foreach row [lsort -index 0 $rows] {
  lassign $row name master x y orient state
  puts $handle "$name,$master,$x,$y,$orient,$level,$state"
}
close $handle
puts "SPARE MAP PASS: [llength $rows] spare cells of $level ([join [lmap {kind count} $kinds {format %s=%d $kind $count}] {, }])"

# ============================================================================
# metal_check.tcl
# Router's rules around a metal-only change's nets
# ============================================================================

# A session of its own, since the router's check in the routing session
# reads its own view of the wiring, where the held nets are special and their
# corner spacing goes unchecked. Run on the start (no ALLOWED), it gives the
# markers that the signed-off start has in the same box; run on the change,
# every marker that a touched net takes part in and that the start does not
# have at the same place is a miss, and becomes a blockage for the next route.
source flow/common.tcl

read_db $::env(DATABASE)
set block [ord::get_db_block]
set report $::env(REPORT)

set handle [open $build_dir/metal_touched.txt]
set touched [split [string trim [read $handle]] "\n"]
close $handle

# The box of every pin of the touched nets that the database has, with a
# margin
set margin 2000
set x1 1e12
set y1 1e12
set x2 -1e12
set y2 -1e12
foreach name $touched {
  set is_touched($name) 1
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    continue
  }
  foreach iterm [$net getITerms] {
    set box [$iterm getBBox]
    set x1 [expr {min($x1, [$box xMin] - $margin)}]
    set y1 [expr {min($y1, [$box yMin] - $margin)}]
    set x2 [expr {max($x2, [$box xMax] + $margin)}]
    set y2 [expr {max($y2, [$box yMax] + $margin)}]
  }
}
drt::check_drc -box [list [expr {int($x1)}] [expr {int($y1)}] [expr {int($x2)}] [expr {int($y2)}]] \
  -output_file $report -marker_name metal

proc markers {file} {
  set handle [open $file]
  set lines [split [read $handle] "\n"]
  close $handle
  set found {}
  for {set index 0} {$index < [llength $lines]} {incr index} {
    if {[regexp {^violation type: (.*)$} [lindex $lines $index] -> kind] &&
        [regexp {bbox = \((\S+), (\S+)\) - \((\S+), (\S+)\) on Layer (\S+)} [lindex $lines [expr {$index + 2}]] \
          -> bx1 by1 bx2 by2 layer]} {
      lappend found [list $kind [regexp -all -inline {net:\S+} [lindex $lines [expr {$index + 1}]]] \
        $layer $bx1 $by1 $bx2 $by2]
    }
  }
  return $found
}

set found [markers $report]
if {![info exists ::env(ALLOWED)]} {
  puts "metal check: [llength $found] markers in the start, of kinds [lsort -unique [lmap marker $found {lindex $marker 0}]]"
  exit
}

foreach marker [markers $::env(ALLOWED)] {
  lassign $marker kind sources layer bx1 by1 bx2 by2
  set allowed([list $kind $layer $bx1 $by1 $bx2 $by2]) 1
}
set units [$block getDbUnitsPerMicron]
set bloat 40
set misses 0
set handle [open $::env(BLOCKAGES_OUT) w]
foreach marker $found {
  lassign $marker kind sources layer bx1 by1 bx2 by2
  set ours 0
  foreach source $sources {
    if {[info exists is_touched([string range $source 4 end])]} {
      set ours 1
    }
  }
  if {!$ours || [info exists allowed([list $kind $layer $bx1 $by1 $bx2 $by2])]} {
    continue
  }
  puts "metal check: $kind on $layer at ($bx1, $by1) between [lmap source $sources {string range $source 4 end}]"
  puts $handle [format "%s %d %d %d %d" $layer [expr {round($bx1 * $units) - $bloat}] [expr {round($by1 * $units) - $bloat}] \
    [expr {round($bx2 * $units) + $bloat}] [expr {round($by2 * $units) + $bloat}]]
  incr misses
}
close $handle
puts "metal check: [llength $found] markers in the box, $misses misses on the change's nets"

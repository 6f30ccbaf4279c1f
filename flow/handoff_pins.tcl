# ============================================================================
# handoff_pins.tcl
# Outline and pin definition of one level
# ============================================================================

source flow/platform.tcl

set level    $::env(LEVEL)
set def_file $::env(DEF)
set csv_file $::env(CSV)
set_thread_count $::env(NUM_CORES)

proc give_up {message} {
  puts "PIN DEFINITION FAIL: $message"
  exit 1
}

read_db $::env(DATABASE)
set block [ord::get_db_block]
if {[$block getName] ne $level} {
  give_up "the database holds [$block getName], not $level"
}
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

proc microns {value} {
  global dbu
  return [format %.4f [expr {double($value) / $dbu}]]
}

# A shape on exactly one die edge is a pin of that edge; supply straps over
# the block touch none
proc edge_of {box} {
  global die
  set edges {}
  if {[$box xMin] == [$die xMin]} { lappend edges west }
  if {[$box xMax] == [$die xMax]} { lappend edges east }
  if {[$box yMin] == [$die yMin]} { lappend edges south }
  if {[$box yMax] == [$die yMax]} { lappend edges north }
  return [expr {[llength $edges] == 1 ? $edges : "none"}]
}

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

set terms {}
foreach term [$block getBTerms] {
  dict set terms [$term getName] $term
}
if {![dict size $terms]} {
  give_up "$level has no pins"
}

set def [open $def_file w]
set csv [open $csv_file w]
puts $def "VERSION 5.8 ;"
puts $def "DIVIDERCHAR \"/\" ;"
puts $def "BUSBITCHARS \"\[\]\" ;"
puts $def "DESIGN $level ;"
puts $def "UNITS DISTANCE MICRONS $dbu ;"
puts $def "DIEAREA ( [$die xMin] [$die yMin] ) ( [$die xMax] [$die yMax] ) ;"
puts $def "PINS [dict size $terms] ;"
puts $csv "port,direction,use,edge,layer,x_um,y_um,width_um,height_um"

set shape_count 0
set edge_count [dict create]
foreach name [lsort -dictionary [dict keys $terms]] {
  set term      [dict get $terms $name]
  set direction [$term getIoType]
  set use       [$term getSigType]
  set special   [expr {$use in {POWER GROUND} ? " + SPECIAL" : ""}]
  if {![llength [$term getBPins]]} {
    give_up "port $name has no pin shape"
  }
  puts $def "    - $name + NET [[$term getNet] getName]$special + DIRECTION $direction + USE $use"

  foreach pin [$term getBPins] {
    set status [$pin getPlacementStatus]
    if {$status ni {PLACED FIXED COVER FIRM}} {
      give_up "port $name has an unplaced pin ($status)"
    }
    if {$status eq "FIRM"} {
      set status FIXED
    }

    # Shapes are written against the centre of the pin's bounding box
    set bounds [$pin getBBox]
    set origin_x [expr {([$bounds xMin] + [$bounds xMax]) / 2}]
    set origin_y [expr {([$bounds yMin] + [$bounds yMax]) / 2}]
    puts $def "      + PORT"
    foreach box [$pin getBoxes] {
      set layer [[$box getTechLayer] getName]
      puts $def [format "        + LAYER %s ( %d %d ) ( %d %d )" $layer \
        [expr {[$box xMin] - $origin_x}] [expr {[$box yMin] - $origin_y}] \
        [expr {[$box xMax] - $origin_x}] [expr {[$box yMax] - $origin_y}]]
      set edge [edge_of $box]
      puts $csv [join [list $name [string tolower $direction] [string tolower $use] $edge $layer \
        [microns [expr {([$box xMin] + [$box xMax]) / 2.0}]] \
        [microns [expr {([$box yMin] + [$box yMax]) / 2.0}]] \
        [microns [$box getDX]] [microns [$box getDY]]] ","]
      dict incr edge_count "$edge $layer"
      incr shape_count
    }
    puts $def "        + $status ( $origin_x $origin_y ) N ;"
  }
}
puts $def "END PINS"
puts $def "END DESIGN"
close $def
close $csv

# ----------------------------------------------------------------------------
# Read back
# ----------------------------------------------------------------------------

if {[info exists ::env(DAMAGE)] && $::env(DAMAGE) ne ""} {
  source $::env(DAMAGE)
}

# A second database reads the DEF with the kit's technology only, so a pin
# that needs anything more fails here rather than at the chip
set check_db [odb::dbDatabase_create]
odb::read_lef $check_db $tech_lef
set chip [odb::read_def [$check_db getTech] $def_file]
if {$chip eq "NULL" || $chip eq ""} {
  give_up "$def_file does not read back"
}
set copy [$chip getBlock]
set copy_die [$copy getDieArea]
foreach side {xMin yMin xMax yMax} {
  if {[$copy_die $side] != [$die $side]} {
    give_up "die $side reads back as [$copy_die $side], not [$die $side]"
  }
}
set copy_shapes 0
foreach term [$copy getBTerms] {
  set original [dict get $terms [$term getName]]
  set found {}
  foreach pin [$term getBPins] {
    foreach box [$pin getBoxes] {
      lappend found [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      incr copy_shapes
    }
  }
  set expected {}
  foreach pin [$original getBPins] {
    foreach box [$pin getBoxes] {
      lappend expected [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  if {[lsort $found] ne [lsort $expected]} {
    give_up "port [$term getName] reads back with other shapes"
  }
}
if {[llength [$copy getBTerms]] != [dict size $terms] || $copy_shapes != $shape_count} {
  give_up "$def_file reads back with [llength [$copy getBTerms]] ports and $copy_shapes shapes"
}

# ----------------------------------------------------------------------------
# Summary
# ----------------------------------------------------------------------------

puts [format "%-12s %s x %s um" die [microns [$die dx]] [microns [$die dy]]]
puts [format "%-12s %d ports, %d shapes" pins [dict size $terms] $shape_count]
dict for {key count} $edge_count {
  puts [format "%-12s %5d" $key $count]
}
puts "PIN DEFINITION PASS: $def_file and $csv_file"

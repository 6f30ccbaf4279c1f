# ============================================================================
# freeze_floorplan.tcl
# Frozen outline, pins and macros of one level
# ============================================================================

source flow/common.tcl

set database    $::env(DATABASE)
set frozen_file flow/frozen/$level.tcl

proc refuse {message} {
  puts "FREEZE FAIL: $message"
  exit 1
}

if {![file exists $database]} {
  refuse "$database not found"
}
read_db $database
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc box_of {box} {
  return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# Rows of text with every column as wide as its widest entry
proc aligned {rows} {
  set widths {}
  foreach row $rows {
    for {set column 0} {$column < [llength $row]} {incr column} {
      set width [string length [lindex $row $column]]
      if {$column >= [llength $widths]} {
        lappend widths $width
      } elseif {$width > [lindex $widths $column]} {
        lset widths $column $width
      }
    }
  }
  set lines {}
  foreach row $rows {
    set fields {}
    for {set column 0} {$column < [llength $row]} {incr column} {
      set value [lindex $row $column]
      if {[string is integer -strict $value]} {
        lappend fields [format %*s [lindex $widths $column] $value]
      } else {
        lappend fields [format %-*s [lindex $widths $column] $value]
      }
    }
    lappend lines "  \{[string trimright [join $fields {  }]]\}"
  }
  return [join $lines \n]
}

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

set die  [box_of [$block getDieArea]]
set core [box_of [$block getCoreArea]]

set sites {}
foreach row [$block getRows] {
  dict set sites [[$row getSite] getName] 1
}
if {[dict size $sites] != 1} {
  refuse "rows use [dict size $sites] sites ([dict keys $sites]), not one"
}
set site [lindex [dict keys $sites] 0]

# ----------------------------------------------------------------------------
# Macros and partitions
# ----------------------------------------------------------------------------

set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  if {[$inst getPlacementStatus] ni {PLACED FIRM LOCKED COVER}} {
    refuse "[$inst getName] is not placed"
  }
  lassign [$inst getLocation] x y
  lappend macros [list [$inst getName] [[$inst getMaster] getName] $x $y [$inst getOrient]]
}
if {![llength $macros]} {
  refuse "no macro or partition instance in $database"
}
set macros [lsort -dictionary -index 0 $macros]

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

# Supply pins are left out, because the grid stage draws them
lassign $die die_x0 die_y0 die_x1 die_y1
set edge_order {west 0 east 1 south 2 north 3}
set pins {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  set shapes {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend shapes $box
    }
  }
  if {[llength $shapes] != 1} {
    refuse "port $name has [llength $shapes] pin shapes, not one"
  }
  set box [lindex $shapes 0]
  lassign [box_of $box] x0 y0 x1 y1
  if {$x0 == $die_x0} {
    set edge west
    set along $y0
  } elseif {$x1 == $die_x1} {
    set edge east
    set along $y0
  } elseif {$y0 == $die_y0} {
    set edge south
    set along $x0
  } elseif {$y1 == $die_y1} {
    set edge north
    set along $x0
  } else {
    refuse "port $name is not on the die boundary"
  }
  lappend pins [list [dict get $edge_order $edge] $along $name [[$box getTechLayer] getName] $x0 $y0 $x1 $y1 $edge]
}
if {![llength $pins]} {
  refuse "no signal pin in $database"
}

# Edge by edge, in order along each edge
set pins [lsort -dictionary -index 2 $pins]
set pins [lsort -integer -index 1 $pins]
set pins [lsort -integer -index 0 $pins]
set pin_rows {}
foreach pin $pins {
  lappend pin_rows [lrange $pin 2 end]
}

# ----------------------------------------------------------------------------
# Frozen file
# ----------------------------------------------------------------------------

set rule [string repeat = 76]
set section [string repeat - 76]
file mkdir [file dirname $frozen_file]
set handle [open $frozen_file w]
puts $handle "# $rule
# [file tail $frozen_file]
# Floorplan generated from the signed-off base database by scripts/freeze_floorplan.tcl
# $rule

# Coordinates are in database units. make freeze writes this file again from
# the level's final database, so edits by hand are lost.

# $section
# Outline
# $section

set frozen_dbu  $dbu
set frozen_site $site
set frozen_die  {$die}
set frozen_core {$core}

# $section
# Macros and partitions
# $section

# Instance, master, lower-left corner, orientation
set frozen_macros {
[aligned $macros]
}

# $section
# Pins
# $section

# Port, layer, rectangle, edge
set frozen_pins {
[aligned $pin_rows]
}"
close $handle

puts [format "Froze %s: die %s, core %s, %d macros, %d pins" $level $die $core [llength $macros] [llength $pins]]

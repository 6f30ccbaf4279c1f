# ============================================================================
# compare_layouts.tcl
# Outline, pins and macro placement of two layouts
# ============================================================================

set failures 0

proc fail {message} {
  global failures
  incr failures
  puts "FAIL $message"
}

proc verdict {} {
  global failures
  if {$failures} {
    puts "LAYOUT COMPARISON FAIL"
    exit 1
  }
  puts "LAYOUT COMPARISON PASS"
  exit 0
}

foreach variable {REFERENCE LAYOUT} {
  if {![info exists ::env($variable)] || $::env($variable) eq ""} {
    fail "read: $variable names no database"
    verdict
  }
}
set reference $::env(REFERENCE)
set layout    $::env(LAYOUT)
set supply_pins [expr {[info exists ::env(SUPPLY_PINS)] && $::env(SUPPLY_PINS) eq "1"}]

# ----------------------------------------------------------------------------
# Layout summary
# ----------------------------------------------------------------------------

proc box_of {box} {
  return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc edge_of {die box} {
  lassign $die die_x0 die_y0 die_x1 die_y1
  lassign $box x0 y0 x1 y1
  if {$x0 == $die_x0} { return west }
  if {$x1 == $die_x1} { return east }
  if {$y0 == $die_y0} { return south }
  if {$y1 == $die_y1} { return north }
  return inside
}

# Outline, pin shapes by port and macros by instance, in database units
proc summary {block} {
  set die [box_of [$block getDieArea]]
  set pins   {}
  set supply {}
  foreach bterm [$block getBTerms] {
    set shapes {}
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        set rectangle [box_of $box]
        lappend shapes [list [[$box getTechLayer] getName] {*}$rectangle [edge_of $die $rectangle]]
      }
    }
    if {[$bterm getSigType] in {POWER GROUND}} {
      dict set supply [$bterm getName] [lsort $shapes]
    } else {
      dict set pins [$bterm getName] [lsort $shapes]
    }
  }
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      dict set macros [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    }
  }
  return [dict create \
    dbu    [$block getDbUnitsPerMicron] \
    die    $die \
    core   [box_of [$block getCoreArea]] \
    pins   $pins \
    supply $supply \
    macros $macros]
}

# ----------------------------------------------------------------------------
# Databases
# ----------------------------------------------------------------------------

# The reference goes into a database of its own, and the layout into the
# session's, where a damage script finds it
foreach path [list $reference $layout] {
  if {![file isfile $path]} {
    fail "read: $path not found"
  }
}
if {$failures} {
  verdict
}

set reference_db [odb::dbDatabase_create]
if {[catch {odb::read_db $reference_db $reference} message] || [$reference_db getChip] eq "NULL"} {
  fail "read: $reference is not a readable database ($message)"
  verdict
}
set expected [summary [[$reference_db getChip] getBlock]]

if {[catch {read_db $layout} message] || [ord::get_db_block] eq "NULL"} {
  fail "read: $layout is not a readable database ($message)"
  verdict
}
if {[info exists ::env(DAMAGE)] && $::env(DAMAGE) ne ""} {
  source $::env(DAMAGE)
}
set found [summary [ord::get_db_block]]

puts "Reference $reference"
puts "Layout    $layout"

# ----------------------------------------------------------------------------
# Comparison
# ----------------------------------------------------------------------------

set dbu [dict get $expected dbu]
if {[dict get $found dbu] != $dbu} {
  fail "units: [dict get $found dbu] per um, reference [dict get $expected dbu]"
  verdict
}

proc microns {values} {
  global dbu
  set text {}
  foreach value $values {
    if {[string is integer -strict $value]} {
      lappend text [format %.3f [expr {double($value) / $dbu}]]
    } else {
      lappend text $value
    }
  }
  return [join $text]
}

proc shapes_text {shapes} {
  if {![llength $shapes]} {
    return "no shape"
  }
  set text {}
  foreach shape $shapes {
    lappend text [microns $shape]
  }
  return [join $text {; }]
}

# Items of one class by name; an item missing on either side differs too
proc compare_items {class singular expected found format} {
  set names [lsort -unique -dictionary [concat [dict keys $expected] [dict keys $found]]]
  set differ 0
  foreach name $names {
    if {![dict exists $found $name]} {
      fail "$singular $name: only in the reference"
    } elseif {![dict exists $expected $name]} {
      fail "$singular $name: not in the reference"
    } elseif {![llength [dict get $found $name]] || ![llength [dict get $expected $name]] ||
              [dict get $found $name] ne [dict get $expected $name]} {
      fail "$singular $name: [$format [dict get $found $name]], reference [$format [dict get $expected $name]]"
    } else {
      continue
    }
    incr differ
  }
  if {![llength $names]} {
    fail "$class: none in either layout"
  } elseif {![dict size $expected] || ![dict size $found]} {
    fail "$class: none in [expr {[dict size $expected] ? {the layout} : {the reference}}]"
  } elseif {!$differ} {
    puts "PASS $class ([llength $names])"
  }
}

foreach item {die core} {
  if {[dict get $found $item] ne [dict get $expected $item]} {
    fail "outline: $item [microns [dict get $found $item]], reference [microns [dict get $expected $item]]"
  }
}
if {[dict get $found die] eq [dict get $expected die] && [dict get $found core] eq [dict get $expected core]} {
  puts "PASS outline ([microns [dict get $found die]] die, [microns [dict get $found core]] core)"
}

compare_items pins pin [dict get $expected pins] [dict get $found pins] shapes_text
compare_items macros macro [dict get $expected macros] [dict get $found macros] microns

# The grid stage draws the supply pins, so a floorplan has none
if {$supply_pins} {
  compare_items "supply pins" "supply pin" [dict get $expected supply] [dict get $found supply] shapes_text
}

verdict

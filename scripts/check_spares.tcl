# ============================================================================
# check_spares.tcl
# Spare cells of one level's database against the rule of the specification
# (Spare cells): every cluster whole, on its rule's cells, gates and tie
# dont_touch, the flop free, every unused cell's inputs on the cluster's tie
# net; with each cluster's spread after legalization and the clusters in each
# strip of rows
#
#   LEVEL=... DATABASE=... OUT=... [DAMAGE=...] openroad -exit scripts/check_spares.tcl
# ============================================================================

source flow/platform.tcl

set level $::env(LEVEL)
set out   $::env(OUT)
set_thread_count 1

set failures {}
proc fail {message} {
  global failures
  lappend failures $message
}

read_db $::env(DATABASE)
set block [ord::get_db_block]
if {[$block getName] ne $level} {
  puts "SPARE CHECK FAIL: the database holds [$block getName], not $level"
  exit 1
}
if {[info exists ::env(DAMAGE)]} {
  source $::env(DAMAGE)
}
set dbu [$block getDbUnitsPerMicron]

# The rule's cells of one cluster, by kind (flow/spares.tcl)
set rule {
  inv1 INVx1_ASAP7_75t_L  inv4 INVx4_ASAP7_75t_L  buf2 BUFx2_ASAP7_75t_L  buf4 BUFx4_ASAP7_75t_L
  nand2 NAND2x1_ASAP7_75t_L  nor2 NOR2x1_ASAP7_75t_L  aoi21 AOI21x1_ASAP7_75t_L
  oai21 OAI21x1_ASAP7_75t_L  xor2 XOR2x1_ASAP7_75t_L  xnor2 XNOR2x1_ASAP7_75t_L
  mux2 AO22x1_ASAP7_75t_L  flop SDFHx1_ASAP7_75t_L  tie TIELOx1_ASAP7_75t_L
}

# Spares by cluster
set clusters [dict create]
set area 0.0
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE CORE_TIEHIGH CORE_TIELOW} && ![string match TAPCELL* [$master getName]]} {
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  }
  if {![regexp {^(spare_[0-9]+)_([a-z0-9]+)$} [$inst getName] -> cluster kind]} {
    continue
  }
  dict set clusters $cluster $kind $inst
  set area [expr {$area + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
}
if {![dict size $clusters]} {
  puts "SPARE CHECK FAIL: no spare cells in $level"
  exit 1
}

# Each cluster against the rule
set used {}
set spreads {}
set points {}
dict for {cluster cells} $clusters {
  foreach {kind master_name} $rule {
    if {![dict exists $cells $kind]} {
      fail "$cluster has no $kind"
    }
  }
  dict for {kind inst} $cells {
    if {![dict exists $rule $kind]} {
      fail "$cluster has a cell of unknown kind $kind"
      continue
    }
    set master_name [[$inst getMaster] getName]
    if {$master_name ne [dict get $rule $kind]} {
      fail "[$inst getName] is $master_name, not [dict get $rule $kind]"
    }
    if {[$inst getPlacementStatus] ni {PLACED FIRM LOCKED FIXED}} {
      fail "[$inst getName] is not placed"
    }
    set touch [$inst isDoNotTouch]
    if {$kind eq "flop" && $touch} {
      fail "[$inst getName] is dont_touch, which stops the tree builder"
    } elseif {$kind ne "flop" && !$touch} {
      fail "[$inst getName] is not dont_touch"
    }
    if {$kind eq "tie"} {
      continue
    }
    # An input off the tie net marks a cell that a change has taken, and a
    # taken cell must have left the tie net on every input
    set tied 0
    set free 0
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
        continue
      }
      if {[$iterm isInputSignal] || [[$iterm getMTerm] getSigType] eq "CLOCK"} {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getName] eq "${cluster}_tie_lo"} {
          incr tied
        } else {
          incr free
        }
      }
    }
    if {$free} {
      lappend used [$inst getName]
      if {$tied} {
        fail "[$inst getName] is used but keeps $tied inputs on ${cluster}_tie_lo"
      }
    }
  }

  # Spread: the farthest cell of the cluster from its tie cell, in um
  if {[dict exists $cells tie]} {
    lassign [[dict get $cells tie] getLocation] tx ty
    set spread 0.0
    dict for {kind inst} $cells {
      lassign [$inst getLocation] x y
      set spread [expr {max($spread, hypot($x - $tx, $y - $ty) / $dbu)}]
    }
    lappend spreads [list $cluster $spread]
    lappend points [list $cluster $tx $ty]
  }
}

# Strips: the level's rows grouped by their horizontal extent into vertically
# contiguous runs, each with the clusters whose tie cell stands on it
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set spans {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend spans [list [$box xMin] [$box xMax] [$box yMin]]
}
set spans [lsort -integer -index 2 [lsort -integer -index 0 $spans]]
set strips {}
foreach span $spans {
  lassign $span x0 x1 y
  set joined 0
  for {set index 0} {$index < [llength $strips]} {incr index} {
    lassign [lindex $strips $index] sx0 sx1 sy0 sy1
    if {$sx0 == $x0 && $sx1 == $x1 && $sy1 == $y} {
      lset strips $index [list $sx0 $sx1 $sy0 [expr {$y + $row_height}]]
      set joined 1
      break
    }
  }
  if {!$joined} {
    lappend strips [list $x0 $x1 $y [expr {$y + $row_height}]]
  }
}

# The cluster's row length, against which a strip is wide enough to hold one
set cluster_width 0
foreach {kind master_name} $rule {
  incr cluster_width [[[ord::get_db] findMaster $master_name] getWidth]
}

set strip_rows {}
set uncovered 0
foreach strip $strips {
  lassign $strip x0 x1 y0 y1
  set count 0
  foreach point $points {
    lassign $point cluster x y
    if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
      incr count
    }
  }
  set wide [expr {$x1 - $x0 >= $cluster_width}]
  if {$wide && !$count} {
    incr uncovered
  }
  lappend strip_rows [format "%9.2f %9.2f %9.2f %9.2f %8.2f %8s %8d" \
    [expr {double($x0) / $dbu}] [expr {double($x1) / $dbu}] [expr {double($y0) / $dbu}] \
    [expr {double($y1) / $dbu}] [expr {double($x1 - $x0) / $dbu}] [expr {$wide ? "yes" : "no"}] $count]
}

# Report
set worst [lindex [lsort -real -decreasing -index 1 $spreads] 0]
set handle [open $out w]
puts $handle "# Generated by scripts/check_spares.tcl from $::env(DATABASE)"
puts $handle [format "%-32s %10d" clusters [dict size $clusters]]
puts $handle [format "%-32s %10d" cells [tcl::mathop::+ {*}[lmap {c cells} $clusters {dict size $cells}]]]
puts $handle [format "%-32s %10.2f" area_um2 $area]
puts $handle [format "%-32s %10.2f" cell_area_um2 $cell_area]
puts $handle [format "%-32s %10.2f" area_pct_of_cells [expr {100.0 * $area / $cell_area}]]
puts $handle [format "%-32s %10d" used_cells [llength $used]]
puts $handle [format "%-32s %10d" free_cells [expr {[tcl::mathop::+ {*}[lmap {c cells} $clusters {dict size $cells}]] - [dict size $clusters] - [llength $used]}]]
puts $handle [format "%-32s %10.2f  (%s)" worst_spread_um [lindex $worst 1] [lindex $worst 0]]
puts $handle [format "%-32s %10.2f" cluster_row_length_um [expr {double($cluster_width) / $dbu}]]
puts $handle [format "%-32s %10d" strips [llength $strips]]
puts $handle [format "%-32s %10d" wide_strips_without_cluster $uncovered]
puts $handle ""
puts $handle [format "%9s %9s %9s %9s %8s %8s %8s" x0_um x1_um y0_um y1_um width wide clusters]
foreach row $strip_rows {
  puts $handle $row
}
if {[llength $used]} {
  puts $handle ""
  puts $handle "Used spare cells: [join $used {, }]"
}
puts $handle ""
foreach failure $failures {
  puts $handle "FAIL  $failure"
}
set verdict [expr {[llength $failures] ? "SPARE CHECK FAIL" : "SPARE CHECK PASS"}]
puts $handle "$verdict: $level"
close $handle
set handle [open $out]
puts [read $handle]
close $handle
exit [expr {[llength $failures] ? 1 : 0}]

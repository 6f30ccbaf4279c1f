# ============================================================================
# balance.tcl
# Top clock taps and partition branches to one mean arrival
# ============================================================================

# Each partition's own mean clock arrival, measured on its routed layout
# when its views are written
proc partition_mean {level corner} {
  set handle [open build/$level/${level}_clock_[string tolower $corner].txt]
  set text [read $handle]
  close $handle
  if {![regexp {mean_arrival_ps\s+([0-9.]+)} $text -> mean]} {
    error "No mean clock arrival in build/$level/${level}_clock_[string tolower $corner].txt"
  }
  return $mean
}

set inside [dict create]
foreach partition {rte_scene rte_channel} {
  foreach corner {SS FF} {
    dict set inside $corner $partition [partition_mean $partition $corner]
  }
}

# ----------------------------------------------------------------------------
# Partition branches
# ----------------------------------------------------------------------------

# The partitions left the clock net before the tree was built. The scene's
# clock pin lies beside the port and gets a buffer of its own. The channels
# hang on the two feeds of their branch tree, and each can take steps of
# its own between its feed and its pin.
proc pin_point_um {iterm} {
  global dbu
  return [lmap value [pin_point $iterm] {expr {$value / double($dbu)}}]
}

set scene_pin [[$block findInst u_scene] findITerm core_clk]
$scene_pin connect $feed_net
lassign [pin_point_um $scene_pin] x y
insert_buffer -buffer_cell $clock_root_buffer -net [get_nets [$feed_net getName]] \
  -load_pins [get_pins u_scene/core_clk] -location [list $x [expr {$y - 2.0}]] \
  -buffer_name clock_branch_u_scene -net_name net_clock_branch_u_scene

foreach index {0 1 2 3} {
  [[$block findInst u_channel$index] findITerm core_clk] connect [lindex $channel_feed_nets [expr {$index / 2}]]
}

# ----------------------------------------------------------------------------
# Arrivals
# ----------------------------------------------------------------------------

set ::clock_tree_built 1
read_sdc constraints/${level}_func.sdc
set_propagated_clock [all_clocks]

proc pin_arrival_ps {pin corner} {
  set vertex [lindex [[sta::find_pin $pin] vertices] 0]
  return [expr {[dict get [::clock_arrival::at_vertex $vertex rise] core_clk $corner] * 1e12}]
}

# The tap above a register, found up its clock path
proc tap_of {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 40} {incr depth} {
    # The builder parts a tap's registers from its clock gates on a net of
    # its own, named after the tap's net
    if {[regexp {^net_clock_tap_([a-z]+[0-9]?)(_regs)?$} [$net getName] -> tap]} {
      return $tap
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set next [$driver findITerm CLK]
    if {$next eq "NULL"} {
      set next [$driver findITerm A]
    }
    if {$next eq "NULL"} {
      return ""
    }
    set net [$next getNet]
  }
  return ""
}

# Mean arrival of each tap's registers and of all the top's registers, at
# each corner
proc tap_arrivals {} {
  estimate_parasitics -placement
  set sums   [dict create]
  set counts [dict create]
  set totals [dict create SS 0.0 FF 0.0]
  set count  0
  dict for {pin corners} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] core_clk] {
    set tap [tap_of [sta::sta_to_db_inst [$pin instance]]]
    if {$tap eq ""} {
      error "Register [get_full_name [$pin instance]] hangs below no clock tap"
    }
    foreach corner {SS FF} {
      set time [expr {[dict get $corners $corner] * 1e12}]
      dict set sums $corner $tap [expr {([dict exists $sums $corner $tap] ? [dict get $sums $corner $tap] : 0.0) + $time}]
      dict set totals $corner [expr {[dict get $totals $corner] + $time}]
    }
    dict incr counts $tap
    incr count
  }
  set means [dict create]
  foreach corner {SS FF} {
    dict set means $corner [dict map {tap sum} [dict get $sums $corner] {expr {$sum / [dict get $counts $tap]}}]
  }
  set own [dict map {corner total} $totals {expr {$total / $count}}]
  return [list $own $means $counts]
}

# Each partition's mean against the top's at one corner
proc partition_leads {own corner} {
  global inside block
  set rows {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[dict exists $inside $corner $master]} {
      set arrival [pin_arrival_ps [$inst getName]/core_clk $corner]
      set mean    [dict get $inside $corner $master]
      lappend rows [list [$inst getName] $arrival $mean [expr {$arrival + $mean - $own}]]
    }
  }
  return $rows
}

# A step buffer between a net and one of its loads
set step_buffer BUFx4_ASAP7_75t_L
set added 0
proc add_step {load_pin} {
  global step_buffer added block dbu
  lassign [split $load_pin /] inst_name pin_name
  set iterm [[$block findInst $inst_name] findITerm $pin_name]
  lassign [pin_point_um $iterm] x y
  insert_buffer -buffer_cell $step_buffer -net [get_nets [[$iterm getNet] getName]] -load_pins [get_pins $load_pin] \
    -location [list $x $y] -buffer_name clock_step_$added -net_name net_clock_step_$added
  incr added
}

# ----------------------------------------------------------------------------
# Taps to the latest tap
# ----------------------------------------------------------------------------

# A step adds about one buffer's delay. Each round gives one step to every
# tap that still lies more than half a step before the tap that was latest
# at the start, so no tap passes it by more than half a step and the rounds
# end.
set tolerance 15.0
set half_step 8.0
lassign [tap_arrivals] own means counts
set target [tcl::mathfunc::max {*}[dict values [dict get $means SS]]]
for {set round 0} {1} {incr round} {
  set early {}
  dict for {tap mean} [dict get $means SS] {
    if {$mean < $target - $half_step} {
      lappend early $tap
    }
  }
  puts [format "Clock taps at SS: mean %.1f ps, target %.1f ps, early: %s" [dict get $own SS] $target $early]
  if {![llength $early]} {
    break
  }
  if {$round == 12} {
    error "Clock taps [join $early {, }] still early after 12 steps"
  }
  foreach tap $early {
    add_step clock_tap_$tap/A
  }
  lassign [tap_arrivals] own means counts
}

# ----------------------------------------------------------------------------
# Partitions to the top's mean
# ----------------------------------------------------------------------------

# An early partition gets a step on its own branch. One that is late by more
# than the tolerance delays the top's whole trunk instead, ahead of its root.
# A partition late by less is left there: a trunk step makes every partition
# early by a whole step, and stepping them back returns them to the same
# leads, so a lead between half a step and the tolerance would cycle.
for {set round 0} {1} {incr round} {
  lassign [tap_arrivals] own means counts
  set rows [partition_leads [dict get $own SS] SS]
  set late  [tcl::mathfunc::max {*}[lmap row $rows {lindex $row 3}]]
  set early [tcl::mathfunc::min {*}[lmap row $rows {lindex $row 3}]]
  puts [format "Clock balance: top registers %.1f ps, partition registers %+.1f to %+.1f ps from them" [dict get $own SS] $early $late]
  if {$round == 20} {
    break
  }
  if {$late > $tolerance} {
    add_step clock_trunk_root/A
    continue
  }
  set stepped 0
  foreach row $rows {
    lassign $row name arrival mean lead
    if {$lead < -$half_step} {
      add_step $name/core_clk
      set stepped 1
    }
  }
  if {!$stepped} {
    break
  }
}

set handle [open $build_dir/cts_balance.txt w]
puts $handle "# Generated by flow/balance.tcl"
puts $handle [format "%-14s %10s %10s %10s" tap registers SS_ps FF_ps]
dict for {tap mean} [dict get $means SS] {
  puts $handle [format "%-14s %10d %10.1f %10.1f" $tap [dict get $counts $tap] $mean [dict get $means FF $tap]]
}
puts $handle [format "%-14s %10s %10.1f %10.1f" "all" "" [dict get $own SS] [dict get $own FF]]
foreach corner {SS FF} {
  puts $handle ""
  puts $handle [format "%-14s %10s %10s %10s   at %s" instance pin_ps inside_ps lead_ps $corner]
  foreach row [partition_leads [dict get $own $corner] $corner] {
    puts $handle [format "%-14s %10.1f %10.1f %+10.1f" {*}$row]
  }
}
puts $handle "step buffers: $added"
close $handle

if {$late > $tolerance || $early < -$tolerance} {
  error "Partition clock branches not balanced within $tolerance ps"
}

# ----------------------------------------------------------------------------
# Core reset synchronizer
# ----------------------------------------------------------------------------

# Sign-off holds every register on a port path within 5% of the period of
# the mean arrival of the top's registers. The synchronizer of core_rst_n
# hangs on the APB tap's ungated branch, ahead of the gated registers behind
# the same tap, and estimates before routing misjudge its lead by tens of ps.
# Each of its two registers therefore takes one step in both revisions,
# standing in for the clock gate that the gated registers see.
set synchronizer {}
foreach inst [$block getInsts] {
  if {[string match u_reset.u_core_sync.* [$inst getName]] && [$inst findITerm CLK] ne "NULL"} {
    lappend synchronizer [$inst getName]
  }
}
if {[llength $synchronizer] != 2} {
  error "Core reset synchronizer: [llength $synchronizer] registers found, two expected"
}
foreach name [lsort $synchronizer] {
  add_step $name/CLK
}
puts "Core reset synchronizer: one step ahead of each of [join [lsort $synchronizer] {, }]"

# ----------------------------------------------------------------------------
# Scan enable into the partitions
# ----------------------------------------------------------------------------

source flow/scan_enable.tcl

# ============================================================================
# balance.tcl
# Partition clock branches against the top's register tree
# ============================================================================

# Each partition's view gives its internal insertion delay as the late
# clock-tree path of its clock pin
proc view_insertion {file} {
  set text [read [set handle [open $file]]]
  close $handle
  if {![regexp {max_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([0-9.]+)"\)} $text -> delay]} {
    error "No clock tree path in $file"
  }
  return $delay
}

set insertion [dict create]
foreach partition {rte_scene rte_channel} {
  dict set insertion $partition [view_insertion build/$partition/${partition}_ss.lib]
}

# ----------------------------------------------------------------------------
# One branch a partition
# ----------------------------------------------------------------------------

# The partitions left the clock net before the tree was built. Each now gets
# a buffer of its own beside its clock pin, fed from the clock port, so that
# its arrival can be set without moving the top's registers.
proc net_loads {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend pins [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    }
  }
  return $pins
}

# insert_buffer numbers the nets it makes, so the new net is found from a load
proc first_load {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return $iterm
    }
  }
  error "Net [$net getName] has no load"
}

# The tree builder gives registers and clock gates trees of their own below
# the port, so the top's delay goes in ahead of everything it built
set port_net [[$block findBTerm core_clk] getNet]
set load     [first_load $port_net]
insert_buffer -buffer_cell $clock_root_buffer -net [get_nets [$port_net getName]] -load_pins [net_loads $port_net] \
  -buffer_name clock_top_tree -net_name clock_top_tree
set top_net [$load getNet]

foreach name $partition_clock_insts {
  set iterm [[$block findInst $name] findITerm core_clk]
  $iterm connect $port_net
  # The buffer stands 2 um out from the edge that carries the pin
  lassign [pin_centre $iterm] x y
  set box [[$block findInst $name] getBBox]
  set offsets [list [expr {$x - [$box xMin]}] [expr {[$box xMax] - $x}] [expr {$y - [$box yMin]}] [expr {[$box yMax] - $y}]]
  set edge [lsearch -exact $offsets [tcl::mathfunc::min {*}$offsets]]
  set x [expr {$x / double($dbu) + [lindex {-2.0 2.0 0.0 0.0} $edge]}]
  set y [expr {$y / double($dbu) + [lindex {0.0 0.0 -2.0 2.0} $edge]}]
  insert_buffer -buffer_cell $clock_root_buffer -net [get_nets [$port_net getName]] \
    -load_pins [get_pins $name/core_clk] -location [list $x $y] \
    -buffer_name clock_branch_$name -net_name clock_branch_$name
}
repair_clock_nets

proc driving_net {inst_name pin} {
  global block
  return [[[$block findInst $inst_name] findITerm $pin] getNet]
}

# ----------------------------------------------------------------------------
# Arrivals
# ----------------------------------------------------------------------------

set ::clock_tree_built 1
read_sdc constraints/${level}_func.sdc
set_propagated_clock [all_clocks]

proc pin_arrival_ps {pin} {
  set vertex [lindex [[sta::find_pin $pin] vertices] 0]
  return [expr {[dict get [::clock_arrival::at_vertex $vertex rise] core_clk SS] * 1e12}]
}

# Mean arrival at the top's own registers, and each partition's lead on it
proc arrivals {} {
  global insertion block
  estimate_parasitics -placement
  set own 0.0
  set count 0
  dict for {pin corners} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] core_clk] {
    set own [expr {$own + [dict get $corners SS] * 1e12}]
    incr count
  }
  set own [expr {$own / $count}]
  set rows {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[dict exists $insertion $master]} {
      set arrival [pin_arrival_ps [$inst getName]/core_clk]
      set inside  [dict get $insertion $master]
      lappend rows [list [$inst getName] $arrival $inside [expr {$arrival + $inside - $own}]]
    }
  }
  return [list $own $rows]
}

# ----------------------------------------------------------------------------
# Balance
# ----------------------------------------------------------------------------

# A partition whose registers see the edge early gets one buffer more on its
# own branch. If any sees it late, the top's register tree is delayed as a
# whole instead, ahead of its root.
set step_buffer BUFx4_ASAP7_75t_L
set tolerance   15.0
set added       0
for {set round 0} {$round < 80} {incr round} {
  lassign [arrivals] own rows
  set late  [tcl::mathfunc::max {*}[lmap row $rows {lindex $row 3}]]
  set early [tcl::mathfunc::min {*}[lmap row $rows {lindex $row 3}]]
  puts [format "Clock balance: top registers %.1f ps, partition registers %+.1f to %+.1f ps from them" $own $early $late]
  if {$late > $tolerance} {
    set load [first_load $top_net]
    insert_buffer -buffer_cell $step_buffer -net [get_nets [$top_net getName]] -load_pins [net_loads $top_net] \
      -buffer_name clock_balance_$added -net_name clock_balance_$added
    set top_net [$load getNet]
    incr added
    continue
  }
  if {$early > -$tolerance} {
    break
  }
  foreach row $rows {
    lassign $row name arrival inside lead
    if {$lead < -$tolerance} {
      set net [driving_net $name core_clk]
      insert_buffer -buffer_cell $step_buffer -net [get_nets [$net getName]] -load_pins [get_pins $name/core_clk] \
        -buffer_name clock_balance_$added -net_name clock_balance_$added
      incr added
    }
  }
}

set handle [open $build_dir/cts_balance.txt w]
puts $handle "# Generated by flow/balance.tcl"
puts $handle [format "%-12s %10s %10s %10s" instance pin_ps inside_ps lead_ps]
foreach row $rows {
  puts $handle [format "%-12s %10.1f %10.1f %+10.1f" {*}$row]
}
puts $handle [format "%-12s %10.1f" "top registers" $own]
puts $handle "balance buffers: $added"
close $handle

if {$late > $tolerance || $early < -$tolerance} {
  error "Partition clock branches not balanced within $tolerance ps"
}

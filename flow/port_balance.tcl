# ============================================================================
# port_balance.tcl
# The top's port registers to the mean clock arrival of its registers
# ============================================================================

# Sign-off holds every register on a port path within 5% of the period
# (47.05 ps) of the mean clock arrival at the top's registers, at every
# corner. The tree builder spreads the top's registers over about 180 ps:
# the output alignment registers in the east strip come early and the reset
# synchronizers late. Early port registers get a clock buffer of their own
# and then step buffers ahead of it, so that the other registers of their
# leaf stay where they are; a late port register gets a group buffer of its
# own fed from higher up its tree. An edit that leaves a register further
# out is undone. Sourced by cts.tcl at the top, with the clock tree built
# and repaired and the SDC read.

# Left out for now: in run 12 the tree step stopped twice on a segmentation
# fault in the timer at eight threads after these edits (once before and
# once after the hold repair), though single runs of the same edits on a
# saved tree at one and four threads did not. Set to 1 to try it.
set port_balance_enabled 0
if {!$port_balance_enabled} {
  puts "Port balance: left out"
  return
}

set port_tolerance_ps 15.0
set port_step_buffer  BUFx4_ASAP7_75t_L
if {![info exists port_rounds]} { set port_rounds 16 }

# Names of the core_clk registers that start or end a path at a data port.
# The scan enable and test mode are held constant in every mode but shift,
# and the clocks carry no data. Found once: the edits below move no register.
proc port_registers {registers} {
  global port_register_names
  if {![info exists port_register_names]} {
    set skip {core_clk apb_pclk scan_en test_mode}
    set port_register_names {}
    global block
    foreach bterm [$block getBTerms] {
      # Supply ports have no timing graph to trace
      set name [$bterm getName]
      if {[$bterm getSigType] in {POWER GROUND} || $name in $skip} {
        continue
      }
      set port [get_ports $name]
      if {[get_property $port direction] eq "input"} {
        set pins [get_fanout -from $port -endpoints_only -flat]
      } else {
        set pins [get_fanin -to $port -startpoints_only -flat]
      }
      foreach pin $pins {
        # Ports among them have no cell
        if {[catch {get_cells -of_objects $pin} cell] || $cell eq ""} {
          continue
        }
        set inst [[sta::sta_to_db_inst $cell] getName]
        if {[dict exists $registers $inst]} {
          dict set port_register_names $inst 1
        }
      }
    }
    if {![dict size $port_register_names]} {
      error "No port register found"
    }
  }
  set found {}
  foreach inst [dict keys $port_register_names] {
    dict set found $inst [dict get $registers $inst]
  }
  return $found
}

# The means and {register {corner deviation_ps}} for the port registers
proc port_deviations {} {
  global block
  estimate_parasitics -placement
  set latencies [dict get [::clock_arrival::latencies [::clock_arrival::macros]] core_clk]
  set sums {}
  set registers {}
  dict for {pin corners} $latencies {
    dict set registers [[sta::sta_to_db_inst [$pin instance]] getName] $corners
    dict for {corner time} $corners {
      if {![dict exists $sums $corner]} {
        dict set sums $corner 0.0
      }
      dict set sums $corner [expr {[dict get $sums $corner] + $time}]
    }
  }
  set count [dict size $latencies]
  set means [dict map {corner sum} $sums {expr {$sum / $count * 1e12}}]
  set deviations {}
  dict for {inst corners} [port_registers $registers] {
    dict set deviations $inst [dict map {corner time} $corners {expr {$time * 1e12 - [dict get $means $corner]}}]
  }

  return [list $means $deviations]
}

# Leaf driver of a register's clock pin and the pin that feeds that driver
proc leaf_driver {inst_name} {
  global block
  set net [[[$block findInst $inst_name] findITerm CLK] getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
      foreach name {A CLK} {
        set input [$driver findITerm $name]
        if {$input ne "NULL" && $input ne ""} {
          return [list $driver $input $net]
        }
      }
    }
  }
  return {}
}

# Where a clock net's buffers begin: the first driver up the tree that is no
# buffer (a clock gate), or the port. A register may only move to a leaf with
# the same origin, or it would change its gating.
proc clock_origin {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return port
    }
    if {![string match BUF* [[$driver getMaster] getName]]} {
      return [$driver getName]
    }
    set net [[$driver findITerm A] getNet]
  }
  error "Clock net [$net getName] has no origin within 64 buffers"
}

# A new clock buffer between a net and some of its loads. Register names
# keep the netlist's escapes in the database, so this is done there.
proc clock_buffer_before {master_name parent_net iterms x y name} {
  global block
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] $name]
  set net  [odb::dbNet_create $block $name]
  $net setSigType CLOCK
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $net
  }
  [$inst findITerm A] connect $parent_net
  [$inst findITerm Y] connect $net
  $inst setLocation [expr {int($x)}] [expr {int($y)}]
  $inst setPlacementStatus PLACED
  return $inst
}

proc worst_abs {corners} {
  return [tcl::mathfunc::max {*}[lmap value [dict values $corners] {expr {abs($value)}}]]
}

# Undo one buffer: its loads go back to the net they came from, and the
# buffer and the net it drove are removed
proc clock_buffer_undo {name old_net_name} {
  global block
  set buffer [$block findInst $name]
  set driven [[$buffer findITerm Y] getNet]
  set old_net [$block findNet $old_net_name]
  foreach iterm [$driven getITerms] {
    if {[$iterm getInst] ne $buffer} {
      $iterm disconnect
      $iterm connect $old_net
    }
  }
  # Through the timer, which drops the parasitics and graph of both; the
  # database's own destroy leaves them behind
  delete_instance $name
  delete_net [$driven getName]
}

# Early port registers of a tree leaf get a group buffer of their own, which
# drives only them; a group that is still early gets a step buffer ahead of
# its group buffer, unless that would make its latest register late. A late
# port register gets a group buffer of its own, fed from the net up its tree
# that brings it nearest the mean.
set port_group_buffer [lindex $clock_buffers 1]
set port_patch_um     20.0
set port_reach_um     25.0
# Delay of a group buffer with a few loads, by corner, from the tree step
set port_group_delay_ps {SS 28.0 TT 20.0 FF 16.0}
set port_lifted {}
set port_frozen {}
set port_edits  {}
set port_added 0
set port_moved 0
set port_undone 0
for {set round 0} {$round <= $port_rounds} {incr round} {
  lassign [port_deviations] means deviations

  # Each edit of the last round stays only if none of its registers came
  # out beyond the tolerance and further from the mean than before; those of
  # an edit that is undone are left alone from then on
  set undone 0
  foreach edit $port_edits {
    lassign $edit name old_net members
    set worse 0
    foreach inst $members {
      set now [worst_abs [dict get $deviations $inst]]
      if {$now > $port_tolerance_ps && $now > [worst_abs [dict get $previous $inst]] + 2.0} {
        set worse 1
      }
    }
    if {$worse} {
      clock_buffer_undo $name $old_net
      foreach inst $members {
        dict set port_frozen $inst 1
      }
      incr undone
    }
  }
  set port_edits {}
  if {$undone} {
    incr port_undone $undone
    lassign [port_deviations] means deviations
  }
  set previous $deviations
  set early_nets {}
  set late_registers {}
  set worst_early 0.0
  set worst_late  0.0
  set earliest -
  set latest_register -
  dict for {inst corners} $deviations {
    set low  [tcl::mathfunc::min {*}[dict values $corners]]
    set high [tcl::mathfunc::max {*}[dict values $corners]]
    if {$low < $worst_early} {
      set worst_early $low
      set earliest $inst
    }
    if {$high > $worst_late} {
      set worst_late $high
      set latest_register $inst
    }
    set net [[[$block findInst $inst] findITerm CLK] getNet]
    if {[dict exists $port_frozen $inst]} {
      continue
    }
    if {$low < -$port_tolerance_ps} {
      dict lappend early_nets [$net getName] [list $inst $low $high]
    } elseif {$high > $port_tolerance_ps} {
      lappend late_registers $inst
    }
  }
  puts [format "Port balance round %d: %d port registers, %+.1f (%s) to %+.1f (%s) ps from the mean (%s)" \
    $round [dict size $deviations] $worst_early $earliest $worst_late $latest_register \
    [join [dict values [dict map {corner mean} $means {format "%s %.1f" $corner $mean}]] ", "]]
  if {$latest_register ne "-"} {
    set net [[[$block findInst $latest_register] findITerm CLK] getNet]
    lassign [leaf_driver $latest_register] driver
    puts [format "  latest on %s, driven by %s, %d pins" [$net getName] \
      [expr {$driver eq "" ? "-" : [$driver getName]}] [llength [$net getITerms]]]
  }
  if {$round == $port_rounds} {
    break
  }

  set edits 0
  dict for {net_name entries} $early_nets {
    lassign [leaf_driver [lindex $entries 0 0]] driver input net
    if {[string match clock_port_group_* [$driver getName]]} {
      # The whole group moves: step only while its latest register stays
      # well inside the tolerance
      set latest -1e9
      set members {}
      foreach iterm [$net getITerms] {
        set name [[$iterm getInst] getName]
        if {[dict exists $deviations $name]} {
          set latest [expr {max($latest, [tcl::mathfunc::max {*}[dict values [dict get $deviations $name]]])}]
          lappend members $name
        }
      }
      if {$latest > $port_tolerance_ps / 3.0 || [llength [lmap name $members {
            expr {[dict exists $port_frozen $name] ? $name : [continue]}}]]} {
        continue
      }
      lassign [pin_centre $input] x y
      set parent [[$input getNet] getName]
      clock_buffer_before $port_step_buffer [$input getNet] [list $input] $x $y clock_port_step_$port_added
      lappend port_edits [list clock_port_step_$port_added $parent $members]
      incr port_added
      incr edits
    } else {
      # One group for each patch of the leaf, so that a group buffer's wires
      # stay short
      set patches {}
      foreach entry $entries {
        set iterm [[$block findInst [lindex $entry 0]] findITerm CLK]
        lassign [pin_centre $iterm] x y
        set patch [expr {int($x / ($port_patch_um * $dbu))}],[expr {int($y / ($port_patch_um * $dbu))}]
        dict lappend patches $patch [list $iterm $x $y]
      }
      dict for {patch members} $patches {
        set iterms {}
        set sum_x 0.0
        set sum_y 0.0
        foreach member $members {
          lassign $member iterm x y
          lappend iterms $iterm
          set sum_x [expr {$sum_x + $x}]
          set sum_y [expr {$sum_y + $y}]
        }
        set count [llength $iterms]
        clock_buffer_before $port_group_buffer $net $iterms [expr {$sum_x / $count}] [expr {$sum_y / $count}] \
          clock_port_group_$port_added
        lappend port_edits [list clock_port_group_$port_added [$net getName] \
          [lmap iterm $iterms {[$iterm getInst] getName}]]
        incr port_added
        incr edits
      }
    }
  }

  # A late register is lifted once: of the buffers up its tree that stand
  # within reach of it, the one whose input, with a group buffer's delay
  # added, comes nearest the mean shares that input with a group buffer of
  # the register's own
  foreach inst $late_registers {
    if {[dict exists $port_lifted $inst]} {
      continue
    }
    set clock_pin [[$block findInst $inst] findITerm CLK]
    lassign [pin_centre $clock_pin] x y
    lassign [leaf_driver $inst] driver input
    set target ""
    set best 1e9
    while {$driver ne "" && [string match BUF* [[$driver getMaster] getName]]} {
      # A net whose wires end far away would bring a long wire of its own
      lassign [pin_centre $input] driver_x driver_y
      if {(abs($driver_x - $x) + abs($driver_y - $y)) / double($dbu) > $port_reach_um} {
        break
      }
      set arrival [::clock_arrival::at_vertex [lindex [[sta::find_pin [$driver getName]/A] vertices] 0] rise]
      set predicted [dict map {corner time} [dict get $arrival core_clk] {
        expr {$time * 1e12 + [dict get $port_group_delay_ps $corner] - [dict get $means $corner]}
      }]
      set score [tcl::mathfunc::max {*}[lmap value [dict values $predicted] {expr {abs($value)}}]]
      if {$score < $best} {
        set best $score
        set target [$input getNet]
      }
      lassign [list "" ""] next_driver next_input
      foreach iterm [[$input getNet] getITerms] {
        if {[$iterm isOutputSignal]} {
          set next_driver [$iterm getInst]
          set next_input  [$next_driver findITerm A]
        }
      }
      lassign [list $next_driver $next_input] driver input
    }
    set now [tcl::mathfunc::max {*}[dict values [dict get $deviations $inst]]]
    if {$target eq "" || $best >= $now - 5.0} {
      puts "Port balance: $inst is late and no buffer up its tree brings it nearer the mean"
      continue
    }
    set old_net [[$clock_pin getNet] getName]
    clock_buffer_before $port_group_buffer $target [list $clock_pin] $x $y clock_port_group_$port_added
    lappend port_edits [list clock_port_group_$port_added $old_net [list $inst]]
    dict set port_lifted $inst 1
    incr port_added
    incr port_moved
    incr edits
  }
  if {!$edits} {
    break
  }
}

set handle [open $build_dir/cts_port_balance.txt w]
puts $handle "# Generated by flow/port_balance.tcl"
puts $handle [format "%-48s %s" register "deviation from the mean (ps) by corner"]
dict for {inst corners} $deviations {
  puts $handle [format "%-48s %s" $inst [join [dict values [dict map {corner value} $corners {format "%s %+.1f" $corner $value}]] "  "]]
}
puts $handle "buffers added: $port_added, of them undone: $port_undone, registers lifted: $port_moved"
close $handle

# ============================================================================
# flat_timing.tcl
# Flat timing of the top and its partitions, one mode and corner
# ============================================================================

source flow/platform.tcl

set mode    $::env(MODE)
set corner  $::env(CORNER)
set out     $::env(OUT)
set top_v   $::env(TOP_NETLIST)
set scene_v $::env(SCENE_NETLIST)
set chan_v  $::env(CHANNEL_NETLIST)

set channels {u_channel0 u_channel1 u_channel2 u_channel3}

proc give_up {message} {
  puts "FLAT TIMING FAIL: $message"
  exit 1
}

foreach path [list $top_v $scene_v $chan_v $::env(TOP_SPEF) $::env(SCENE_SPEF) $::env(CHANNEL_SPEF)] {
  if {![file exists $path]} {
    give_up "$path not found"
  }
}

# ----------------------------------------------------------------------------
# Cells and netlists
# ----------------------------------------------------------------------------

# The kit's known Liberty warning (STA-1212), as the platform silences it
suppress_msg 1212
foreach lib [concat [kit_libs $corner $place_vts] $macro_libs] {
  read_liberty $lib
}

read_verilog $top_v
read_verilog $scene_v
read_verilog $chan_v
if {![link_design rte_core]} {
  give_up "rte_core did not link"
}
foreach inst [concat u_scene $channels] {
  if {[get_cells -quiet $inst/*] eq ""} {
    give_up "$inst is empty after linking: the partition netlist was not read"
  }
}

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

read_spef $::env(TOP_SPEF)
read_spef -path u_scene $::env(SCENE_SPEF)
foreach inst $channels {
  read_spef -path $inst $::env(CHANNEL_SPEF)
}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

# A routed top has a clock tree; the SDC then propagates the clocks
if {$::env(PROPAGATED)} {
  set ::clock_tree_built 1
}
read_sdc constraints/rte_core_$mode.sdc

# The partitions' SRAMs have only a typical view, so they carry the 10% that
# each partition's own constraints give them
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram*]
set_timing_derate -late  -cell_delay 1.10 [get_lib_cells */fakeram*]

if {[info exists ::env(DAMAGE)] && $::env(DAMAGE) ne ""} {
  source $::env(DAMAGE)
}

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

set report $out.rpt
report_parasitic_annotation -report_unannotated > $report
report_worst_slack -max -digits 1 >> $report
report_tns -max -digits 1 >> $report
report_worst_slack -min -digits 1 >> $report
report_tns -min -digits 1 >> $report

# Data pins of the partitions' ports; clock ports carry no data path
set boundary {}
foreach inst [concat u_scene $channels] {
  foreach pin [get_pins $inst/*] {
    if {[get_full_name $pin] ne "$inst/core_clk"} {
      lappend boundary $pin
    }
  }
}

foreach side {max min} {
  set handle [open $report a]
  puts $handle "\nWorst $side paths across partition boundaries\n"
  close $handle
  report_checks -through $boundary -path_delay $side -group_path_count 10 -endpoint_path_count 1 \
    -format end -digits 1 >> $report
  report_checks -through $boundary -path_delay $side -digits 1 -fields {fanout} >> $report
}

# Summary for the caller
proc slack_of {side} {
  set value [sta::worst_slack_cmd $side]
  return [expr {abs($value) > 1e20 ? "none" : [format %.1f [sta::time_sta_ui $value]]}]
}
proc tns_of {side} {
  return [format %.1f [sta::time_sta_ui [sta::total_negative_slack_cmd $side]]]
}

# Drivers without parasitics that drive a load. report_parasitic_annotation
# also lists drivers whose net has no load, such as an input port that the
# design leaves unread; those carry no timing and are listed, not counted.
proc load_count {name} {
  set pin [sta::find_pin $name]
  if {$pin eq "NULL" || $pin eq ""} {
    give_up "unannotated driver $name is neither a pin nor a port"
  }
  set count 0
  set pins [$pin connected_pin_iterator]
  while {[$pins has_next]} {
    set other [$pins next]
    if {$other ne $pin && [$other is_load]} {
      incr count
    }
  }
  $pins finish
  return $count
}

proc unannotated_drivers {} {
  global report
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set text [sta::redirect_string_end]
  set count 0
  set unloaded {}
  set listing 0
  set found 0
  foreach line [split $text "\n"] {
    if {[regexp {^Found (\d+) (partially )?unannotated drivers} $line -> number]} {
      set listing 1
      incr found $number
      continue
    }
    # A partially annotated driver lists its unannotated loads below it,
    # indented one more space
    if {!$listing || [string trim $line] eq "" || [string match "  *" $line]} {
      continue
    }
    set name [string trim $line]
    if {[load_count $name]} {
      incr count
    } else {
      lappend unloaded $name
    }
  }
  if {$found != $count + [llength $unloaded]} {
    give_up "report_parasitic_annotation listed $found drivers, $count loaded and [llength $unloaded] unloaded were parsed"
  }
  set handle [open $report a]
  puts $handle "\nUnannotated drivers without a load (not counted): [expr {[llength $unloaded] ? [join $unloaded] : {none}}]"
  close $handle
  return $count
}

set crossing {}
foreach side {max min} {
  set paths [find_timing_paths -through $boundary -path_delay $side -group_path_count 1 -sort_by_slack]
  if {[llength $paths]} {
    set path [lindex $paths 0]
    lappend crossing [format %.1f [sta::time_sta_ui [$path slack]]] \
      [get_full_name [[[$path path] start_path] pin]] [get_full_name [$path pin]]
  } else {
    lappend crossing none - -
  }
}

# The routed top's hold ECO (flow/flat_hold.tcl) asks for every hold endpoint
# below its target: pin and slack in ps, one a line
if {[info exists ::env(HOLD_LIST)] && $::env(HOLD_LIST) ne ""} {
  set handle [open $::env(HOLD_LIST) w]
  puts $handle "# Generated by scripts/flat_timing.tcl: hold endpoints below $::env(HOLD_TARGET) ps, $mode $corner"
  foreach path [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 \
      -slack_max $::env(HOLD_TARGET) -sort_by_slack] {
    puts $handle [format "%s %.2f" [get_full_name [$path pin]] [sta::time_sta_ui [$path slack]]]
  }
  close $handle
}

set handle [open $out.summary w]
foreach {key value} [list mode $mode corner $corner \
    setup_wns [slack_of max] setup_tns [tns_of max] hold_wns [slack_of min] hold_tns [tns_of min] \
    crossing_setup [join [lrange $crossing 0 2]] crossing_hold [join [lrange $crossing 3 5]] \
    unannotated [unannotated_drivers]] {
  puts $handle "$key\t$value"
}
close $handle
puts "Flat timing $mode $corner written to $out.rpt"

# ============================================================================
# handoff_sdc.tcl
# Stand-alone SDC of one level and mode, and its read-back
# ============================================================================

source flow/platform.tcl

set level   $::env(LEVEL)
set mode    $::env(MODE)
set step    $::env(STEP)
set sdc     $::env(SDC)
set slacks  $::env(SLACKS)
set report  $::env(REPORT)

proc give_up {message} {
  puts "SDC $::step FAIL: $message"
  exit 1
}

set partition_libs {}
foreach stem $::env(PARTITION_VIEWS) {
  lappend partition_libs ${stem}_ss.lib ${stem}_tt.lib ${stem}_ff.lib
}
foreach path [concat $::env(NETLIST) $::env(SPEF) $sdc $partition_libs] {
  if {![file exists $path]} {
    give_up "$path not found"
  }
}

# ----------------------------------------------------------------------------
# Cells, netlist and constraints
# ----------------------------------------------------------------------------

# Every message of the loading steps is kept, so that the read-back can fail
# on any warning. The kit's known Liberty warning is silenced as the
# platform does (STA-1212).
suppress_msg 1212
sta::redirect_string_begin
set loaded [catch {

  # The project's SDC takes the register nearest the mean clock arrival at
  # every corner of the session, so it is read with all three; the written
  # SDC names that register and is read back at SS alone
  set corners [expr {$step eq "write" ? {SS TT FF} : {SS}}]
  define_corners {*}$corners
  foreach corner $corners {
    set suffix [string tolower $corner]
    foreach lib [concat [kit_libs $corner $place_vts] $macro_libs] {
      read_liberty -corner $corner $lib
    }
    foreach stem $::env(PARTITION_VIEWS) {
      read_liberty -corner $corner ${stem}_$suffix.lib
    }
  }
  read_verilog $::env(NETLIST)
  link_design $level
  foreach corner $corners {
    read_spef -corner $corner $::env(SPEF)
  }

  if {$step eq "write"} {
    set ::clock_tree_built 1
  }
  read_sdc $sdc
  if {[info exists ::env(DAMAGE)] && $::env(DAMAGE) ne ""} {
    source $::env(DAMAGE)
  }
} error]
set messages [sta::redirect_string_end]
puts $messages
if {$loaded} {
  give_up "loading stopped: $error"
}
puts "loaded: [llength [get_libs *]] libraries, [file tail $::env(NETLIST)], [file tail $sdc],\
  [file tail $::env(SPEF)] at [join $corners {, }]"

# ----------------------------------------------------------------------------
# Written SDC
# ----------------------------------------------------------------------------

# Sign-off times each corner in its own session, where the reference is the
# register nearest that corner's mean, so the offsets of the written one are
# logged
if {$step eq "write"} {
  foreach key [lsort [array names ::clock_arrival::chosen]] {
    set clock [lindex [split $key ,] 0]
    set pin   $::clock_arrival::chosen($key)
    set line  [format "reference %-10s %-50s" $clock [get_full_name $pin]]
    foreach corner $corners {
      set mean  [mean_clock_arrival $clock $corner]
      set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
      set time  [sta::time_sta_ui [dict get $times $clock $corner]]
      append line [format " %s %+6.2f" $corner [expr {$time - $mean}]]
    }
    puts "$line ps from the mean"
  }

  # Three digits keep 941 ps as written; four give the float's 940.9999
  set written $::env(OUT_SDC)
  write_sdc -no_timestamp -digits 3 $written.body
  set body [open $written.body]
  set handle [open $written w]
  puts $handle "# $level, $mode mode: written by OpenSTA from [file tail $sdc] with the final netlist and SPEF at SS, TT and FF"
  puts $handle [read $body]
  close $body
  close $handle
  file delete $written.body
}

# ----------------------------------------------------------------------------
# Port and design slack at SS
# ----------------------------------------------------------------------------

# Worst slack of the design and of each port at SS; a port without a path
# has none
proc worst {side args} {
  set slack ""
  foreach path [find_timing_paths {*}$args -corner SS -path_delay $side -group_path_count 1] {
    set value [sta::time_sta_ui [$path slack]]
    if {$slack eq "" || $value < $slack} {
      set slack $value
    }
  }
  if {$slack eq ""} {
    return none
  }
  return [format %.3f $slack]
}

set handle [open $slacks w]
puts $handle [format "%-40s %12s %12s" design [worst max] [worst min]]
set ports [dict create]
foreach port [get_ports *] {
  dict set ports [get_full_name $port] $port
}
foreach name [lsort -dictionary [dict keys $ports]] {
  set port [dict get $ports $name]
  set side [expr {[get_property $port direction] eq "output" ? "-to" : "-from"}]
  puts $handle [format "%-40s %12s %12s" $name [worst max $side $port] [worst min $side $port]]
}
close $handle

report_checks -from [all_inputs -no_clocks] -corner SS -path_delay min_max -group_path_count 2 -digits 3 > $report
report_checks -to [all_outputs] -corner SS -path_delay min_max -group_path_count 2 -digits 3 >> $report

if {$step eq "write"} {
  puts "SDC write PASS: $written"
  exit 0
}

# ----------------------------------------------------------------------------
# Read-back verdict
# ----------------------------------------------------------------------------

set failures {}
foreach line [split $messages "\n"] {
  if {[regexp -nocase {warning|error|not found} $line]} {
    lappend failures "loading: [string trim $line]"
  }
}
if {[info commands at_mean_arrival] ne ""} {
  lappend failures "the arrival procedures were loaded"
}
set source [open $sdc]
foreach line [split [read $source] "\n"] {
  if {[regexp {^\s*source\s} $line]} {
    lappend failures "the SDC sources a file: $line"
  }
}
close $source

# Each port's worst slack, and the design's, must match the original SDC's
proc table {path} {
  set handle [open $path]
  set rows [dict create]
  foreach line [split [read $handle] "\n"] {
    if {[llength $line] == 3} {
      dict set rows [lindex $line 0] [lrange $line 1 2]
    } elseif {[string trim $line] ne ""} {
      give_up "$path: unparsed line '$line'"
    }
  }
  close $handle
  return $rows
}
set original [table $::env(ORIGINAL_SLACKS)]
set readback [table $slacks]
if {[dict size $original] < 3} {
  give_up "$::env(ORIGINAL_SLACKS) holds no ports"
}
set compared 0
dict for {name values} $original {
  if {![dict exists $readback $name]} {
    lappend failures "$name has no slack after read-back"
    continue
  }
  foreach side {max min} value $values other [dict get $readback $name] {
    incr compared
    if {($value eq "none") != ($other eq "none") || ($value ne "none" && abs($value - $other) > 0.01)} {
      lappend failures "$name $side slack $other ps, original $value ps"
    }
  }
}

# A session of several corners names the corner of each path, and a timer
# warning lands in whichever report first meets its cause
proc paths_of {path} {
  set handle [open $path]
  set text [regsub -all -line {^(Corner: \S+|Warning \d+: .*)\n} [read $handle] ""]
  close $handle
  return $text
}
if {[paths_of $::env(ORIGINAL_REPORT)] ne [paths_of $report]} {
  lappend failures "report_checks of the port paths differ from the original's ($report)"
}

puts "compared $compared slacks, the design's and those of [expr {[dict size $original] - 1}] ports"
foreach failure $failures {
  puts "FAIL  $failure"
}
if {[llength $failures]} {
  puts "SDC READBACK FAIL: $level $mode"
  exit 1
}
puts "SDC READBACK PASS: $level $mode"

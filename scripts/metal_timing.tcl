# ============================================================================
# metal_timing.tcl
# Slack of a metal-only change's endpoints at one corner
# ============================================================================

# One corner and one mode a session, with the level's extracted parasitics.
# Prints an ENDPOINT line for each named endpoint pin (a register's data or
# scan input), THROUGH lines for the worst path through each named net, and
# the level's worst slack.
source flow/common.tcl

set corner $::env(CORNER)
set mode   $::env(MODE)
set stage  [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "final"}]

read_db $build_dir/$stage.odb
read_timing_views $corner
set ::clock_tree_built 1
read_sdc constraints/${level}_$mode.sdc
source $platform_dir/setRC.tcl
read_spef $build_dir/$stage.spef
if {[info exists ::env(DAMAGE)] && $::env(DAMAGE) ne ""} {
  source $::env(DAMAGE)
}

proc escaped {name} {
  return [string map {[ \\[ ] \\]} $name]
}

# Pin and path properties come in the SDC's unit (ps); the worst slacks in
# seconds
proc ps {value} {
  if {$value eq "" || abs($value) > 1e10} {
    return "none"
  }
  return [format %.1f $value]
}

# A pin that can't be found, or carries no timed path, fails the check
foreach name $::env(ENDPOINTS) {
  set pin [get_pins -quiet [escaped $name]]
  if {[llength $pin] != 1} {
    puts "ENDPOINT $name missing"
    continue
  }
  puts "ENDPOINT $name setup [ps [get_property $pin slack_max]] hold [ps [get_property $pin slack_min]]"
}

foreach name $::env(NETS) {
  set net [get_nets -quiet [escaped $name]]
  if {[llength $net] != 1} {
    puts "THROUGH $name missing"
    continue
  }
  set slacks {}
  foreach side {max min} {
    set path [find_timing_paths -through $net -path_delay $side -group_path_count 1]
    lappend slacks $side [expr {[llength $path] ? [ps [get_property [lindex $path 0] slack]] : "none"}]
  }
  puts "THROUGH $name setup [dict get $slacks max] hold [dict get $slacks min]"
}

# Clock arrival at every sink of each named leaf net
if {[info exists ::env(CLOCK_NETS)]} {
  foreach name $::env(CLOCK_NETS) {
    set net [get_nets -quiet [escaped $name]]
    if {[llength $net] != 1} {
      puts "LEAF $name missing"
      continue
    }
    set arrivals {}
    foreach pin [get_pins -of_objects $net -filter "direction == input"] {
      set arrival [get_property $pin arrival_max_rise]
      if {$arrival ne "" && abs($arrival) < 1e10} {
        lappend arrivals $arrival
      }
    }
    if {![llength $arrivals]} {
      puts "LEAF $name missing"
      continue
    }
    puts [format "LEAF %s sinks %d min %.1f max %.1f" $name [llength $arrivals] \
      [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
  }
}

puts "WORST setup [ps [sta::time_sta_ui [sta::worst_slack_cmd max]]] hold [ps [sta::time_sta_ui [sta::worst_slack_cmd min]]]"

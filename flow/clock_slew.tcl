# ============================================================================
# clock_slew.tcl
# Register clock pins over the clock slew target at the typical corner, and
# the cells that drive them, from a stage's extracted parasitics
# ============================================================================

source flow/common.tcl

# Sign-off holds clock pins to 60 ps at TT on ASAP7; the flow's extraction
# is kept 5 ps inside that
set clock_slew_target_ps 55

set stage $::env(STAGE)
read_db $build_dir/$stage.odb
read_timing_views TT
set ::clock_tree_built 1
read_sdc constraints/${level}_func.sdc
source $platform_dir/setRC.tcl
read_spef $build_dir/$stage.spef
set_propagated_clock [all_clocks]

# One line a driving cell: its instance, its master, the worst slew in ps at
# the clock pins that it drives, their count and the pins themselves
set pins [all_registers -clock_pins]
if {[llength $pins] == 0} {
  error "clock_slew: no register clock pins found"
}
foreach pin $pins {
  set slew [get_property $pin slew_max]
  if {$slew <= $clock_slew_target_ps} {
    continue
  }
  set net [get_nets -of_objects $pin]
  set driver [get_pins -of_objects $net -filter "direction==output"]
  if {[llength $driver] != 1} {
    error "clock_slew: [get_full_name $pin] has no single driver"
  }
  set inst [get_full_name [get_cells -of_objects $driver]]
  if {![info exists worst($inst)] || $slew > $worst($inst)} {
    set worst($inst) $slew
    set master($inst) [get_property [get_cells -of_objects $driver] ref_name]
  }
  incr count($inst)
  lappend slow($inst) [get_full_name $pin]
}

set out [open $build_dir/clock_slew_$stage.txt w]
puts $out "# Clock pins over $clock_slew_target_ps ps at TT, by driving cell; written by flow/clock_slew.tcl"
foreach inst [lsort [array names worst]] {
  puts $out [format "%s %s %.1f %d %s" $inst $master($inst) $worst($inst) $count($inst) $slow($inst)]
}
close $out

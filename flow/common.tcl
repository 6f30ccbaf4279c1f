# ============================================================================
# common.tcl
# Level, views and corner shared by every OpenROAD stage
# ============================================================================

source flow/platform.tcl
source flow/settings.tcl

set level     $::env(LEVEL)
set build_dir build/$level
set_thread_count $::env(NUM_CORES)

proc read_physical_views {} {
  global tech_lef cell_lefs macro_lefs level
  read_lef $tech_lef
  foreach lef $cell_lefs {
    read_lef $lef
  }
  foreach lef $macro_lefs {
    read_lef $lef
  }
  if {$level eq "rte_core"} {
    read_lef build/rte_scene/rte_scene.lef
    read_lef build/rte_channel/rte_channel.lef
  }
}

proc read_timing_views {{corner SS}} {
  global place_vts macro_libs level platform_dir
  source $platform_dir/liberty_suppressions.tcl
  foreach lib [kit_libs $corner $place_vts] {
    read_liberty $lib
  }
  foreach lib $macro_libs {
    read_liberty $lib
  }
  if {$level eq "rte_core"} {
    set suffix [string tolower $corner]
    read_liberty build/rte_scene/rte_scene_$suffix.lib
    read_liberty build/rte_channel/rte_channel_$suffix.lib
  }
}

# Slow and fast corners in one session, for repair and reports
proc read_corner_views {corners} {
  global place_vts macro_libs level platform_dir
  source $platform_dir/liberty_suppressions.tcl
  define_corners {*}$corners
  foreach corner $corners {
    foreach lib [concat [kit_libs $corner $place_vts] $macro_libs] {
      read_liberty -corner $corner $lib
    }
    if {$level eq "rte_core"} {
      set suffix [string tolower $corner]
      read_liberty -corner $corner build/rte_scene/rte_scene_$suffix.lib
      read_liberty -corner $corner build/rte_channel/rte_channel_$suffix.lib
    }
  }
}

# Stages after the clock tree time their ports against the built tree
proc read_stage {stage {corners SS}} {
  global build_dir level platform_dir
  read_db $build_dir/$stage.odb
  if {[llength $corners] > 1} {
    read_corner_views $corners
  } else {
    read_timing_views $corners
  }
  if {$stage ni {floorplan pdn place}} {
    set ::clock_tree_built 1
  }
  read_sdc constraints/${level}_func.sdc
  source $platform_dir/setRC.tcl
}

# Worst setup and hold slack of every corner, in ps
proc report_corner_slack {file corners} {
  set handle [open $file a]
  foreach corner $corners {
    set scene [sta::find_scene $corner]
    foreach {name value} [list \
      setup_wns_${corner}_ps [sta::worst_slack_scene $scene max] \
      setup_tns_${corner}_ps [sta::total_negative_slack_scene_cmd $scene max] \
      hold_wns_${corner}_ps  [sta::worst_slack_scene $scene min] \
      hold_tns_${corner}_ps  [sta::total_negative_slack_scene_cmd $scene min]] {
      puts $handle [format "%-24s %10.1f" $name [sta::time_sta_ui $value]]
    }
  }
  close $handle
}

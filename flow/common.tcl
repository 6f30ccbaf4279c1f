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

proc read_stage {stage} {
  global build_dir level
  read_db $build_dir/$stage.odb
  read_timing_views
  read_sdc constraints/${level}_func.sdc
  source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
}

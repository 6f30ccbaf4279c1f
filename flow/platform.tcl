# ============================================================================
# platform.tcl
# ASAP7 kit files, cell lists and corners
# ============================================================================

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir      $platform_dir/lib/NLDM
set lef_dir      $platform_dir/lef

# Liberty by corner and Vt
proc kit_libs {corner vts} {
  global lib_dir
  set files {}
  foreach vt $vts {
    foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
      lappend files $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_${date}.lib.gz
    }
    lappend files $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
  }
  return $files
}

# SRAM macros
set macro_names {fakeram_256x64 fakeram7_256x34}
set macro_libs  {}
set macro_lefs  {}
foreach name $macro_names {
  lappend macro_libs $lib_dir/$name.lib
  lappend macro_lefs $lef_dir/$name.lef
}

# Physical views
set tech_lef   $lef_dir/asap7_tech_1x_201209.lef
set cell_lefs  [list \
  $lef_dir/asap7sc7p5t_28_L_1x_220121a.lef \
  $lef_dir/asap7sc7p5t_28_R_1x_220121a.lef \
  $lef_dir/asap7sc7p5t_28_SL_1x_220121a.lef]
set site_name  asap7sc7p5t

# Flops and clock buffers come from the first Vt
set synth_vts  {LVT RVT}
set place_vts  {LVT RVT SLVT}

# Cells kept out of mapping and repair
set dont_use_cells {
  *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG*
  DFFHQx4_ASAP7* DFFLQx4_ASAP7* DFFLQN*_ASAP7*
}

# Fixed cells
set tap_cell     TAPCELL_ASAP7_75t_L
set tie_hi_cell  TIEHIx1_ASAP7_75t_L
set tie_lo_cell  TIELOx1_ASAP7_75t_L
set buffer_cell  BUFx2_ASAP7_75t_L
set port_buffer  BUFx4_ASAP7_75t_L

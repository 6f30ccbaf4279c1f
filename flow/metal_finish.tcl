# ============================================================================
# metal_finish.tcl
# Final database and views of a metal-only change
# ============================================================================

source flow/common.tcl

read_db $build_dir/metal.odb
set_routing_layers -signal $signal_layers($level) -clock $clock_layers($level)
check_antennas -report_file $build_dir/metal_antennas.txt

# Written ahead of extraction, which drops the router's patches
write_db  $build_dir/final.odb
write_def $build_dir/final.def

set physical_only {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[string match FILLER* [$master getName]] || [string match TAPCELL* [$master getName]]} {
      lappend physical_only [$master getName]
    }
  }
}
write_verilog -remove_cells $physical_only $build_dir/final.v

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/final.spef

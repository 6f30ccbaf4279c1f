# ============================================================================
# drt.tcl
# Detailed route
# ============================================================================

source flow/common.tcl

read_db $build_dir/grt.odb
set_routing_layers -signal $signal_layers($level) -clock $clock_layers($level)

detailed_route \
  -output_drc $build_dir/drt_drc.rpt \
  -droute_end_iter $route_end_iteration \
  -verbose 1

check_antennas -report_file $build_dir/drt_antennas.txt

write_db $build_dir/drt.odb

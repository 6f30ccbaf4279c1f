# ============================================================================
# grt.tcl
# Global route, repair on routed parasitics, antenna check
# ============================================================================

source flow/common.tcl

set corners {SS FF}
read_stage cts $corners

set top_layer $top_routing_layer($level)
set_routing_layers -signal $signal_layers($level) -clock $clock_layers($level)
set_global_routing_layer_adjustment M2-$top_layer $route_adjustment

foreach pattern $dont_use_cells {
  set_dont_use [get_lib_cells $pattern]
}

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------

pin_access
global_route -congestion_report_file $build_dir/grt_congestion.rpt -verbose

set report $build_dir/grt_timing.txt
file delete $report
estimate_parasitics -global_routing
report_corner_slack $report $corners

# ----------------------------------------------------------------------------
# Repair on routed parasitics
# ----------------------------------------------------------------------------

repair_design
global_route -start_incremental
detailed_placement
global_route -end_incremental

estimate_parasitics -global_routing
repair_timing -setup -setup_margin $setup_margin -repair_tns 100

foreach cell $hold_cells {
  unset_dont_use [get_lib_cells $cell]
}
repair_timing -hold -hold_margin $hold_margin
foreach cell $hold_cells {
  set_dont_use [get_lib_cells $cell]
}

global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $build_dir/grt_congestion_repair.rpt
check_placement -verbose

# ----------------------------------------------------------------------------
# Antennas
# ----------------------------------------------------------------------------

# The kit's technology LEF states no antenna rule, so this finds nothing
# unless the rules change
if {[check_antennas -report_file $build_dir/grt_antennas.txt]} {
  repair_antennas -iterations 5 -jumper_only
  check_antennas -report_file $build_dir/grt_antennas.txt
}

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

estimate_parasitics -global_routing
report_corner_slack $report $corners
report_checks -path_delay max -group_path_count 10 -sort_by_slack -fields {fanout} -digits 1 >> $report
report_checks -path_delay min -group_path_count 10 -sort_by_slack -digits 1 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report

write_db $build_dir/grt.odb

# ============================================================================
# finish.tcl
# Fill, final database, DEF, netlist, parasitics and reports
# ============================================================================

source flow/common.tcl

set corners {SS FF}
read_stage eco $corners

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------

# Every row is filled, so each n-well run reaches a tap. The placer wants
# fill of each Vt, to match the implant of the cells beside a gap (DPL-0050)
set fillers {}
foreach cell $fill_cells {
  regsub {_(L|R|SL)$} $cell "" stem
  foreach vt {L R SL} {
    lappend fillers ${stem}_$vt
  }
}
filler_placement $fillers
check_placement -verbose
global_connect

# ----------------------------------------------------------------------------
# Final views
# ----------------------------------------------------------------------------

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

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

# The kit has one extraction corner, so every corner reads the same SPEF
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/final.spef
foreach corner $corners {
  read_spef -corner $corner $build_dir/final.spef
}

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

set report $build_dir/final_timing.txt
file delete $report
report_corner_slack $report $corners
report_checks -path_delay max -group_path_count 10 -sort_by_slack -fields {fanout} -digits 1 >> $report
report_checks -path_delay min -group_path_count 10 -sort_by_slack -digits 1 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_clock_skew -setup -include_internal_latency > $build_dir/final_latency.txt
report_clock_skew -hold -include_internal_latency >> $build_dir/final_latency.txt
report_clock_latency -include_internal_latency >> $build_dir/final_latency.txt
report_cell_usage -verbose -file $build_dir/final_cells.txt

# Summary: cells, utilization and Vt share, fill and taps aside
set counts [dict create L 0 R 0 SL 0]
set cell_count 0
set used 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[string match FILLER* [$master getName]]} {
    continue
  }
  set used [expr {$used + double([$master getWidth]) * [$master getHeight]}]
  if {[regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> vt] && ![string match TAPCELL* [$master getName]]} {
    dict incr counts $vt
    incr cell_count
  }
}
set core [$block getCoreArea]
set handle [open $build_dir/final_summary.txt w]
puts $handle [format "%-24s %10d" "cells" $cell_count]
puts $handle [format "%-24s %10.1f" "utilization_pct" [expr {100 * $used / (double([$core dx]) * [$core dy])}]]
dict for {vt count} $counts {
  puts $handle [format "%-24s %10.1f" "vt_${vt}_pct" [expr {100.0 * $count / $cell_count}]]
}
close $handle
report_corner_slack $build_dir/final_summary.txt $corners

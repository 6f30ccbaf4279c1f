# ============================================================================
# cts.tcl
# Clock tree, timing repair at both corners, legal placement
# ============================================================================

source flow/common.tcl

set corners {SS FF}
read_db $build_dir/place.odb
read_corner_views $corners
read_sdc constraints/${level}_func.sdc
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer

set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]

set_routing_layers -signal $signal_layers($level) -clock $clock_layers($level)

foreach pattern $dont_use_cells {
  set_dont_use [get_lib_cells $pattern]
}

# ----------------------------------------------------------------------------
# SRAM clock pins off the tree
# ----------------------------------------------------------------------------

# The tree builder would put the SRAMs on a macro tree of their own, clocked
# well before the flops. They leave the net now and join the register tree
# beside them afterwards, each with the flops of its own clock net.
proc pin_centre {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set sram_neighbours {}
foreach inst [$block getInsts] {
  if {![string match fakeram* [[$inst getMaster] getName]]} {
    continue
  }
  set clock_pin [$inst findITerm clk]
  set flops {}
  foreach iterm [[$clock_pin getNet] getITerms] {
    if {[[$iterm getMTerm] getName] eq "CLK" && [string match *DF* [[[$iterm getInst] getMaster] getName]]} {
      lappend flops [$iterm getInst]
    }
  }
  dict set sram_neighbours [$inst getName] $flops
  $clock_pin disconnect
}

# At the top the partitions' clock pins leave the net too. The tree builder
# put them on a macro tree of their own, about 1.5 ns deep and unbalanced, so
# each gets a branch of its own once the register tree is built.
set partition_clock_insts {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in {rte_scene rte_channel}} {
    [$inst findITerm core_clk] disconnect
    lappend partition_clock_insts [$inst getName]
  }
}

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

# At the top the trunk to the register taps is placed by script, and the
# builder builds only the trees below the taps
set tree_options {}
if {$level eq "rte_core"} {
  source flow/clock_trunk.tcl
  set tree_options [list -clk_nets $clock_nets]
}

# Dummy loads are left out: the builder looks for them among masters that
# it cannot find (CTS-0118)
clock_tree_synthesis {*}$tree_options \
  -buf_list $clock_buffers \
  -root_buf $clock_root_buffer \
  -sink_clustering_enable \
  -repair_clock_nets \
  -dont_use_dummy_load

# ----------------------------------------------------------------------------
# SRAMs on the register tree
# ----------------------------------------------------------------------------

dict for {name flops} $sram_neighbours {
  set clock_pin [[$block findInst $name] findITerm clk]
  lassign [pin_centre $clock_pin] x y
  set nearest ""
  set best 1e30
  foreach flop $flops {
    set flop_pin [$flop findITerm CLK]
    lassign [pin_centre $flop_pin] flop_x flop_y
    set distance [expr {abs($flop_x - $x) + abs($flop_y - $y)}]
    if {$distance < $best} {
      set best $distance
      set nearest $flop_pin
    }
  }
  $clock_pin connect [$nearest getNet]
  puts [format "SRAM %s clocked from %s, %.1f um away" $name [[$nearest getNet] getName] [expr {$best / double($dbu)}]]
}

# ----------------------------------------------------------------------------
# Taps and partition branches to one mean arrival
# ----------------------------------------------------------------------------

if {$level eq "rte_core"} {
  source flow/balance.tcl
}

# ----------------------------------------------------------------------------
# Budgets against the built tree
# ----------------------------------------------------------------------------

set ::clock_tree_built 1
read_sdc constraints/${level}_func.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement

set report $build_dir/cts_timing.txt
file delete $report
report_clock_latency -include_internal_latency > $build_dir/cts_latency.txt
report_clock_skew -setup -include_internal_latency >> $build_dir/cts_latency.txt
report_corner_slack $report $corners

# ----------------------------------------------------------------------------
# Timing repair
# ----------------------------------------------------------------------------

detailed_placement
estimate_parasitics -placement

repair_design
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
detailed_placement
estimate_parasitics -placement

# Hold cells are freed only for the hold pass. A top whose partitions and
# registers sit far apart needs more than the default fifth of its cells.
foreach cell $hold_cells {
  unset_dont_use [get_lib_cells $cell]
}
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 60
foreach cell $hold_cells {
  set_dont_use [get_lib_cells $cell]
}

# No mirroring step (optimize_mirroring): it does not repeat, see flow/place.tcl
detailed_placement
check_placement -verbose

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

estimate_parasitics -placement
report_corner_slack $report $corners
report_checks -path_delay max -group_path_count 10 -sort_by_slack -fields {fanout} -digits 1 >> $report
report_checks -path_delay min -group_path_count 10 -sort_by_slack -digits 1 >> $report
report_clock_skew -hold -include_internal_latency >> $build_dir/cts_latency.txt

write_db $build_dir/cts.odb

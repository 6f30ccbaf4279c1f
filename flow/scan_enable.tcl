# ============================================================================
# scan_enable.tcl
# Delay on the scan enable into each partition
# ============================================================================

# The partitions' timing views understate the hold that the scan enable
# needs at their pins in shift mode: flat timing of the trial top read
# -38.3 ps at FF on the scene's scan-enable pins where the top, timed on the
# views, met it. Each partition's scan enable therefore takes two delay cells
# beside its pin, about 65 ps at FF, so that flat timing keeps its margin.
# The enable switches only in shift mode, whose 10 ns period leaves setup
# far more than the 140 ps that the cells add at SS.
set scan_delay_cell HB4xp67_ASAP7_75t_L
set scan_delay_count 2

foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni {rte_scene rte_channel}} {
    continue
  }
  set iterm [$inst findITerm scan_en]
  lassign [pin_point_um $iterm] x y
  for {set index 0} {$index < $scan_delay_count} {incr index} {
    insert_buffer -buffer_cell $scan_delay_cell -net [get_nets [[$iterm getNet] getName]] \
      -load_pins [get_pins [$inst getName]/scan_en] -location [list $x $y] \
      -buffer_name scan_enable_delay_[$inst getName]_$index -net_name net_scan_enable_delay_[$inst getName]_$index
  }
}

# ============================================================================
# floorplan.tcl
# Outline, macros, pins, rows, tracks, taps and scan flops
# ============================================================================

source flow/common.tcl
source flow/pins.tcl

read_physical_views
read_timing_views
read_verilog $build_dir/synth.v
link_design $level
read_sdc constraints/${level}_func.sdc

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [expr {double([[ord::get_db_tech] getDbUnitsPerMicron])}]

# ----------------------------------------------------------------------------
# Scan-capable flops
# ----------------------------------------------------------------------------

# Every DFFHQN becomes the SDFH of the same drive and Vt; the scan data input is
# stitched after global placement and the enable goes to scan_en now
set scan_enable [$block findNet scan_en]
set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([123])_ASAP7_75t_(L|R|SL)$} $master_name -> drive vt]} {
    continue
  }
  set name  [$inst getName]
  set excluded 0
  foreach pattern $scan_exclude {
    if {[string match $pattern $name]} {
      set excluded 1
    }
  }
  if {$excluded} {
    continue
  }
  set nets  {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
  set scan_inst [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_inst findITerm $pin] connect $net
    }
  }
  [$scan_inst findITerm SE] connect $scan_enable
  incr swapped
}
puts "Scan flops: $swapped"

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

foreach lib [$db getLibs] {
  if {[$lib findSite $site_name] ne "NULL"} {
    set site [$lib findSite $site_name]
  }
}
set site_width  [expr {[$site getWidth] / $dbu}]
set row_height  [expr {[$site getHeight] / $dbu}]

proc master_size {name} {
  global dbu
  set master [[ord::get_db] findMaster $name]
  return [list [expr {[$master getWidth] / $dbu}] [expr {[$master getHeight] / $dbu}]]
}

if {$level eq "rte_core"} {
  # The channel column sets the height, the scene sits above the APB region
  lassign [master_size rte_scene]   scene_x   scene_y
  lassign [master_size rte_channel] channel_x channel_y
  # A strip west of the scene holds the stream inputs' port buffers. It is
  # wider than the rows that the taps cut off beside the scene's halo.
  set west_strip [expr {2 * $macro_halo}]
  set core_x [expr {$west_strip + $scene_x + $spine_width + $channel_x + $east_strip}]
  set core_y [expr {4 * $channel_y + 3 * $partition_gap}]
  set core_x [expr {ceil($core_x / $site_width) * $site_width}]
  # One spare row, because place_macro puts each channel's pins on track
  set core_y [expr {ceil($core_y / $row_height) * $row_height + $row_height}]
  set apb_height [expr {$core_y - $scene_y - $partition_gap}]
  if {$apb_height < 4 * $row_height} {
    error "No room for the APB region below the scene ($apb_height um)"
  }
  set margin $top_core_margin
  puts [format "Partitions: scene %.2f x %.2f, channel %.2f x %.2f, APB region %.2f um high" \
    $scene_x $scene_y $channel_x $channel_y $apb_height]
} else {
  # Partitions take their width from their cell and macro area, or from a
  # fixed core area
  set cell_area  0.0
  set macro_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / ($dbu * $dbu)}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
    } else {
      set cell_area [expr {$cell_area + $area}]
    }
  }
  if {[info exists core_area($level)]} {
    set area $core_area($level)
  } else {
    set area [expr {($cell_area + $macro_area) / $core_utilization($level)}]
  }
  set core_y    $core_height($level)
  set core_x    [expr {ceil($area / $core_y / (4 * $site_width)) * 4 * $site_width}]
  set margin    $core_margin
  puts [format "Cells %.1f um2, macros %.1f um2" $cell_area $macro_area]
}

set die_x [expr {$core_x + 2 * $margin}]
set die_y [expr {$core_y + 2 * $margin}]
puts [format "Core %.2f x %.2f um, die %.2f x %.2f um" $core_x $core_y $die_x $die_y]

initialize_floorplan \
  -die_area  [list 0 0 $die_x $die_y] \
  -core_area [list $margin $margin [expr {$margin + $core_x}] [expr {$margin + $core_y}]] \
  -site $site_name

source $platform_dir/openRoad/make_tracks.tcl

set core   [$block getCoreArea]
set core_x0 [expr {[$core xMin] / $dbu}]
set core_y0 [expr {[$core yMin] / $dbu}]
set core_x1 [expr {[$core xMax] / $dbu}]
set core_y1 [expr {[$core yMax] / $dbu}]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

proc find_macros {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [string match $pattern [[$inst getMaster] getName]]} {
      lappend found $inst
    }
  }
  return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

proc macro_size {inst} {
  global dbu
  set master [$inst getMaster]
  return [list [expr {[$master getWidth] / $dbu}] [expr {[$master getHeight] / $dbu}]]
}

# place_macro puts the pins on track, which can lift a macro past the core's
# north or east edge; it then steps back by whole track and site pitches
proc place_inside {inst x y orientation} {
  global dbu
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
  set core [[ord::get_db_block] getCoreArea]
  set box  [$inst getBBox]
  set over_x [expr {max(0, [$box xMax] - [$core xMax])}]
  set over_y [expr {max(0, [$box yMax] - [$core yMax])}]
  if {$over_x || $over_y} {
    set site_step  [expr {round(0.054 * $dbu)}]
    set track_step [expr {round(0.048 * $dbu)}]
    lassign [$inst getLocation] origin_x origin_y
    $inst setPlacementStatus PLACED
    $inst setLocation [expr {$origin_x - int(ceil(double($over_x) / $site_step)) * $site_step}] \
      [expr {$origin_y - int(ceil(double($over_y) / $track_step)) * $track_step}]
  }
}

if {$level eq "rte_scene"} {
  # One column on the west edge, south to north: table 1, table 0, delay
  # memory 1, delay memory 0; mirrored so the pins face the logic
  set order {u_table1 u_table0 u_delay_mem1 u_delay_mem0}
  set y $core_y0

  # The wire into each macro's lowest pin breaks M4 spacing against the
  # macro below when they abut, so the column keeps one halo between them
  set sram_gap $macro_halo
  foreach prefix $order {
    set matches {}
    foreach inst [find_macros fakeram*] {
      if {[string match "${prefix}.*" [$inst getName]]} {
        lappend matches $inst
      }
    }
    if {[llength $matches] != 1} {
      error "Expected one SRAM under $prefix, found [llength $matches]"
    }
    set inst [lindex $matches 0]
    lassign [macro_size $inst] width height
    place_inside $inst $core_x0 $y MY
    set y [expr {[[$inst getBBox] yMax] / $dbu + $sram_gap}]
  }
  set macro_column_top [expr {$y - $sram_gap}]
}

if {$level eq "rte_channel"} {
  # North-east corner, pins facing west toward the steering engine
  set macros [find_macros fakeram7_256x34]
  if {[llength $macros] != 1} {
    error "Expected one pattern SRAM, found [llength $macros]"
  }
  set inst [lindex $macros 0]
  lassign [macro_size $inst] width height
  if {$core_y1 - $height < $core_y0 + $pattern_rows_below} {
    error "Core too low for the pattern SRAM and $pattern_rows_below um of rows"
  }
  place_inside $inst [expr {$core_x1 - $width}] [expr {$core_y1 - $height}] R0
}

if {$level eq "rte_core"} {
  # Scene in the west column above the APB region, channels stacked south to
  # north in the east column, all in R0 so the four share one pin placement
  set scene [lindex [find_macros rte_scene] 0]
  place_inside $scene [expr {$core_x0 + $west_strip}] [expr {$core_y1 - $scene_y}] R0
  set channel_column [expr {$core_x0 + $west_strip + $scene_x + $spine_width}]
  for {set index 0} {$index < 4} {incr index} {
    set channel [$block findInst u_channel$index]
    place_inside $channel $channel_column [expr {$core_y0 + $index * ($channel_y + $partition_gap)}] R0
  }
}

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
  }
}

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

# Ports of one edge in the order of the list, spread evenly over a span
proc place_edge_pins {edge patterns from to} {
  global pin_layer_horizontal pin_layer_vertical dbu
  set names {}
  foreach pattern $patterns {
    set bits {}
    foreach bterm [[ord::get_db_block] getBTerms] {
      if {[string match $pattern [$bterm getName]] && [$bterm getName] ni $names} {
        lappend bits [$bterm getName]
      }
    }
    lappend names {*}[lsort -dictionary $bits]
  }
  set count [llength $names]
  set step  [expr {($to - $from) / ($count + 1)}]
  set die   [[ord::get_db_block] getDieArea]
  set index 1
  foreach name $names {
    set offset [expr {$from + $index * $step}]
    switch $edge {
      west  {set layer $pin_layer_horizontal; set location [list 0 $offset]}
      east  {set layer $pin_layer_horizontal; set location [list [expr {[$die xMax] / $dbu}] $offset]}
      south {set layer $pin_layer_vertical;   set location [list $offset 0]}
      north {set layer $pin_layer_vertical;   set location [list $offset [expr {[$die yMax] / $dbu}]]}
    }

    # One track wide, since M4 and M5 allow only the widths of their width
    # table and rectangles; long enough for the minimum area
    if {$edge in {west east}} {
      set size {0.096 0.024}
    } else {
      set size {0.024 0.096}
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
    incr index
  }
  return $count
}

suppress_message PPL 70
set placed_pins 0
if {$level eq "rte_core"} {
  # The stream pins face the scene's own, north of its SRAM column, across
  # the strip of their port buffers. The scene blocks M1 to M6, so a net that
  # had to leave the west edge elsewhere could only cross it on M7.
  set scene_origin [lindex [$scene getOrigin] 1]
  set west_low  $die_y
  set west_high 0
  foreach mterm [[$scene getMaster] getMTerms] {
    if {![regexp {^(s_axis_iq|chirp_trig)} [$mterm getName]]} {
      continue
    }
    foreach mpin [$mterm getMPins] {
      set y [expr {($scene_origin + [[$mpin getBBox] yMin]) / $dbu}]
      set west_low  [expr {min($west_low, $y)}]
      set west_high [expr {max($west_high, $y)}]
    }
  }
  incr placed_pins [place_edge_pins west {s_axis_iq_tvalid s_axis_iq_tdata* chirp_trig} $west_low $west_high]

  # Clock and reset enter beside the APB region, where the clock root and
  # the reset synchronizers are placed
  incr placed_pins [place_edge_pins west {core_clk core_rst_n} $core_y0 [expr {$scene_origin / $dbu - $partition_gap}]]

  # Each channel's two streams leave beside it
  for {set index 0} {$index < 4} {incr index} {
    set from [expr {$core_y0 + $index * ($channel_y + $partition_gap)}]
    set streams [list m_axis_rx[expr {2 * $index}]_* m_axis_rx[expr {2 * $index + 1}]_*]
    incr placed_pins [place_edge_pins east $streams $from [expr {$from + $channel_y}]]
  }

  # APB and test pins under the APB region
  incr placed_pins [place_edge_pins south [dict get $pin_sides($level) south] $core_x0 [expr {$core_x0 + $west_strip + $scene_x + $spine_width}]]
}
foreach {edge patterns} [expr {$level eq "rte_core" ? {} : $pin_sides($level)}] {
  set from $core_y0
  set to   $core_y1
  if {$edge in {south north}} {
    set from $core_x0
    set to   $core_x1
  }
  # The scene's west pins sit north of its SRAM column, beside the CORDIC
  if {$level eq "rte_scene" && $edge eq "west"} {
    set from [expr {$macro_column_top + $macro_halo}]
  }
  incr placed_pins [place_edge_pins $edge $patterns $from $to]
}
if {$placed_pins != [llength [$block getBTerms]]} {
  error "Placed $placed_pins of [llength [$block getBTerms]] pins"
}

# ----------------------------------------------------------------------------
# Taps
# ----------------------------------------------------------------------------

tapcell -distance 25 -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

write_db $build_dir/floorplan.odb

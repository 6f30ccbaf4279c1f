# ============================================================================
# clock_trunk.tcl
# Top clock trunk from the port to the register taps
# ============================================================================

# The top's registers lie in three places: the APB region below the scene,
# the spine between the scene and the channel column, and the east strip of
# output alignment registers. Each of the spine and the strip is cut into
# four bands, one beside each channel. A band gets a tap buffer at its
# middle, and the tree builder builds only the trees below the taps.
#
# The trunk is a binary tree along the spine: a centre buffer at the middle
# gap between channels feeds one buffer at each outer gap, and each of those
# feeds the two spine taps beside it and, through its gap, one buffer in the
# east strip that feeds the two strip taps beside it. Every tap of a kind
# then sees the same wires and cells, and the balance step after the tree
# sets the spine and APB taps to the later strip taps.

set trunk_buffer $clock_root_buffer

# ----------------------------------------------------------------------------
# Geometry
# ----------------------------------------------------------------------------

set scene    [$block findInst u_scene]
set channels [lmap index {0 1 2 3} {$block findInst u_channel$index}]
set core     [$block getCoreArea]

set spine_x [expr {([[$scene getBBox] xMax] + [[[lindex $channels 0] getBBox] xMin]) / 2}]
set strip_x [expr {([[[lindex $channels 0] getBBox] xMax] + [$core xMax]) / 2}]
set apb_top [expr {[[$scene getBBox] yMin] - round($macro_halo * $dbu)}]

# Band middles beside the channels, and the gaps between them
set band_y {}
foreach channel $channels {
  lappend band_y [expr {([[$channel getBBox] yMin] + [[$channel getBBox] yMax]) / 2}]
}
set gap_y {}
foreach lower [lrange $channels 0 2] upper [lrange $channels 1 3] {
  lappend gap_y [expr {([[$lower getBBox] yMax] + [[$upper getBBox] yMin]) / 2}]
}

# ----------------------------------------------------------------------------
# Sinks by band
# ----------------------------------------------------------------------------

set port_net [[$block findBTerm core_clk] getNet]

proc band_of {y} {
  global gap_y
  set band 0
  foreach gap $gap_y {
    if {$y > $gap} {
      incr band
    }
  }
  return $band
}

set sinks [dict create]
foreach iterm [$port_net getITerms] {
  if {![$iterm isInputSignal]} {
    continue
  }
  set inst [$iterm getInst]
  lassign [$inst getLocation] x y
  if {$x > [[[lindex $channels 0] getBBox] xMax]} {
    set tap east[band_of $y]
  } elseif {$y > $apb_top} {
    set tap spine[band_of $y]
  } else {
    set tap apb
  }
  dict lappend sinks $tap $iterm
}

# ----------------------------------------------------------------------------
# Buffers
# ----------------------------------------------------------------------------

set trunk_master [[ord::get_db] findMaster $trunk_buffer]

# Centre of a pin's shape, for instance and port pins alike
proc pin_point {pin} {
  set box [$pin getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# A buffer at a point, fed from a net, driving a new net named after it. A
# net never takes an instance's name, or a parasitics file's nodes on it
# read as pins of the instance and the net is left without its wire.
proc trunk_buffer {name x y input_net} {
  global block trunk_master
  set inst [odb::dbInst_create $block $trunk_master $name]
  $inst setLocation [expr {round($x)}] [expr {round($y)}]
  $inst setPlacementStatus PLACED
  set net [odb::dbNet_create $block net_$name]
  $net setSigType CLOCK
  foreach mterm [$trunk_master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      if {[$mterm getIoType] eq "INPUT"} {
        [$inst findITerm [$mterm getName]] connect $input_net
      } else {
        [$inst findITerm [$mterm getName]] connect $net
      }
    }
  }
  return $net
}

# The port drives one buffer beside it, which feeds the trunk root at the
# spine's foot, the scene's branch and the channels' branches
set port_point [pin_point [lindex [[$block findBTerm core_clk] getBPins] 0]]
set feed_net   [trunk_buffer clock_port [expr {[lindex $port_point 0] + $macro_halo * $dbu}] [lindex $port_point 1] $port_net]
set root_net   [trunk_buffer clock_trunk_root $spine_x [expr {$apb_top / 2}] $feed_net]
set centre_net [trunk_buffer clock_trunk_centre $spine_x [lindex $gap_y 1] $root_net]

# Outer gaps, each with its east strip buffer across the gap
set gap_nets [dict create]
set east_nets [dict create]
foreach side {0 2} {
  set y [lindex $gap_y $side]
  dict set gap_nets $side  [trunk_buffer clock_trunk_gap$side $spine_x $y $centre_net]
  dict set east_nets $side [trunk_buffer clock_trunk_east$side $strip_x $y [dict get $gap_nets $side]]
}

# Taps: bands 0 and 1 hang below the first gap, bands 2 and 3 below the last
set tap_nets {}
foreach band {0 1 2 3} {
  set side [expr {$band < 2 ? 0 : 2}]
  set y [lindex $band_y $band]
  foreach {kind x parent} [list spine $spine_x [dict get $gap_nets $side] east $strip_x [dict get $east_nets $side]] {
    set net [trunk_buffer clock_tap_$kind$band $x $y $parent]
    lappend tap_nets $net
    if {[dict exists $sinks $kind$band]} {
      foreach iterm [dict get $sinks $kind$band] {
        $iterm disconnect
        $iterm connect $net
      }
    }
  }
}

# The channels' clock pins lie near the foot of each channel on the spine
# side. A root at the middle of the four pins feeds one buffer midway
# between the two lower pins and one midway between the two upper pins.
set channel_pin_y [lmap channel $channels {lindex [pin_point [$channel findITerm core_clk]] 1}]
set channel_root_net [trunk_buffer clock_channel_root $spine_x \
  [expr {([lindex $channel_pin_y 1] + [lindex $channel_pin_y 2]) / 2}] $feed_net]
set channel_feed_nets {}
foreach pair {{0 1} {2 3}} {
  lassign $pair lower upper
  set y [expr {([lindex $channel_pin_y $lower] + [lindex $channel_pin_y $upper]) / 2}]
  lappend channel_feed_nets [trunk_buffer clock_channel_feed$lower $spine_x $y $channel_root_net]
}

# The APB region's tap sits at the middle of its sinks
set sum_x 0
set sum_y 0
set apb_sinks [expr {[dict exists $sinks apb] ? [dict get $sinks apb] : {}}]
foreach iterm $apb_sinks {
  lassign [[$iterm getInst] getLocation] x y
  set sum_x [expr {$sum_x + $x}]
  set sum_y [expr {$sum_y + $y}]
}
set count [llength $apb_sinks]
if {$count} {
  set net [trunk_buffer clock_tap_apb [expr {$sum_x / $count}] [expr {$sum_y / $count}] $root_net]
  lappend tap_nets $net
  foreach iterm $apb_sinks {
    $iterm disconnect
    $iterm connect $net
  }
}

foreach tap [dict keys $sinks] {
  puts [format "Clock tap %-8s %4d sinks" $tap [llength [dict get $sinks $tap]]]
}

# ----------------------------------------------------------------------------
# Legal places for the trunk
# ----------------------------------------------------------------------------

# The trunk and the taps are placed before the tree and kept where they are,
# so that the builder measures its trees from them
detailed_placement
foreach inst [$block getInsts] {
  if {[regexp {^clock_(port|trunk|tap|channel)} [$inst getName]]} {
    $inst setPlacementStatus FIRM
  }
}

# Nets for the builder: the taps, the gated clocks below them and the APB clock
set clock_nets [lmap net $tap_nets {$net getName}]
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend clock_nets [[[$inst findITerm GCLK] getNet] getName]
  }
}
lappend clock_nets [[[$block findBTerm apb_pclk] getNet] getName]

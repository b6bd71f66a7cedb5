proc snap_up {value step} {
  return [format %.3f [expr {$step * ceil($value / $step - 1e-6)}]]
}

proc snap_down {value step} {
  return [format %.3f [expr {$step * floor($value / $step + 1e-6)}]]
}

# Lane columns, rows and the die, all from the lane outline. The column pitch
# is rounded down, so a channel never grows past its setting.
proc lane_grid {} {
  global lane_master west_region channel spine edge_margin width_step height_step feedthrough_channel
  set master [[ord::get_db] findMaster $lane_master]
  set lane_width [micron [$master getWidth]]
  set lane_height [micron [$master getHeight]]
  set first_column [snap_up $west_region $width_step]
  set pitch [snap_down [expr {$lane_width + $channel}] $width_step]
  set south_row [snap_up $edge_margin $height_step]
  set north_row [snap_up [expr {$south_row + $lane_height + $spine}] $height_step]
  set width [snap_up [expr {$first_column + 3 * $pitch + $lane_width + $edge_margin}] $width_step]
  set height [snap_up [expr {$north_row + $lane_height + $edge_margin}] $height_step]
  set feedthrough_middle [expr {$first_column + $feedthrough_channel * $pitch + $lane_width \
    + ($pitch - $lane_width) / 2.0}]
  return [dict create lane_width $lane_width lane_height $lane_height first_column $first_column \
    pitch $pitch south_row $south_row north_row $north_row width $width height $height \
    feedthrough_middle $feedthrough_middle]
}

proc choose_outline {} {
  global build_dir
  set grid [lane_grid]
  dict with grid {}
  set out [open $build_dir/floorplan/outline.rpt w]
  puts $out [format "lane %.3f x %.3f um" $lane_width $lane_height]
  puts $out [format "columns from x %.3f um at a pitch of %.3f um, channel %.3f um" $first_column \
    $pitch [expr {$pitch - $lane_width}]]
  puts $out [format "rows at y %.3f and %.3f um, spine %.3f um" $south_row $north_row \
    [expr {$north_row - $south_row - $lane_height}]]
  puts $out [format "die %.3f x %.3f um, aspect %.3f" $width $height [expr {$width / $height}]]
  close $out
  return [list $width $height]
}

# Lane k stands in column k div 2. Even lanes form the south row in R0, odd
# lanes the north row mirrored, so every port edge faces the spine.
proc place_blocks {} {
  global lane_master feedthrough_spread station_reach station_pattern build_dir
  set grid [lane_grid]
  dict with grid {}
  set block [ord::get_db_block]
  set lanes 0
  set out [open $build_dir/floorplan/macros.rpt w]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] != $lane_master} {
      continue
    }
    if {![regexp {([0-9]+)$} [$inst getName] -> lane]} {
      error "lane instance [$inst getName] has no index"
    }
    set x [expr {$first_column + ($lane / 2) * $pitch}]
    if {$lane % 2} {
      place_macro -macro_name [$inst getName] -location [list $x $north_row] -orientation MX
    } else {
      place_macro -macro_name [$inst getName] -location [list $x $south_row] -orientation R0
    }
    $inst setPlacementStatus FIRM
    set box [$inst getBBox]
    puts $out [format "%-10s %-3s %9.3f %9.3f" [$inst getName] [$inst getOrient] \
      [micron [$box xMin]] [micron [$box yMin]]]
    incr lanes
  }
  close $out
  if {$lanes != 8} {
    error "expected 8 $lane_master instances, found $lanes"
  }

  # FEEDTHROUGH STATIONS
  # The outer stations stop 5 um short of their reach, which legalisation and
  # the cells' own size may use up. Where a level sets station_edge_gap, they
  # also stand that far from the die's edge, which leaves the rows in front of
  # the feedthrough pins to the wires that reach them, and station_spine_gap
  # does the same for station 1 at the spine's edges, where the channel's wires
  # enter.
  global station_edge_gap station_spine_gap
  set gap [expr {[info exists station_edge_gap] ? $station_edge_gap : 0.0}]
  set spine_gap [expr {[info exists station_spine_gap] ? $station_spine_gap : 0.0}]
  set left [expr {$feedthrough_middle - $feedthrough_spread / 2.0}]
  set right [expr {$feedthrough_middle + $feedthrough_spread / 2.0}]
  set reach [expr {$station_reach - 5.0}]
  group_in_region ft_station0 [format $station_pattern 0] $left $gap $right $reach
  group_in_region ft_station1 [format $station_pattern 1] [expr {$left - $feedthrough_spread}] \
    [expr {$south_row + $lane_height + $spine_gap}] [expr {$right + $feedthrough_spread}] \
    [expr {$north_row - $spine_gap}]
  group_in_region ft_station2 [format $station_pattern 2] $left [expr {$height - $reach}] $right \
    [expr {$height - $gap}]
}

# Global placement filled the feedthrough channel next to the spine with the
# drops' FIFOs and repair buffers, and detailed routing then left shorts at the
# south mouth. Both mouths are kept clear while cells spread.
proc placement_keepouts {} {
  global channel channel_mouth
  set grid [lane_grid]
  dict with grid {}
  set left [expr {$feedthrough_middle - $channel / 2.0}]
  set right [expr {$feedthrough_middle + $channel / 2.0}]
  set spine_south [expr {$south_row + $lane_height}]
  return [list [list $left [expr {$spine_south - $channel_mouth}] $right $spine_south] \
    [list $left $north_row $right [expr {$north_row + $channel_mouth}]]]
}

# Feedthrough pins spread over the channel between columns 2 and 3, the
# clock in the middle of the west edge, every other pin on the west edge.
proc place_ports {} {
  global feedthrough_spread pin_layers_west pin_layer_feedthrough pin_min_distance
  set grid [lane_grid]
  dict with grid {}
  set block [ord::get_db_block]
  set left [expr {$feedthrough_middle - $feedthrough_spread / 2.0}]
  set right [expr {$feedthrough_middle + $feedthrough_spread / 2.0}]

  place_pin -pin_name clk -layer [lindex $pin_layers_west 0] \
    -location [list 0 [expr {$height / 2.0}]] -force_to_die_boundary
  set south {}
  set north {}
  set west {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND} || $name == "clk"} {
      continue
    }
    if {[string match ft_in_* $name]} {
      lappend south $name
    } elseif {[string match ft_out_* $name]} {
      lappend north $name
    } else {
      lappend west $name
    }
  }
  set_io_pin_constraint -pin_names $south -region bottom:$left-$right
  set_io_pin_constraint -pin_names $north -region top:$left-$right
  set_io_pin_constraint -pin_names $west -region left:*
  place_pins -hor_layers $pin_layers_west -ver_layers $pin_layer_feedthrough -min_distance $pin_min_distance
}

# The top's clock is a trunk along the spine, split in two levels to one tap a
# lane column. Each tap drives the clock pins of its column's two lanes, and a
# branch buffer beside it feeds the top's own sinks nearby. The top's sinks are
# split into sets: the west region's flops, each feedthrough station's flops,
# the spine's flops by column, and the flops behind each clock gate. Every set
# hangs from a buffer chain of its own whose length and last size aim the set's
# mean arrival at the lanes' mean sink arrival at SS.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc new_buffer {name master x y} {
  set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] $name]
  set box [[$inst getMaster] getWidth]
  $inst setLocation [expr {int($x - $box / 2)}] [expr {int($y)}]
  $inst setPlacementStatus PLACED
  return $inst
}

proc new_clock_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  $net setSigType CLOCK
  return $net
}

# One buffer from a net to a new net of its own.
proc drive {name master x y input} {
  set inst [new_buffer $name $master $x $y]
  [$inst findITerm A] connect $input
  set net [new_clock_net $name]
  [$inst findITerm Y] connect $net
  lappend ::trunk_cells $inst
  return $net
}

# Repeaters on a straight run, then the node at its end.
proc run_to {name master x1 y1 x2 y2 input} {
  set length [expr {(abs($x2 - $x1) + abs($y2 - $y1)) / double($::dbu)}]
  set pieces [expr {max(1, int(ceil($length / $::trunk_repeat_distance)))}]
  set net $input
  for {set i 1} {$i < $pieces} {incr i} {
    set x [expr {$x1 + ($x2 - $x1) * $i / double($pieces)}]
    set y [expr {$y1 + ($y2 - $y1) * $i / double($pieces)}]
    set net [drive ${name}_repeater_$i $master $x $y $net]
  }
  return [drive $name $master $x2 $y2 $net]
}

proc iterm_centre {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# SINKS
set clock_net [[$block findBTerm clk] getNet]
set lane_pins {}
set gates {}
set flops {}
foreach iterm [$clock_net getITerms] {
  set master [[$iterm getInst] getMaster]
  if {[$master isBlock]} {
    lappend lane_pins $iterm
  } elseif {[string match $clock_gate_pattern [$master getName]]} {
    lappend gates $iterm
  } else {
    lappend flops $iterm
  }
}
puts "clock trunk: [llength $lane_pins] lane pins, [llength $gates] clock gates, [llength $flops] flops on clk"

# LANE GRID
# Columns by the x of their lanes' clock pins, and the spine's centre line
# half way between the two rows of pins.
set columns {}
set pin_ys {}
foreach iterm $lane_pins {
  lassign [iterm_centre $iterm] x y
  dict lappend columns $x $iterm
  lappend pin_ys $y
}
set column_xs [lsort -integer [dict keys $columns]]
set spine_y [expr {int([mean_of $pin_ys])}]
set west_edge 1e12
foreach iterm $lane_pins {
  set west_edge [expr {min($west_edge, [[[$iterm getInst] getBBox] xMin])}]
}

# TRUNK
# Each level splits the columns in two halves at the middle of their pins, so
# every tap sits at one wire length from the root.
set trunk_cells {}
set port_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set root_x [expr {[$port_box xMax] + int($trunk_root_offset * $dbu)}]
set root_net [new_clock_net clock_trunk_port]
foreach iterm [$clock_net getITerms] {
  $iterm disconnect
}
set root [new_buffer clock_trunk_root $trunk_buffer $root_x $spine_y]
[$root findITerm A] connect $clock_net
[$root findITerm Y] connect $root_net
lappend trunk_cells $root

proc split_columns {name xs x y input} {
  global trunk_buffer spine_y columns branch_nets upper_nets
  set middle [expr {int([mean_of $xs])}]
  if {[llength $xs] == 1} {
    dict set upper_nets [lindex $xs 0] [list $input $x $y]
    set tap [run_to ${name}_lanes $trunk_buffer $x $y $middle $spine_y $input]
    foreach iterm [dict get $columns [lindex $xs 0]] {
      $iterm connect $tap
    }
    dict set branch_nets [lindex $xs 0] [run_to ${name}_branch $trunk_buffer $x $y $middle $spine_y $input]
    return
  }
  set net [run_to $name $trunk_buffer $x $y $middle $spine_y $input]
  set half [expr {[llength $xs] / 2}]
  split_columns ${name}_0 [lrange $xs 0 [expr {$half - 1}]] $middle $spine_y $net
  split_columns ${name}_1 [lrange $xs $half end] $middle $spine_y $net
}
set branch_nets {}
set upper_nets {}
split_columns clock_trunk $column_xs $root_x $spine_y $root_net
puts "clock trunk: [llength $trunk_cells] buffers, taps at [join [lmap x $column_xs {micron $x}] { }] um on y [micron $spine_y]"

# SINK SETS
# A set holds the pins that its chain drives and the flop clock pins whose mean
# arrival it aims.
proc nearest_column {x} {
  global column_xs
  set best [lindex $column_xs 0]
  foreach column $column_xs {
    if {abs($column - $x) < abs($best - $x)} {
      set best $column
    }
  }
  return $best
}

set sets {}
foreach iterm $flops {
  set name [[$iterm getInst] getName]
  lassign [iterm_centre $iterm] x y
  set key ""
  foreach station {0 1 2} {
    if {[regexp [format $station_pattern $station] $name]} {
      set key station$station
    }
  }
  if {$key == ""} {
    if {$x < $west_edge} {
      set key west
    } else {
      set key spine[lsearch $column_xs [nearest_column $x]]
    }
  }
  dict lappend sets $key $iterm
}
set index 0
foreach iterm $gates {
  dict set sets gate$index [list $iterm]
  incr index
}

# Flop clock pins behind a gate, for its aim.
proc gated_flops {gate} {
  set net [[[$gate getInst] findITerm GCLK] getNet]
  set pins {}
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] == "INPUT"} {
      lappend pins $iterm
    }
  }
  return $pins
}

set chains {}
set tree_nets {}
dict for {key pins} $sets {
  set xs {}
  set ys {}
  foreach iterm $pins {
    lassign [iterm_centre $iterm] x y
    lappend xs $x
    lappend ys $y
  }
  set centre [list [expr {int([mean_of $xs])}] [expr {int([mean_of $ys])}]]
  set net [new_clock_net clock_set_$key]
  foreach iterm $pins {
    $iterm connect $net
  }
  if {[string match gate* $key]} {
    set aims [gated_flops [lindex $pins 0]]
    lappend tree_nets [[[[lindex $pins 0] getInst] findITerm GCLK] getNet]
  } else {
    set aims $pins
    lappend tree_nets $net
  }
  set column [nearest_column [lindex $centre 0]]
  set far [expr {abs([lindex $centre 1] - $spine_y) > $chain_far_distance * $dbu}]
  dict set chains $key [dict create net $net centre $centre column $column far $far aims $aims cells {} \
    count 0 size $chain_buffer]
}
puts "clock trunk: [dict size $chains] sink sets"

# CHAINS
# Buffers spaced evenly from the column's branch buffer, along the spine and
# then across, to the set's centre.
# Sets far out from the spine start a level up the trunk, ahead of the tap.
proc chain_start {key} {
  global chains branch_nets upper_nets spine_y
  set chain [dict get $chains $key]
  set column [dict get $chain column]
  if {[dict get $chain far]} {
    return [dict get $upper_nets $column]
  }
  return [list [dict get $branch_nets $column] $column $spine_y]
}

proc build_chain {key count size} {
  global chains branch_nets spine_y chain_buffer
  set chain [dict get $chains $key]
  foreach inst [dict get $chain cells] {
    set output [[$inst findITerm Y] getNet]
    odb::dbInst_destroy $inst
    if {$output != [dict get $chain net]} {
      odb::dbNet_destroy $output
    }
  }
  lassign [chain_start $key] input x1 y1
  lassign [dict get $chain centre] x2 y2
  set length [expr {abs($x2 - $x1) + abs($y2 - $y1)}]
  set cells {}
  for {set i 1} {$i <= $count} {incr i} {
    set along [expr {$length * $i / double($count)}]
    if {$along <= abs($x2 - $x1)} {
      set x [expr {$x1 + ($x2 > $x1 ? 1 : -1) * $along}]
      set y $y1
    } else {
      set x $x2
      set y [expr {$y1 + ($y2 > $y1 ? 1 : -1) * ($along - abs($x2 - $x1))}]
    }
    set master [expr {$i == $count ? $size : $chain_buffer}]
    set inst [new_buffer clock_chain_${key}_$i $master $x $y]
    [$inst findITerm A] connect $input
    if {$i == $count} {
      set input [dict get $chain net]
    } else {
      set input [new_clock_net clock_chain_${key}_$i]
    }
    [$inst findITerm Y] connect $input
    lappend cells $inst
  }
  dict set chain cells $cells
  dict set chain count $count
  dict set chain size $size
  dict set chains $key $chain
}

proc least_count {key} {
  global chains dbu chain_repeat_distance
  set chain [dict get $chains $key]
  lassign [chain_start $key] input x1 y1
  lassign [dict get $chain centre] x2 y2
  set length [expr {(abs($x2 - $x1) + abs($y2 - $y1)) / double($dbu)}]
  return [expr {max(1, int(ceil($length / $chain_repeat_distance)))}]
}

dict for {key chain} $chains {
  build_chain $key [least_count $key] $chain_buffer
}

# TREES
foreach name $own_tree_clocks {
  lappend tree_nets [[$block findBTerm $name] getNet]
}
# A level's settings may add options of the tree builder for these trees (set_tree_options).
clock_tree_synthesis -clk_nets [lmap net $tree_nets {$net getName}] -max_skew $clock_max_skew \
  -max_slew $clock_max_slew -root_buf $tree_root_buffer -apply_ndr none \
  {*}[expr {[info exists set_tree_options] ? $set_tree_options : {}}]
report_cts -out_file $build_dir/cts/cts.rpt
estimate_parasitics -placement

# LANE PINS
# The sets' chains load the trunk unevenly. Each column's lane buffer takes
# its fastest size first, and the columns are then brought to the latest of
# them, so the latest lane pin is as early as the taps allow and the pins
# still lie together. Aiming at the columns' mean instead left the latest
# pin 8 ps past its budget (run r23).
lassign [clock_sinks clk] unused lane_sta_pins
proc column_late {column} {
  set lates {}
  foreach iterm [dict get $::columns $column] {
    lappend lates [lindex [clock_arrival [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] SS] 1]
  }
  return [mean_of $lates]
}
proc column_buffer {column} {
  return [[[[lindex [dict get $::columns $column] 0] getNet] getFirstDriverTerm] getInst]
}
foreach column $column_xs {
  set buffer [column_buffer $column]
  set fastest [[$buffer getMaster] getName]
  set earliest 1e9
  foreach size $lane_tap_buffers {
    $buffer swapMaster [[ord::get_db] findMaster $size]
    estimate_parasitics -placement
    set late [column_late $column]
    if {$late < $earliest} {
      set earliest $late
      set fastest $size
    }
  }
  $buffer swapMaster [[ord::get_db] findMaster $fastest]
}
estimate_parasitics -placement
foreach pass {1 2} {
  set lane_aim [tcl::mathfunc::max {*}[lmap column $column_xs {column_late $column}]]
  foreach column $column_xs {
    set buffer [column_buffer $column]
    set best_size [[$buffer getMaster] getName]
    set best_error 1e9
    foreach size $lane_tap_buffers {
      $buffer swapMaster [[ord::get_db] findMaster $size]
      estimate_parasitics -placement
      set error [expr {abs([column_late $column] - $lane_aim)}]
      if {$error < $best_error} {
        set best_error $error
        set best_size $size
      }
    }
    $buffer swapMaster [[ord::get_db] findMaster $best_size]
  }
}
estimate_parasitics -placement

# AIM
# The lanes' mean sink arrival is their clock pins' mean plus the mean flop
# latency inside a lane, from the routed lane's clock report.
set sta_pins {}
foreach pin [all_registers -clock clk -clock_pins] {
  dict set sta_pins [sta::sta_to_db_pin $pin] $pin
}
set lane_lates {}
foreach pin $lane_sta_pins {
  lappend lane_lates [lindex [clock_arrival $pin SS] 1]
}
set report [open $block_view_dir/clock.rpt]
set lane_inside ""
while {[gets $report line] >= 0} {
  regexp {^SS clk flops [0-9]+: .* mean ([-0-9.]+)} $line -> lane_inside
}
close $report
if {$lane_inside == ""} {
  error "no SS flop mean in $block_view_dir/clock.rpt"
}
set aim [expr {[mean_of $lane_lates] + $lane_inside - $top_sink_lead}]
puts [format "clock trunk: lane pins %.1f to %.1f ps at SS, %.1f ps inside, aim %.1f ps, %.1f ps ahead" \
  [tcl::mathfunc::min {*}$lane_lates] [tcl::mathfunc::max {*}$lane_lates] $lane_inside $aim $top_sink_lead]

# At most two dozen pins of each set stand for its mean.
dict for {key chain} $chains {
  set pins {}
  set aims [dict get $chain aims]
  set step [expr {max(1, [llength $aims] / 24)}]
  for {set i 0} {$i < [llength $aims]} {incr i $step} {
    set iterm [lindex $aims $i]
    if {![dict exists $sta_pins $iterm]} {
      error "no register clock pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    lappend pins [dict get $sta_pins $iterm]
  }
  dict set chains $key samples $pins
}

proc set_means {} {
  global chains
  estimate_parasitics -placement
  set means {}
  dict for {key chain} $chains {
    set lates {}
    foreach pin [dict get $chain samples] {
      lappend lates [lindex [clock_arrival $pin SS] 1]
    }
    dict set means $key [mean_of $lates]
  }
  return $means
}

# Two lengths give the delay of one chain buffer, a third meets the aim, and
# the last buffer's size trims what is left.
set first [set_means]
set added 3
dict for {key chain} $chains {
  build_chain $key [expr {[dict get $chain count] + $added}] $chain_buffer
}
set second [set_means]
dict for {key chain} $chains {
  set step [expr {max(2.0, ([dict get $second $key] - [dict get $first $key]) / $added)}]
  set count [expr {[dict get $chain count] - $added}]
  set extra [expr {int(round(($aim - [dict get $first $key]) / $step))}]
  build_chain $key [expr {max([least_count $key], $count + $extra)}] $chain_buffer
  dict set chains $key step $step
  puts [format "clock trunk: set %s from %.1f ps by %.1f ps a buffer, %d buffers" $key [dict get $first $key] $step \
    [dict get $chains $key count]]
}
# Each later pass moves a chain by at most three buffers, with the step taken
# from its last move.
set last {}
foreach pass {1 2 3 4} {
  set means [set_means]
  dict for {key chain} $chains {
    set count [dict get $chain count]
    set mean [dict get $means $key]
    if {[dict exists $last $key]} {
      lassign [dict get $last $key] last_count last_mean
      if {$count != $last_count} {
        dict set chains $key step [expr {max(2.0, ($mean - $last_mean) / ($count - $last_count))}]
      }
    }
    dict set last $key [list $count $mean]
    set error [expr {$aim - $mean}]
    set step [dict get $chains $key step]
    if {abs($error) < 0.6 * $step} {
      continue
    }
    set extra [expr {max(-3, min(3, int(round($error / $step))))}]
    if {$extra == 0} {
      set extra [expr {$error > 0 ? 1 : -1}]
    }
    set count [expr {max([least_count $key], $count + $extra)}]
    if {$count != [dict get $chain count]} {
      build_chain $key $count $chain_buffer
    }
  }
}
set best {}
foreach size $chain_trim_buffers {
  dict for {key chain} $chains {
    build_chain $key [dict get $chain count] $size
  }
  set means [set_means]
  dict for {key chain} $chains {
    set error [expr {abs([dict get $means $key] - $aim)}]
    if {![dict exists $best $key] || $error < [lindex [dict get $best $key] 1]} {
      dict set best $key [list $size $error]
    }
  }
}
dict for {key chain} $chains {
  build_chain $key [dict get $chain count] [lindex [dict get $best $key] 0]
}
set means [set_means]
dict for {key chain} $chains {
  puts [format "clock trunk: set %s, %d pins, chain of %d ending in %s, %.1f ps at SS (aim %.1f)" $key \
    [llength [dict get $chain aims]] [dict get $chain count] [dict get $chain size] [dict get $means $key] $aim]
  set trunk_cells [concat $trunk_cells [dict get $chain cells]]
}

# The legaliser keeps other cells out of a group's region. On the derivative's
# die the trunk's east split and the taps of columns 2 and 3 stand in
# feedthrough station 1's region, and legalising moved the split 18 um off the
# spine and the column 3 tap 50 um west, which put the lane pins 18 ps apart
# (run r26). A level may have trunk cells that stand in a region join its group.
if {[info exists trunk_join_regions] && $trunk_join_regions} {
  set joined 0
  foreach group [$block getGroups] {
    set region [$group getRegion]
    if {$region == "NULL"} {
      continue
    }
    foreach box [$region getBoundaries] {
      foreach inst $trunk_cells {
        lassign [$inst getLocation] x y
        if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
          $group addInst $inst
          incr joined
        }
      }
    }
  }
  puts "clock trunk: $joined trunk cells join the group of the region they stand in"
}

# The repairs keep their hands off the trunk and the chains.
set_dont_touch [lmap inst $trunk_cells {get_cells [$inst getName]}]
detailed_placement
estimate_parasitics -placement

# TRUNK ARRIVALS
set out [open $build_dir/cts/clock_trunk.rpt w]
foreach corner {SS FF} {
  foreach inst $trunk_cells {
    if {[string match clock_chain_* [$inst getName]]} {
      continue
    }
    set pin [get_pins [$inst getName]/Y]
    puts $out [format "%s %s at (%.1f, %.1f): %.1f ps" $corner [$inst getName] [micron [lindex [$inst getLocation] 0]] \
      [micron [lindex [$inst getLocation] 1]] [lindex [clock_arrival $pin $corner] 1]]
  }
  foreach pin $lane_sta_pins {
    puts $out [format "%s %s: %.1f ps" $corner [get_full_name $pin] [lindex [clock_arrival $pin $corner] 1]]
  }
}
close $out

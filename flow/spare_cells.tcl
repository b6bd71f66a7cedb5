# Spare groups go where the logic is, after global placement and before the
# chains are stitched, so that the spare flops join the chains and the tree.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# LOGIC CELLS
proc logic_cell {inst} {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isFiller] || [$master getType] == "CORE_WELLTAP"} {
    return 0
  }
  return [expr {![regexp $::tie_regexp [$master getName]]}]
}

set places {}
foreach inst [$block getInsts] {
  if {[logic_cell $inst]} {
    set box [$inst getBBox]
    lappend places [list [$box xCenter] [$box yCenter]]
  }
}
if {[llength $places] == 0} {
  error "spare cells: no logic cell is placed"
}
set logic_count [llength $places]

# The repairs after this stage put buffers beside the ports and the macro
# and lane pins, so those places count as logic too.
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    set box [$bpin getBBox]
    lappend places [list [$box xCenter] [$box yCenter]]
  }
}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} || [$iterm getNet] == "NULL"} {
      continue
    }
    set box [$iterm getBBox]
    lappend places [list [$box xCenter] [$box yCenter]]
  }
}

# COVER
# Places are counted in square bins. Each new group goes to the bin that
# reaches the most places still without a group, at the mean of that bin's
# places, until every place has one within the reach.
proc cover {places reach chosen {forbid {}}} {
  set bin [expr {round($::spare_bin * $::dbu)}]
  set counts [dict create]
  set sums [dict create]
  foreach place $places {
    lassign $place x y
    set covered 0
    foreach centre $chosen {
      if {hypot($x - [lindex $centre 0], $y - [lindex $centre 1]) <= $reach} {
        set covered 1
        break
      }
    }
    set key [list [expr {$x / $bin}] [expr {$y / $bin}]]
    if {![dict exists $counts $key]} {
      dict set counts $key 0
      dict set sums $key {0 0 0}
    }
    lassign [dict get $sums $key] sx sy number
    dict set sums $key [list [expr {$sx + $x}] [expr {$sy + $y}] [expr {$number + 1}]]
    if {!$covered} {
      dict incr counts $key
    }
  }
  set span [expr {int(ceil($reach / double($bin)))}]
  set near [dict create]
  dict for {key count} $counts {
    lassign $key i j
    set list {}
    for {set di -$span} {$di <= $span} {incr di} {
      for {set dj -$span} {$dj <= $span} {incr dj} {
        set other [list [expr {$i + $di}] [expr {$j + $dj}]]
        if {[dict exists $counts $other] && hypot($di * $bin, $dj * $bin) <= $reach} {
          lappend list $other
        }
      }
    }
    dict set near $key $list
  }
  set open [dict filter $counts script {key count} {expr {$count > 0}}]
  set added {}
  while {[dict size $open] > 0} {
    set best ""
    set best_count 0
    dict for {key list} $near {
      if {[llength $forbid]} {
        lassign [dict get $sums $key] sx sy number
        set x [expr {$sx / $number}]
        if {$x >= [lindex $forbid 0] && $x <= [lindex $forbid 1]} {
          continue
        }
      }
      set count 0
      foreach other $list {
        if {[dict exists $open $other]} {
          incr count [dict get $open $other]
        }
      }
      if {$count > $best_count} {
        set best $key
        set best_count $count
      }
    }
    if {$best == ""} {
      puts "spare cells: [dict size $open] bins left that no allowed place reaches"
      break
    }
    foreach other [dict get $near $best] {
      dict unset open $other
    }
    lassign [dict get $sums $best] sx sy number
    lappend added [list [expr {$sx / $number}] [expr {$sy / $number}]]
  }
  return $added
}
# FEEDTHROUGH CHANNEL
# The channel's wires are crowded already, so it gets the fewest groups that
# reach all of it with the wider reach of the rows, evenly along its length.
set blocks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend blocks [$inst getBBox]
  }
}
set skip {}
if {[info exists feedthrough_channel]} {
  set lefts [lsort -integer -unique [lmap box $blocks {$box xMin}]]
  set rights [lsort -integer -unique [lmap box $blocks {$box xMax}]]
  set skip [list [lindex $rights $feedthrough_channel] [lindex $lefts [expr {$feedthrough_channel + 1}]]]
}
proc in_channel {x} {
  return [expr {[llength $::skip] && $x >= [lindex $::skip 0] && $x <= [lindex $::skip 1]}]
}
set forbid {}
if {[llength $skip]} {
  set margin [expr {round($spare_channel_margin * $dbu)}]
  set forbid [list [expr {[lindex $skip 0] - $margin}] [expr {[lindex $skip 1] + $margin}]]
}
set outside {}
set channel {}
foreach place $places {
  if {[in_channel [lindex $place 0]]} {
    lappend channel $place
  } else {
    lappend outside $place
  }
}
set chosen [cover $outside [expr {$spare_reach * $dbu}] {}]
set logic_groups [llength $chosen]

# FREE ROWS
# Repair buffers also land far from any logic of this stage, along the die's
# edges and in empty parts of the rows, so the top also covers every row
# outside the lanes with a wider reach.
if {[info exists spare_row_reach]} {
  set step [expr {round($spare_bin * $dbu)}]
  set row_step [expr {round($row_height * $dbu)}]
  set points {}
  set bottom [[$block getCoreArea] yMin]
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {(([$box yMin] - $bottom) / $row_step) % $spare_row_sample} {
      continue
    }
    set y [$box yCenter]
    for {set x [expr {[$box xMin] + $step / 2}]} {$x < [$box xMax]} {incr x $step} {
      set free 1
      foreach other $blocks {
        if {$x >= [$other xMin] && $x <= [$other xMax] && $y >= [$other yMin] && $y <= [$other yMax]} {
          set free 0
          break
        }
      }
      if {!$free} {
        continue
      }
      if {[in_channel $x]} {
        lappend channel [list $x $y]
      } else {
        lappend points [list $x $y]
      }
    }
  }
  set chosen [concat $chosen [cover $points [expr {$spare_row_reach * $dbu}] $chosen $forbid]]
}
# Each half of the channel gets its groups evenly between the spine and the
# end station, so none stands at the crowded mouths or among a station's
# flops. The groups beside the channel's ends reach those stations.
set channel_groups 0
if {[llength $skip]} {
  set core [$block getCoreArea]
  set width [expr {[lindex $skip 1] - [lindex $skip 0]}]
  set span [expr {2.0 * sqrt(pow($spare_row_reach * $dbu, 2) - pow($width / 2.0, 2))}]
  set centre [expr {([lindex $skip 0] + [lindex $skip 1]) / 2}]
  set south {}
  set north {}
  foreach box $blocks {
    if {[$box xMax] == [lindex $skip 0] || [$box xMin] == [lindex $skip 1]} {
      if {[$box yMax] < [$core yCenter]} {
        lappend south [$box yMax]
      } else {
        lappend north [$box yMin]
      }
    }
  }
  set reach [expr {round($spare_station_keepout * $dbu)}]
  foreach {low high} [list [expr {[$core yMin] + $reach}] [tcl::mathfunc::max {*}$south] \
      [tcl::mathfunc::min {*}$north] [expr {[$core yMax] - $reach}]] {
    set count [expr {int(ceil(($high - $low) / $span))}]
    for {set i 0} {$i < $count} {incr i} {
      set chosen [linsert $chosen 0 [list $centre [expr {int($low + ($i + 0.5) * ($high - $low) / $count)}]]]
      incr channel_groups
    }
  }
}
puts "spare cells: [llength $chosen] groups, $logic_groups of them for the logic"

# SLOTS
# Each group takes the nearest stretch of one row that is free of blocks,
# blockages and fixed cells, and stays there as firm, so that detailed
# placement moves the other cells round it.
set row_step [expr {round($row_height * $dbu)}]
set site_step [expr {round($site_width * $dbu)}]
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend rows [list [$box yMin] [$box xMin] [$box xMax] [$row getOrient]]
}
set taken [dict create]
proc take {x1 y1 x2 y2} {
  foreach row $::rows {
    lassign $row y
    if {$y + $::row_step > $y1 && $y < $y2} {
      dict lappend ::taken $y [list $x1 $x2]
    }
  }
}
set halo [expr {round($macro_halo * $dbu)}]
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[[$inst getMaster] isBlock]} {
    take [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]
  } elseif {[$inst isFixed]} {
    take [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  take [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

proc free_slot {cx cy width {probe 0}} {
  set ordered [lsort -integer -index 0 [lmap row $::rows {list [expr {abs([lindex $row 0] - $cy)}] $row}]]
  set best ""
  set best_distance 1e18
  foreach item $ordered {
    lassign $item dy row
    if {$dy > $best_distance} {
      break
    }
    lassign $row y xmin xmax orient
    set spans {}
    if {[dict exists $::taken $y]} {
      set spans [lsort -integer -index 0 [dict get $::taken $y]]
    }
    lappend spans [list $xmax $xmax]
    set from $xmin
    foreach span $spans {
      lassign $span left right
      set low [expr {$xmin + ($from - $xmin + $::site_step - 1) / $::site_step * $::site_step}]
      set high [expr {min($left, $xmax) - $width}]
      if {$high >= $low} {
        set x [expr {$cx - $width / 2}]
        set x [expr {$xmin + ($x - $xmin) / $::site_step * $::site_step}]
        set x [expr {max($low, min($x, $xmin + ($high - $xmin) / $::site_step * $::site_step))}]
        if {$x >= $low && $x <= $high} {
          set distance [expr {hypot($x + $width / 2 - $cx, $dy)}]
          if {$distance < $best_distance} {
            set best_distance $distance
            set best [list $x $y $orient]
          }
        }
      }
      set from [expr {max($from, $right)}]
    }
  }
  if {$best == ""} {
    error "spare cells: no free row near ([micron $cx], [micron $cy])"
  }
  lassign $best x y
  if {!$probe} {
    take $x $y [expr {$x + $width}] [expr {$y + 1}]
  }
  return $best
}

# GROUPS
# A group's cells stand side by side on one row, inputs on the group's low tie
# and outputs open. The flop's clock and scan enable are the functional ones,
# and its scan input is stitched with the rest. Only the groups placed for the
# logic hold a flop: one in an empty row or in the channel would pull its
# clock set's tree out towards the die's edge.
set clock_net [[$block findBTerm clk] getNet]
set scan_enable [[$block findBTerm scan_en] getNet]
set held_nets {}
foreach net [list $clock_net $scan_enable] {
  if {[$net isDoNotTouch]} {
    lappend held_nets $net
    $net setDoNotTouch 0
  }
}
proc make_group {index cx cy with_flop} {
  global spare_kinds block clock_net scan_enable spares
  set width 0
  foreach {kind master_name} $spare_kinds {
    if {$kind != "flop" || $with_flop} {
      incr width [[[ord::get_db] findMaster $master_name] getWidth]
    }
  }
  lassign [free_slot $cx $cy $width] x y orient
  set centre [list [expr {$x + $width / 2}] $y]
  set low [odb::dbNet_create $block spare_${index}_low]
  set high [odb::dbNet_create $block spare_${index}_high]
  foreach {kind master_name} $spare_kinds {
    if {$kind == "flop" && !$with_flop} {
      continue
    }
    set master [[ord::get_db] findMaster $master_name]
    if {$master == "NULL"} {
      error "spare cells: no master $master_name"
    }
    set inst [odb::dbInst_create $block $master spare_${index}_$kind]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    incr x [$master getWidth]
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND}} {
        continue
      }
      set pin [[$iterm getMTerm] getName]
      if {$kind == "tie_low" && $pin == "L"} {
        $iterm connect $low
      } elseif {$kind == "tie_high" && $pin == "H"} {
        $iterm connect $high
      } elseif {$kind == "flop" && $pin == "CLK"} {
        $iterm connect $clock_net
      } elseif {$kind == "flop" && $pin == "SE"} {
        $iterm connect $scan_enable
      } elseif {$kind == "flop" && $pin == "SI"} {
        continue
      } elseif {$kind == "flop" && $pin == "QN"} {
        set output [odb::dbNet_create $block spare_${index}_flop_qn]
        $iterm connect $output
        [$inst findITerm SI] connect $output
      } elseif {[$iterm isInputSignal]} {
        $iterm connect $low
      }
    }
    # A spare flop is left free, since the tree builder stops at a held one.
    if {$kind != "flop"} {
      $inst setDoNotTouch 1
    }
    lappend spares $inst
  }
  $low setDoNotTouch 1
  $high setDoNotTouch 1
  return $centre
}

set spares {}
set placed {}
set index 0
foreach centre $chosen {
  # The other groups keep out of the feedthrough channel and away from its
  # mouths, where its wires cross the spine and reach the ports.
  if {$index == $channel_groups && [llength $skip]} {
    set core [$block getCoreArea]
    take [lindex $forbid 0] [$core yMin] [lindex $forbid 1] [$core yMax]
  }
  set with_flop [expr {$index >= $channel_groups && $index < $channel_groups + $logic_groups}]
  lappend placed [make_group $index {*}$centre $with_flop]
  incr index
}

# GAPS
# A group stands where a free row allowed, which can be some way from the
# place that the cover chose. Every logic cell and row place outside the
# channel's zone is measured against the groups as placed, and a group
# without a flop goes next to the farthest one still out of reach, where a
# free row lies near it. The channel's groups stop short of the end stations,
# so where spare_channel_ends is set, the zone's ends in front of the
# channel's mouths are measured too, and their groups stand beside the zone.
if {[info exists spare_limit]} {
  set core [$block getCoreArea]
  set band -1
  if {[info exists spare_channel_ends] && $spare_channel_ends} {
    set band [expr {round($spare_station_keepout * $dbu)}]
  }
  set targets {}
  foreach target [concat [lrange $places 0 [expr {$logic_count - 1}]] $points] {
    lassign $target x y
    if {![llength $forbid] || $x < [lindex $forbid 0] || $x > [lindex $forbid 1]
        || $y < [$core yMin] + $band || $y > [$core yMax] - $band} {
      lappend targets $target
    }
  }
  set limit [expr {$spare_limit * $dbu}]
  set nearest {}
  foreach target $targets {
    lassign $target x y
    set best 1e18
    foreach centre $placed {
      set best [expr {min($best, hypot($x - [lindex $centre 0], $y - [lindex $centre 1]))}]
    }
    lappend nearest $best
  }
  set gap_groups 0
  set missed 0
  while {1} {
    set far -1
    set far_distance $limit
    for {set i 0} {$i < [llength $nearest]} {incr i} {
      if {[lindex $nearest $i] > $far_distance} {
        set far $i
        set far_distance [lindex $nearest $i]
      }
    }
    if {$far < 0} {
      break
    }
    lassign [lindex $targets $far] x y
    lassign [free_slot $x $y [expr {round(5.0 * $dbu)}] 1] sx sy
    set allowed [expr {$limit / 2}]
    if {[llength $forbid] && $x >= [lindex $forbid 0] && $x <= [lindex $forbid 1]} {
      set allowed [expr {$allowed + min($x - [lindex $forbid 0], [lindex $forbid 1] - $x)}]
    }
    if {hypot($sx - $x, $sy - $y) > $allowed} {
      lset nearest $far 0.0
      incr missed
      continue
    }
    set centre [make_group $index $x $y 0]
    incr index
    incr gap_groups
    for {set i 0} {$i < [llength $nearest]} {incr i} {
      lassign [lindex $targets $i] tx ty
      set distance [expr {hypot($tx - [lindex $centre 0], $ty - [lindex $centre 1])}]
      if {$distance < [lindex $nearest $i]} {
        lset nearest $i $distance
      }
    }
  }
  puts [format "spare cells: %d groups for gaps, %d places that no free row within %.1f um reaches" \
    $gap_groups $missed $spare_limit]
}

foreach net $held_nets {
  $net setDoNotTouch 1
}
global_connect
puts [format "spare cells: %d groups, %d with a flop, %d cells, %.1f%% of %d logic cells, reach %.1f um" $index \
  $logic_groups [llength $spares] [expr {100.0 * [llength $spares] / $logic_count}] $logic_count $spare_reach]

# REVISION CELLS
# Each revision bit has a tie cell of either value. Both stand side by side
# on one row near the reader, so that a wiring change alone flips the bit.
if {[info exists revision_cells]} {
  set pairs [dict create]
  foreach inst [$block getInsts] {
    if {[regexp $revision_cells [$inst getName]]} {
      regsub {u_(high|low)$} [$inst getName] {} bit
      dict lappend pairs $bit $inst
    }
  }
  if {[dict size $pairs] != $revision_bits} {
    error "spare cells: [dict size $pairs] revision bits, $revision_bits expected"
  }
  dict for {bit insts} $pairs {
    set used {}
    set unused {}
    foreach inst $insts {
      set net NULL
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
          set net [$iterm getNet]
        }
      }
      if {$net != "NULL" && [llength [$net getITerms]] > 1} {
        lappend used $inst
        $net setDoNotTouch 1
      } else {
        lappend unused $inst
      }
      $inst setDoNotTouch 1
    }
    if {[llength $used] != 1 || [llength $unused] != 1} {
      error "spare cells: revision bit $bit has [llength $used] used and [llength $unused] unused tie cells"
    }
    set used [lindex $used 0]
    set unused [lindex $unused 0]
    set box [$used getBBox]
    set width [expr {[[$used getMaster] getWidth] + [[$unused getMaster] getWidth]}]
    lassign [free_slot [$box xCenter] [$box yCenter] $width] x y orient
    foreach inst [list $used $unused] {
      $inst setOrient $orient
      $inst setLocation $x $y
      $inst setPlacementStatus FIRM
      incr x [[$inst getMaster] getWidth]
    }
  }
  puts "spare cells: [dict size $pairs] revision bits, each tie cell beside its twin"
}

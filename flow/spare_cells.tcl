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
proc cover {places reach chosen} {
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
    foreach other [dict get $near $best] {
      dict unset open $other
    }
    lassign [dict get $sums $best] sx sy number
    lappend added [list [expr {$sx / $number}] [expr {$sy / $number}]]
  }
  return $added
}
set chosen [cover $places [expr {$spare_reach * $dbu}] {}]
set logic_groups [llength $chosen]

# FREE ROWS
# Repair buffers also land far from any logic of this stage, along the die's
# edges and in empty parts of the rows, so the top also covers every row
# outside the lanes with a wider reach.
if {[info exists spare_row_reach]} {
  set blocks {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend blocks [$inst getBBox]
    }
  }
  # The feedthrough channel is crowded already, and the logic pass covers
  # its stations.
  set skip {}
  if {[info exists feedthrough_channel]} {
    set lefts [lsort -integer -unique [lmap box $blocks {$box xMin}]]
    set rights [lsort -integer -unique [lmap box $blocks {$box xMax}]]
    set skip [list [lindex $rights $feedthrough_channel] [lindex $lefts [expr {$feedthrough_channel + 1}]]]
  }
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
      set free [expr {![llength $skip] || $x < [lindex $skip 0] || $x > [lindex $skip 1]}]
      foreach other $blocks {
        if {$x >= [$other xMin] && $x <= [$other xMax] && $y >= [$other yMin] && $y <= [$other yMax]} {
          set free 0
          break
        }
      }
      if {$free} {
        lappend points [list $x $y]
      }
    }
  }
  set chosen [concat $chosen [cover $points [expr {$spare_row_reach * $dbu}] $chosen]]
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

proc free_slot {cx cy width} {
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
  take $x $y [expr {$x + $width}] [expr {$y + 1}]
  return $best
}

# GROUPS
# A group's cells stand side by side on one row, inputs on the group's low tie
# and outputs open. The flop's clock and scan enable are the functional ones,
# and its scan input is stitched with the rest.
set clock_net [[$block findBTerm clk] getNet]
set scan_enable [[$block findBTerm scan_en] getNet]
set held_nets {}
foreach net [list $clock_net $scan_enable] {
  if {[$net isDoNotTouch]} {
    lappend held_nets $net
    $net setDoNotTouch 0
  }
}
set spares {}
set index 0
foreach centre $chosen {
  lassign $centre cx cy
  set width 0
  foreach {kind master_name} $spare_kinds {
    incr width [[[ord::get_db] findMaster $master_name] getWidth]
  }
  lassign [free_slot $cx $cy $width] x y orient
  set low [odb::dbNet_create $block spare_${index}_low]
  set high [odb::dbNet_create $block spare_${index}_high]
  foreach {kind master_name} $spare_kinds {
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
  incr index
}
foreach net $held_nets {
  $net setDoNotTouch 1
}
global_connect
puts [format "spare cells: %d groups of %d cells, %d cells, %.1f%% of %d logic cells, reach %.1f um" $index \
  [expr {[llength $spare_kinds] / 2}] [llength $spares] [expr {100.0 * [llength $spares] / $logic_count}] \
  $logic_count $spare_reach]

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

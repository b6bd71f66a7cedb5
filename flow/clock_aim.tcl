# The top's sink sets were aimed on wires estimated from the placement. On the
# routed wires each set is measured again, and a set that misses the aim gets
# a chain of another length or last size. The change is judged on estimated
# wires, as a shift from what the routed set shows.
set block [ord::get_db_block]

# AIM
set report [open $block_view_dir/clock.rpt]
set lane_inside ""
while {[gets $report line] >= 0} {
  regexp {^SS clk flops [0-9]+: .* mean ([-0-9.]+)} $line -> lane_inside
}
close $report
if {$lane_inside == ""} {
  error "no SS flop mean in $block_view_dir/clock.rpt"
}
lassign [clock_sinks clk] unused lane_pins
set lane_lates {}
foreach pin $lane_pins {
  lappend lane_lates [lindex [clock_arrival $pin SS] 1]
}
set aim [expr {[mean_of $lane_lates] + $lane_inside - $top_sink_lead}]

# SETS
# Each flop belongs to the set whose net its clock passes, up through the
# tree's buffers and any clock gate.
proc set_of {iterm} {
  for {set depth 0} {$depth < 40} {incr depth} {
    set net [$iterm getNet]
    if {$net == "NULL"} {
      return ""
    }
    if {[regexp {^clock_set_(.+)$} [$net getName] -> key]} {
      return $key
    }
    set driver [$net getFirstOutput]
    if {$driver == "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set iterm [$inst findITerm A]
    if {$iterm == "NULL"} {
      set iterm [$inst findITerm CLK]
    }
    if {$iterm == "NULL"} {
      return ""
    }
  }
  return ""
}

set samples {}
foreach pin [lindex [clock_sinks clk] 0] {
  set key [set_of [sta::sta_to_db_pin $pin]]
  if {$key != ""} {
    dict lappend samples $key $pin
  }
}
set sets {}
foreach net [$block getNets] {
  if {![regexp {^clock_set_(.+)$} [$net getName] -> key]} {
    continue
  }
  set cells {}
  foreach inst [$block getInsts] {
    if {[regexp "^clock_chain_${key}_(\[0-9\]+)\$" [$inst getName] -> number]} {
      lappend cells [list $number $inst]
    }
  }
  set cells [lmap item [lsort -integer -index 0 $cells] {lindex $item 1}]
  if {![dict exists $samples $key] || ![llength $cells]} {
    error "clock aim: set $key has no timed sink or no chain"
  }
  set pins [dict get $samples $key]
  set step [expr {max(1, [llength $pins] / 100)}]
  set chosen {}
  for {set i 0} {$i < [llength $pins]} {incr i $step} {
    lappend chosen [lindex $pins $i]
  }
  dict set sets $key [dict create net $net samples $chosen cells $cells]
}

proc set_mean {key} {
  set lates {}
  foreach pin [dict get $::sets $key samples] {
    lappend lates [lindex [clock_arrival $pin SS] 1]
  }
  return [mean_of $lates]
}

proc chain_shape {key} {
  set cells [dict get $::sets $key cells]
  return [list [llength $cells] [[[lindex $cells end] getMaster] getName]]
}

# MISSES
set routed {}
set misses {}
set out [open $build_dir/aim/clock_aim.rpt w]
dict for {key chain} $sets {
  set mean [set_mean $key]
  dict set routed $key $mean
  if {abs($mean - $aim) > $clock_aim_tolerance} {
    lappend misses $key
  }
  lassign [chain_shape $key] count size
  puts $out [format "routed set %-10s %4d sinks, chain of %2d ending in %-18s %.1f ps at SS, %+.1f on the aim" $key \
    [llength [dict get $chain samples]] $count $size $mean [expr {$mean - $aim}]]
}
puts [format "clock aim: %d sets, aim %.1f ps at SS (lane pins %.1f, %.1f ps inside, %.1f ps lead), %d off by more than %.1f ps" \
  [dict size $sets] $aim [mean_of $lane_lates] $lane_inside $top_sink_lead [llength $misses] $clock_aim_tolerance]

# CHAINS
# A chain keeps its first cell, so that the trunk net that feeds it is not
# touched, and the rest is rebuilt evenly along the line to its last cell.
proc rebuild_chain {key count size} {
  global sets block chain_buffer
  set chain [dict get $sets $key]
  set cells [dict get $chain cells]
  set first [lindex $cells 0]
  lassign [$first getLocation] x1 y1
  lassign [[lindex $cells end] getLocation] x2 y2
  set rest [lrange $cells 1 end]
  foreach inst $rest {
    $inst setDoNotTouch 0
  }
  foreach inst $rest {
    set output [[$inst findITerm Y] getNet]
    odb::dbInst_destroy $inst
    if {$output != [dict get $chain net]} {
      odb::dbNet_destroy $output
    }
  }
  set input [[$first findITerm Y] getNet]
  set rule [[dict get $chain net] getNonDefaultRule]
  if {$input == [dict get $chain net]} {
    $first setDoNotTouch 0
    [$first findITerm Y] disconnect
    set input [odb::dbNet_create $block clock_chain_${key}_1_net]
    $input setSigType CLOCK
    if {$rule != "NULL"} {
      $input setNonDefaultRule $rule
    }
    [$first findITerm Y] connect $input
    $first setDoNotTouch 1
  }
  set cells [list $first]
  for {set i 2} {$i <= $count} {incr i} {
    set share [expr {($i - 1) / double($count - 1)}]
    set master [expr {$i == $count ? $size : $chain_buffer}]
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] clock_chain_${key}_$i]
    $inst setLocation [expr {int($x1 + ($x2 - $x1) * $share)}] [expr {int($y1 + ($y2 - $y1) * $share)}]
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $input
    if {$i == $count} {
      set input [dict get $chain net]
    } else {
      set input [odb::dbNet_create $block clock_chain_${key}_${i}_net]
      $input setSigType CLOCK
      if {$rule != "NULL"} {
        $input setNonDefaultRule $rule
      }
    }
    [$inst findITerm Y] connect $input
    $inst setDoNotTouch 1
    lappend cells $inst
  }
  dict set sets $key cells $cells
}

proc estimated_means {keys} {
  estimate_parasitics -placement
  set means {}
  foreach key $keys {
    dict set means $key [set_mean $key]
  }
  return $means
}

# SHIFTS
# Every missed chain is tried at up to three buffers shorter or longer, two
# at least, and keeps the length whose estimated shift comes nearest to what
# the routed set needs. Its last size then trims what is left.
if {[llength $misses]} {
  set shapes {}
  foreach key $misses {
    dict set shapes $key [chain_shape $key]
  }
  set base [estimated_means $misses]
  set lengths {}
  foreach offset {-3 -2 -1 1 2 3} {
    foreach key $misses {
      lassign [dict get $shapes $key] count size
      rebuild_chain $key [expr {max(2, $count + $offset)}] $size
    }
    set means [estimated_means $misses]
    foreach key $misses {
      lassign [dict get $shapes $key] count size
      set length [expr {max(2, $count + $offset)}]
      dict set lengths $key $length [expr {[dict get $means $key] - [dict get $base $key]}]
      if {$count >= 2} {
        dict set lengths $key $count 0.0
      }
    }
  }
  foreach key $misses {
    lassign [dict get $shapes $key] count size
    set shift [expr {$aim - [dict get $routed $key]}]
    set chosen [lindex [dict keys [dict get $lengths $key]] 0]
    dict for {length moved} [dict get $lengths $key] {
      if {abs($moved - $shift) < abs([dict get $lengths $key $chosen] - $shift)} {
        set chosen $length
      }
    }
    dict set shapes $key [list $chosen $size]
  }
  set best {}
  foreach size $chain_trim_buffers {
    foreach key $misses {
      rebuild_chain $key [lindex [dict get $shapes $key] 0] $size
    }
    set means [estimated_means $misses]
    foreach key $misses {
      set error [expr {abs([dict get $means $key] - [dict get $base $key] - ($aim - [dict get $routed $key]))}]
      if {![dict exists $best $key] || $error < [lindex [dict get $best $key] 1]} {
        dict set best $key [list $size $error]
      }
    }
  }
  foreach key $misses {
    lassign [dict get $shapes $key] count
    lassign [dict get $best $key] size error
    rebuild_chain $key $count $size
    set line [format "clock aim: set %s at %.1f ps routed (%+.1f on the aim), chain now %d ending in %s, %.1f ps from the aim on estimate" \
      $key [dict get $routed $key] [expr {[dict get $routed $key] - $aim}] $count $size $error]
    puts $line
    puts $out $line
  }
  foreach key $misses {
    set clock_aim_cells [concat $clock_aim_cells [lrange [dict get $sets $key cells] 1 end]]
  }
}
close $out

# SCAN ORDER BY CLOCK LEAF
# Two flops on one leaf net of the tree are clocked together, so a scan hop
# between them needs no hold cell. Once the tree is built, each domain's
# chains are walked again leaf by leaf: the leaves in strips and bands as at
# stitching, and within a leaf the nearest flop next. Runs after the tree and
# before the repairs, at levels whose settings ask for it.
if {![info exists scan_leaf_order] || !$scan_leaf_order} {
  return
}
set block [ord::get_db_block]

proc scan_port {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm == "NULL"} {
    error "no port $name"
  }
  return $bterm
}

proc single_buffer {inst} {
  global buffer_regexp
  return [expr {![[$inst getMaster] isBlock] && [regexp $buffer_regexp [[$inst getMaster] getName]]}]
}

proc input_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

# Net that feeds a chain's first flop: the scan input's net, past the port
# buffer and any repair buffer that feeds nothing else.
proc chain_head {bterm} {
  set net [$bterm getNet]
  if {$net == "NULL"} {
    error "[$bterm getName] is not connected"
  }
  while {1} {
    set loads [input_loads $net]
    if {[llength $loads] != 1 || ![single_buffer [[lindex $loads 0] getInst]]} {
      return $net
    }
    set net [[[[lindex $loads 0] getInst] findITerm Y] getNet]
  }
}

# Pin that takes a chain's last flop, as {instance pin}: the scan output, or
# the input of the buffer nearest the flop in a run that drives nothing else.
proc chain_tail {bterm} {
  set tail [list NULL $bterm]
  set net [$bterm getNet]
  while {$net != "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver == "NULL" || ![single_buffer [$driver getInst]]} {
      break
    }
    if {[llength [input_loads $net]] + [llength [$net getBTerms]] != 1} {
      break
    }
    set tail [list [$driver getInst] [[$driver getInst] findITerm A]]
    set net [[lindex $tail 1] getNet]
  }
  return $tail
}

# Position along the port edge and away from it.
proc edge_position {x y} {
  global port_edge
  if {$port_edge == "top"} {
    return [list $x [expr {[micron [[[ord::get_db_block] getDieArea] yMax]] - $y}]]
  }
  return [list $y $x]
}

proc location {inst} {
  set box [$inst getBBox]
  return [list [micron [$box xCenter]] [micron [$box yCenter]]]
}

# Flops of one leaf from a start point, each time the nearest one left.
proc leaf_walk {flops x y} {
  set left {}
  foreach inst $flops {
    lappend left [concat [location $inst] [list $inst]]
  }
  set walk {}
  while {[llength $left]} {
    set best 0
    set best_distance 1e30
    set index 0
    foreach item $left {
      set distance [expr {abs([lindex $item 0] - $x) + abs([lindex $item 1] - $y)}]
      if {$distance < $best_distance} {
        set best_distance $distance
        set best $index
      }
      incr index
    }
    lassign [lindex $left $best] x y inst
    lappend walk $inst
    set left [lreplace $left $best $best]
  }
  return $walk
}

# FLOPS BY DOMAIN AND LEAF
# Stage registers stay at the ends of the lane chains.
proc stage_register {inst} {
  global scan_stage_regexp
  return [expr {[info exists scan_stage_regexp] && [regexp $scan_stage_regexp [$inst getName]]}]
}

set scan_flops 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] findMTerm SI] != "NULL" && ![stage_register $inst]} {
    incr scan_flops
  }
}
set domain_flops [dict create]
dict for {domain ports} $scan_chains {
  lassign [clock_sinks $domain] pins unused
  set flops {}
  foreach pin $pins {
    set inst [$block findInst [get_full_name [get_property $pin instance]]]
    if {[[$inst getMaster] findMTerm SI] != "NULL" && ![stage_register $inst]} {
      lappend flops $inst
    }
  }
  dict set domain_flops $domain $flops
}
set counted [tcl::mathop::+ {*}[lmap flops [dict values $domain_flops] {llength $flops}]]
if {$counted != $scan_flops} {
  error "scan order: the clock domains hold $counted of $scan_flops scan flops"
}

# WALK AND STITCH
# The domain's flops are cut into strips across the port edge, equal in
# count and taken leaf by leaf, one a chain. In a strip the leaves are walked
# away from the edge in one band and back in the next.
set old_nets [dict create]
set out [open $build_dir/cts/scan_chains.rpt w]
puts $out [format "%-6s %-8s %7s %7s %12s  %s" chain domain length leaves "leaf changes" "first / last"]
set longest 0
set total_changes 0
dict for {domain ports} $scan_chains {
  set leaves [dict create]
  foreach inst [dict get $domain_flops $domain] {
    dict lappend leaves [[[$inst findITerm CLK] getNet] getName] $inst
  }
  set centres [dict create]
  dict for {leaf flops} $leaves {
    set xs [lmap inst $flops {lindex [location $inst] 0}]
    set ys [lmap inst $flops {lindex [location $inst] 1}]
    dict set centres $leaf [list [mean_of $xs] [mean_of $ys]]
  }
  set keyed {}
  dict for {leaf flops} $leaves {
    set leaf_along [lindex [edge_position {*}[dict get $centres $leaf]] 0]
    foreach inst $flops {
      lappend keyed [list $leaf_along [lindex [edge_position {*}[location $inst]] 0] $leaf $inst]
    }
  }
  set keyed [lsort -real -index 0 [lsort -index 2 [lsort -real -index 1 $keyed]]]

  set by_pin {}
  foreach port $ports {
    set box [[lindex [[scan_port "scan_in\[$port\]"] getBPins] 0] getBBox]
    lappend by_pin [list $port [lindex [edge_position [micron [$box xCenter]] [micron [$box yCenter]]] 0] \
      [micron [$box xCenter]] [micron [$box yCenter]]]
  }
  set by_pin [lsort -real -index 1 $by_pin]

  set count [llength $keyed]
  set chains [llength $ports]
  set start 0
  for {set chain 0} {$chain < $chains} {incr chain} {
    set end [expr {($chain + 1) * $count / $chains}]
    set strip [lrange $keyed $start [expr {$end - 1}]]
    set start $end
    lassign [lindex $by_pin $chain] port unused pin_x pin_y

    set strip_leaves [dict create]
    foreach item $strip {
      dict lappend strip_leaves [lindex $item 2] [lindex $item 3]
    }
    set first [lindex $strip 0 0]
    set order {}
    dict for {leaf flops} $strip_leaves {
      lassign [edge_position {*}[dict get $centres $leaf]] along away
      set band [expr {int(($along - $first) / $scan_band)}]
      if {$band % 2} {
        set away [expr {-$away}]
      }
      lappend order [list $band $away $leaf]
    }
    set order [lsort -integer -index 0 [lsort -real -index 1 $order]]

    set members {}
    set x $pin_x
    set y $pin_y
    foreach item $order {
      set walk [leaf_walk [dict get $strip_leaves [lindex $item 2]] $x $y]
      lassign [location [lindex $walk end]] x y
      lappend members {*}$walk
    }

    set members [chain_with_ends $members [scan_port "scan_in\[$port\]"] [scan_port "scan_out\[$port\]"] \
      $scan_last_avoid]

    # STITCH
    set feed [chain_head [scan_port "scan_in\[$port\]"]]
    lassign [chain_tail [scan_port "scan_out\[$port\]"]] tail_inst tail
    foreach flop $members {
      set si [$flop findITerm SI]
      set net [$si getNet]
      if {$net != "NULL"} {
        dict set old_nets [$net getName] 1
        $si disconnect
      }
      $si connect $feed
      set feed [[$flop findITerm QN] getNet]
    }
    set net [$tail getNet]
    if {$net != "NULL"} {
      dict set old_nets [$net getName] 1
    }
    set held [expr {$tail_inst != "NULL" && [$tail_inst isDoNotTouch]}]
    if {$held} {
      $tail_inst setDoNotTouch 0
    }
    $tail disconnect
    $tail connect $feed
    if {$held} {
      $tail_inst setDoNotTouch 1
    }

    # A chain whose last flop drives its scan output directly gets a port
    # buffer beside the pin, as every other switching output has.
    if {$tail_inst == "NULL" && [info exists port_buffer_cell]} {
      set port_name "scan_out\[$port\]"
      set buffer [insert_buffer -buffer_cell $port_buffer_cell -load_pins [get_ports $port_name] \
        -location [pin_centre [scan_port $port_name]] -buffer_name scan_port_buffer_$port \
        -net_name scan_port_net_$port]
      set_dont_touch $buffer
    }

    set changes 0
    set previous ""
    foreach flop $members {
      set leaf [[[$flop findITerm CLK] getNet] getName]
      if {$previous != "" && $leaf != $previous} {
        incr changes
      }
      set previous $leaf
    }
    set total_changes [expr {$total_changes + $changes}]
    set longest [expr {max($longest, [llength $members])}]
    puts $out [format "%-6s %-8s %7d %7d %12d  %s / %s" $port $domain [llength $members] \
      [dict size $strip_leaves] $changes [[lindex $members 0] getName] [[lindex $members end] getName]]
  }
}
close $out

# Buffers that fed only a scan input before the walk now drive nothing. Nets
# are looked up by name, since one can be met twice.
set removed 0
set pending [dict keys $old_nets]
while {[llength $pending]} {
  set net [$block findNet [lindex $pending end]]
  set pending [lrange $pending 0 end-1]
  if {$net == "NULL" || [llength [input_loads $net]] || [llength [$net getBTerms]]} {
    continue
  }
  set driver [$net getFirstOutput]
  if {$driver != "NULL" && [single_buffer [$driver getInst]]} {
    set inst [$driver getInst]
    set input [[$inst findITerm A] getNet]
    odb::dbInst_destroy $inst
    incr removed
    if {$input != "NULL"} {
      lappend pending [$input getName]
    }
  }
  if {[llength [$net getITerms]] == 0} {
    odb::dbNet_destroy $net
  }
}
puts "scan order: [dict size $scan_chains] domains, longest chain $longest flops,\
  $total_changes leaf changes over $scan_flops flops, $removed scan buffers removed"

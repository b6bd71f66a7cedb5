source flow/common.tcl
open_stage global_place $corner_slow

set db [ord::get_db]
set block [ord::get_db_block]
source flow/spare_cells.tcl

# Clock port behind a clock pin, through buffers, inverters and clock gates.
proc clock_root {iterm} {
  for {set depth 0} {$depth < 32} {incr depth} {
    set net [$iterm getNet]
    if {$net == "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] == "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver == ""} {
      return ""
    }
    set inst [$driver getInst]
    set iterm [$inst findITerm CLK]
    if {$iterm == "NULL"} {
      set iterm [$inst findITerm A]
    }
    if {$iterm == "NULL"} {
      return ""
    }
  }
  return ""
}

proc location {inst} {
  set box [$inst getBBox]
  return [list [micron [$box xCenter]] [micron [$box yCenter]]]
}

proc pin_along_edge {bterm} {
  global port_edge
  set box [[lindex [$bterm getBPins] 0] getBBox]
  if {$port_edge == "top"} {
    return [micron [$box xCenter]]
  }
  return [micron [$box yCenter]]
}

proc port_term {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if {$bterm == "NULL"} {
    error "no port $name"
  }
  return $bterm
}

# STAGE REGISTERS
# A lane chain's stage register shifts the same bit in both modes, so its scan
# input joins its data input and it stays off the top's own chains.
set stages {}
if {[info exists scan_stage_regexp]} {
  foreach inst [$block getInsts] {
    if {![regexp $scan_stage_regexp [$inst getName]]} {
      continue
    }
    set si [$inst findITerm SI]
    set data [[$inst findITerm D] getNet]
    if {$si == "NULL" || $data == "NULL"} {
      error "stage register [$inst getName] has no scan input or no data"
    }
    $si disconnect
    $si connect $data
    lappend stages $inst
  }
  if {[llength $stages] != $scan_stage_count} {
    error "[llength $stages] stage registers match '$scan_stage_regexp', not $scan_stage_count"
  }
}

# FLOPS BY DOMAIN
set domains [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] findMTerm SI] == "NULL" || $inst in $stages} {
    continue
  }
  set root [clock_root [$inst findITerm CLK]]
  if {![dict exists $scan_chains $root]} {
    error "flop [$inst getName] is clocked from '$root', which has no scan chain"
  }
  dict lappend domains $root $inst
}

# Position of an instance along the port edge and away from it.
proc edge_position {inst} {
  global port_edge
  lassign [location $inst] x y
  if {$port_edge == "top"} {
    set height [micron [[[ord::get_db_block] getDieArea] yMax]]
    return [list $x [expr {$height - $y}]]
  }
  return [list $y $x]
}

# ORDER BY LOCATION
# Each domain's flops are cut into strips across the port edge, one a chain
# and equal in count, and the chain whose scan input lies first along the
# edge takes the first strip. Within a strip the walk runs away from the edge
# in one band and back in the next, so a chain starts beside its scan input.
set out [open $build_dir/scan_stitch/chains.rpt w]
puts $out [format "%-6s %-8s %7s  %s" chain domain length "first / last"]
dict for {domain ports} $scan_chains {
  if {![dict exists $domains $domain]} {
    error "no flop in domain $domain"
  }
  set keyed {}
  foreach inst [dict get $domains $domain] {
    lappend keyed [concat [edge_position $inst] [list $inst]]
  }
  set keyed [lsort -real -index 0 $keyed]
  set by_pin {}
  foreach port $ports {
    lappend by_pin [list $port [pin_along_edge [port_term "scan_in\[$port\]"]]]
  }
  set ports [lmap item [lsort -real -index 1 $by_pin] {lindex $item 0}]

  set count [llength $keyed]
  set chains [llength $ports]
  set start 0
  for {set chain 0} {$chain < $chains} {incr chain} {
    set end [expr {($chain + 1) * $count / $chains}]
    set strip [lrange $keyed $start [expr {$end - 1}]]
    set start $end
    set first [lindex $strip 0 0]
    set walk {}
    foreach item $strip {
      lassign $item along away inst
      set band [expr {int(($along - $first) / $scan_band)}]
      if {$band % 2} {
        set away [expr {-$away}]
      }
      lappend walk [list $band $away $inst]
    }
    set members [lmap item [lsort -integer -index 0 [lsort -real -index 1 $walk]] {lindex $item 2}]

    # STITCH
    set port [lindex $ports $chain]
    set scan_in [port_term "scan_in\[$port\]"]
    set members [chain_with_ends $members $scan_in [port_term "scan_out\[$port\]"] $scan_last_avoid]
    set feed [$scan_in getNet]
    if {$feed == "NULL"} {
      set feed [odb::dbNet_create $block "scan_in_$port"]
      $scan_in connect $feed
    }
    foreach flop $members {
      set si [$flop findITerm SI]
      $si disconnect
      $si connect $feed
      set feed [[$flop findITerm QN] getNet]
    }
    set scan_out [port_term "scan_out\[$port\]"]
    set old [$scan_out getNet]
    $scan_out disconnect
    $scan_out connect $feed
    if {$old != "NULL" && [llength [$old getITerms]] == 1 && [llength [$old getBTerms]] == 0} {
      set tie [[lindex [$old getITerms] 0] getInst]
      odb::dbInst_destroy $tie
      odb::dbNet_destroy $old
    }
    puts $out [format "%-6s %-8s %7d  %s / %s" $port $domain [llength $members] \
      [[lindex $members 0] getName] [[lindex $members end] getName]]
  }
}
close $out

# SCAN ENABLE TREE
source flow/buffer_tree.tcl
set scan_enable [[$block findBTerm scan_en] getNet]
$scan_enable setDoNotTouch 0
build_buffer_tree $scan_enable $scan_enable_fanout $scan_enable_buffer scan_en_tree $scan_enable_span

save_stage scan_stitch

source flow/route_common.tcl
source flow/${design}_eco1_settings.tcl
set eco_dir $::env(ECO_DIR)
file mkdir $eco_dir/eco

# START
# The routed 1.0 database, with the parasitics that its own ECO stage extracted.
open_route_stage eco
read_built_constraints
set_wire_values
set_routing_layers -signal $signal_layers -clock $clock_trunk_layers
read_spef $build_dir/eco/eco.spef
set db [ord::get_db]
set block [ord::get_db_block]
source $::env(ECO_CONES)

proc net_signature {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend pins [$inst getName]/[[$iterm getMTerm] getName]@[$inst getLocation]/[[$inst getMaster] getName]
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}

proc signal_net {net} {
  return [expr {$net != "NULL" && [$net getSigType] ni {POWER GROUND CLOCK}}]
}

# Register names in the cone file are escaped as the database keeps them.
proc find_cell {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst == "NULL"} {
    error "the database has no cell $name"
  }
  return $inst
}

proc driver_cell {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

proc cell_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

# PATHS BEFORE
set report $eco_dir/eco/paths_before.rpt
set changed_pins {}
foreach sink $eco_sinks {
  lassign $sink name pin
  if {[$block findInst $name] != "NULL"} {
    lappend changed_pins [get_pins $name/$pin]
  }
}
set out [open $report w]
close $out
foreach corner $route_corners {
  report_checks -path_delay max -scenes $corner -to $changed_pins -group_path_count 20 -endpoint_path_count 1 \
    -digits 1 >> $report
  report_checks -path_delay min -scenes $corner -to $changed_pins -group_path_count 20 -endpoint_path_count 1 \
    -digits 1 >> $report
}

# NETS AND CELLS BEFORE
set before {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    dict set before [$net getName] [net_signature $net]
  }
}
set start_cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isFiller]} {
    dict set start_cells [$inst getName] [list [$master getName] [$inst getLocation]]
  }
}

remove_fillers
global_route -start_incremental

# NEW REGISTERS
# Each takes its scan twin, as every 1.0 flop did after the floorplan.
set new_flops {}
set new_cells {}
foreach entry $eco_new_flops {
  lassign $entry name master outputs
  set twin [scan_twin $master]
  if {$twin == ""} {
    error "$master has no scan twin"
  }
  set flop [odb::dbInst_create $block [$db findMaster $twin] $name]
  foreach {pin net_name} $outputs {
    set net [odb::dbNet_create $block $net_name]
    [$flop findITerm $pin] connect $net
  }
  lappend new_flops $flop
  lappend new_cells $flop
}

# SOURCES OF THE NEW CONES
# A source is a register or block pin, a port, a constant, or nets of the 1.0
# layout that carry the same logic as the new netlist's net.
set nets {}
set source_roots {}
foreach entry $eco_sources {
  lassign $entry net_name kind what pin
  switch $kind {
    nets {
      set roots {}
      foreach name $what {
        set found [$block findNet $name]
        if {$found != "NULL"} {
          lappend roots $found
        }
      }
      if {[llength $roots] == 0} {
        error "the database has none of the nets $what"
      }
      set net [lindex $roots 0]
      dict set source_roots $net_name $roots
    }
    pin {
      set net [[[find_cell $what] findITerm $pin] getNet]
      if {$net == "NULL"} {
        error "$what/$pin drives no net"
      }
    }
    port {
      set bterm [$block findBTerm $what]
      if {$bterm == "NULL"} {
        error "the database has no port $what"
      }
      set net [$bterm getNet]
    }
    const {
      set tie_master [expr {$what == "1'b1" ? $eco_tie_high : $eco_tie_low}]
      set tie [odb::dbInst_create $block [$db findMaster $tie_master] ${eco_cell_prefix}tie_$net_name]
      set net [odb::dbNet_create $block $net_name]
      [$tie findITerm [expr {$what == "1'b1" ? "H" : "L"}]] connect $net
      lappend new_cells $tie
    }
    default {
      error "unknown source kind $kind"
    }
  }
  dict set nets $net_name $net
}

# CONE CELLS
foreach entry $eco_cells {
  lassign $entry name master pins
  set cell [odb::dbInst_create $block [$db findMaster $master] $name]
  if {$cell == "NULL"} {
    error "cannot create $name as $master"
  }
  foreach {pin net_name} $pins {
    if {![dict exists $nets $net_name]} {
      dict set nets $net_name [odb::dbNet_create $block $net_name]
    }
    [$cell findITerm $pin] connect [dict get $nets $net_name]
  }
  lappend new_cells $cell
}

# CHANGED REGISTERS
set old_nets {}
foreach entry $eco_sinks {
  lassign $entry name pin net_name
  set iterm [[find_cell $name] findITerm $pin]
  set old [$iterm getNet]
  if {$old != "NULL"} {
    $iterm disconnect
    lappend old_nets $old
  }
  $iterm connect [dict get $nets $net_name]
}

# DEAD CELLS
# A cell of the old cones whose outputs now drive nothing is removed, and the
# nets behind it are looked at in turn. Registers and blocks stay.
proc has_loads {net} {
  if {[llength [$net getBTerms]] > 0} {
    return 1
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return 1
    }
  }
  return 0
}

set removed {}
set work $old_nets
while {[llength $work] > 0} {
  set net [lindex $work 0]
  set work [lrange $work 1 end]
  if {[has_loads $net]} {
    continue
  }
  set inst [driver_cell $net]
  if {$inst == "NULL"} {
    if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
      odb::dbNet_destroy $net
    }
    continue
  }
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isSequential] || [$master getType] ni {CORE}} {
    continue
  }
  set live 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] != "NULL" && [has_loads [$iterm getNet]]} {
      set live 1
    }
  }
  if {$live} {
    continue
  }
  set inputs {}
  foreach iterm [$inst getITerms] {
    set input [$iterm getNet]
    if {[$iterm isInputSignal] && [signal_net $input]} {
      lappend inputs $input
    }
  }
  set outputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] != "NULL"} {
      lappend outputs [$iterm getNet]
    }
  }
  lappend removed [list [$inst getName] [$master getName]]
  odb::dbInst_destroy $inst
  foreach output $outputs {
    if {[llength [$output getITerms]] == 0 && [llength [$output getBTerms]] == 0} {
      odb::dbNet_destroy $output
    }
  }
  lappend work {*}$inputs
}
puts "functional eco: [llength $new_cells] cells added, [llength $removed] removed"

# PLACEMENT
# A new cell sits at the mean of its neighbours' centres, where neighbours are
# the cells on its signal nets. Cells with only new neighbours follow them.
set core [$block getCoreArea]
set place {}
foreach cell $new_cells {
  set fixed {}
  set moving {}
  foreach iterm [$cell getITerms] {
    set net [$iterm getNet]
    if {![signal_net $net]} {
      continue
    }
    foreach other [$net getITerms] {
      set neighbour [$other getInst]
      if {$neighbour == $cell} {
        continue
      }
      if {[lsearch -exact $new_cells $neighbour] >= 0} {
        lappend moving $neighbour
      } else {
        lappend fixed [cell_centre $neighbour]
      }
    }
  }
  dict set place $cell [list $fixed $moving]
}
set positions {}
set all_fixed {}
dict for {cell lists} $place {
  lappend all_fixed {*}[lindex $lists 0]
}
proc mean_point {points} {
  set x 0.0
  set y 0.0
  foreach point $points {
    set x [expr {$x + [lindex $point 0]}]
    set y [expr {$y + [lindex $point 1]}]
  }
  return [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
}
set start_point [mean_point $all_fixed]
foreach cell $new_cells {
  set fixed [lindex [dict get $place $cell] 0]
  dict set positions $cell [expr {[llength $fixed] ? [mean_point $fixed] : $start_point}]
}
set block_points {}
foreach inst [$block getInsts] {
  if {[string match $eco_flop_place_pattern [$inst getName]] && [lsearch -exact $new_cells $inst] < 0} {
    lappend block_points [cell_centre $inst]
  }
}
if {[llength $block_points] == 0} {
  error "no cell matches $eco_flop_place_pattern"
}
set block_point [mean_point $block_points]
foreach flop $new_flops {
  dict set positions $flop $block_point
}
for {set pass 0} {$pass < $eco_place_passes} {incr pass} {
  foreach cell $new_cells {
    if {[lsearch -exact $new_flops $cell] >= 0} {
      continue
    }
    lassign [dict get $place $cell] fixed moving
    set points $fixed
    foreach neighbour $moving {
      lappend points [dict get $positions $neighbour]
    }
    if {[llength $points]} {
      dict set positions $cell [mean_point $points]
    }
  }
}
foreach cell $new_cells {
  lassign [dict get $positions $cell] x y
  set master [$cell getMaster]
  set x [expr {max([$core xMin], min([$core xMax] - [$master getWidth], int($x - [$master getWidth] / 2.0)))}]
  set y [expr {max([$core yMin], min([$core yMax] - [$master getHeight], int($y - [$master getHeight] / 2.0)))}]
  $cell setLocation $x $y
  $cell setPlacementStatus PLACED
}
set flop_points {}
foreach flop $new_flops {
  lappend flop_points [dict get $positions $flop]
}
lassign [mean_point $flop_points] flop_x flop_y
puts [format "functional eco: new flops around (%.2f, %.2f) um" [micron $flop_x] [micron $flop_y]]

# CLOCK LEAF
# Of the leaves that reach the new flops, the one whose slowest sink has the
# most room under the clock slew limit takes them.
set reach [expr {$eco_leaf_reach * [$block getDbUnitsPerMicron]}]
set best_leaf ""
set best_slew 0
foreach net [$block getNets] {
  if {![string match $eco_leaf_pattern [$net getName]]} {
    continue
  }
  set sinks {}
  set near 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend sinks [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      lassign [cell_centre [$iterm getInst]] x y
      if {hypot($x - $flop_x, $y - $flop_y) <= $reach} {
        set near 1
      }
    }
  }
  if {!$near} {
    continue
  }
  set clocks [lmap clock [get_property [lindex $sinks 0] clocks] {get_name $clock}]
  if {[lsearch -exact $clocks $eco_leaf_clock] < 0} {
    continue
  }
  set slowest 0.0
  foreach sink $sinks {
    set slowest [expr {max($slowest, [get_property $sink slew_max])}]
  }
  puts [format "functional eco: leaf %s, %d sinks, slowest sink %.1f ps" [$net getName] [llength $sinks] $slowest]
  if {$best_leaf == "" || $slowest < $best_slew} {
    set best_leaf $net
    set best_slew $slowest
    set best_count [llength $sinks]
  }
}
if {$best_leaf == ""} {
  error "no $eco_leaf_clock leaf reaches within $eco_leaf_reach um of the new flops"
}
foreach flop $new_flops {
  [$flop findITerm CLK] connect $best_leaf
}
puts [format "functional eco: new flops on %s, which had %d sinks, the slowest at %.1f ps" \
  [$best_leaf getName] $best_count $best_slew]

# LEGALISATION
# Every 1.0 cell is locked, so only the new cells move.
set locked {}
foreach inst [$block getInsts] {
  if {[lsearch -exact $new_cells $inst] < 0 && [$inst getPlacementStatus] == "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement

# SOURCE TAPS
# A source that reaches the new cells through a buffer tree in 1.0, or that
# several 1.0 nets carry, is taken from the net nearest each new cell, so no
# new wire runs back to a tree's root.
proc buffer_tree_nets {net} {
  set found [list $net]
  set work [list $net]
  while {[llength $work] > 0} {
    set current [lindex $work 0]
    set work [lrange $work 1 end]
    foreach iterm [$current getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || ![string match BUF* [[$inst getMaster] getName]]} {
        continue
      }
      foreach output [$inst getITerms] {
        set next [$output getNet]
        if {[$output isOutputSignal] && $next != "NULL" && [lsearch -exact $found $next] < 0} {
          lappend found $next
          lappend work $next
        }
      }
    }
  }
  return $found
}

proc net_driver_point {net} {
  set driver [driver_cell $net]
  if {$driver != "NULL"} {
    return [cell_centre $driver]
  }
  foreach bterm [$net getBTerms] {
    lassign [$bterm getFirstPinLocation] found x y
    if {$found} {
      return [list $x $y]
    }
  }
  return {}
}

set retapped 0
foreach entry $eco_sources {
  lassign $entry net_name kind
  if {$kind == "const"} {
    continue
  }
  set source [dict get $nets $net_name]
  set roots [expr {[dict exists $source_roots $net_name] ? [dict get $source_roots $net_name] : [list $source]}]
  set tree {}
  foreach root $roots {
    foreach tree_net [buffer_tree_nets $root] {
      if {[lsearch -exact $tree $tree_net] < 0} {
        lappend tree $tree_net
      }
    }
  }
  if {[llength $tree] < 2} {
    continue
  }
  foreach iterm [$source getITerms] {
    set cell [$iterm getInst]
    if {![$iterm isInputSignal] || [lsearch -exact $new_cells $cell] < 0} {
      continue
    }
    lassign [cell_centre $cell] x y
    set best $source
    set best_distance 1e12
    foreach candidate $tree {
      set point [net_driver_point $candidate]
      if {[llength $point] == 0} {
        continue
      }
      set distance [expr {abs([lindex $point 0] - $x) + abs([lindex $point 1] - $y)}]
      if {$distance < $best_distance} {
        set best $candidate
        set best_distance $distance
      }
    }
    if {$best != $source} {
      $iterm disconnect
      $iterm connect $best
      incr retapped
    }
  }
}
puts "functional eco: $retapped new inputs taken from a nearer net of their source's buffer tree"

# SCAN
# The new flops go into the chain just ahead of the nearest flop on their leaf,
# nearest first, so every hop between them stays on one leaf.
set anchor ""
set anchor_distance 0
foreach iterm [$best_leaf getITerms] {
  set inst [$iterm getInst]
  if {![$iterm isInputSignal] || [lsearch -exact $new_flops $inst] >= 0 || [$inst findITerm SI] == "NULL"} {
    continue
  }
  lassign [cell_centre $inst] x y
  set distance [expr {hypot($x - $flop_x, $y - $flop_y)}]
  if {$anchor == "" || $distance < $anchor_distance} {
    set anchor $inst
    set anchor_distance $distance
  }
}
if {$anchor == ""} {
  error "no scan flop on [$best_leaf getName]"
}
set order {}
set left $new_flops
set here [cell_centre $anchor]
while {[llength $left] > 0} {
  set nearest ""
  foreach flop $left {
    lassign [cell_centre $flop] x y
    set distance [expr {hypot($x - [lindex $here 0], $y - [lindex $here 1])}]
    if {$nearest == "" || $distance < $nearest_distance} {
      set nearest $flop
      set nearest_distance $distance
    }
  }
  set order [linsert $order 0 $nearest]
  set here [cell_centre $nearest]
  set left [lsearch -all -inline -not -exact $left $nearest]
}
set scan_input [$anchor findITerm SI]
set chain_net [$scan_input getNet]
$scan_input disconnect
set enable [[$anchor findITerm SE] getNet]
foreach flop $order {
  [$flop findITerm SI] connect $chain_net
  [$flop findITerm SE] connect $enable
  set chain_net [[$flop findITerm QN] getNet]
}
$scan_input connect $chain_net
puts "functional eco: scan chain through [join [lmap flop $order {$flop getName}] { }] into [$anchor getName]"

# REPAIR
# The 1.0 cells and every net without a new pin are held, so the repairs size
# and buffer only what is new.
foreach inst $locked {
  $inst setDoNotTouch 1
}
set held_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set fresh 0
  foreach iterm [$net getITerms] {
    if {[lsearch -exact $new_cells [$iterm getInst]] >= 0} {
      set fresh 1
      break
    }
  }
  if {!$fresh} {
    $net setDoNotTouch 1
    lappend held_nets $net
  }
}
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin $eco_setup_margin
free_hold_cells
repair_timing -hold -hold_margin $eco_hold_margin
detailed_placement
foreach inst $locked {
  $inst setDoNotTouch 0
  $inst setPlacementStatus PLACED
}
foreach net $held_nets {
  $net setDoNotTouch 0
}

# WIRES OF TOUCHED NETS
set touched {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$net getName]
  if {![dict exists $before $name] || [dict get $before $name] != [net_signature $net]} {
    set wire [$net getWire]
    if {$wire != "NULL"} {
      odb::dbWire_destroy $wire
    }
    lappend touched $name
  }
}
puts "functional eco: [llength $touched] nets rerouted"
global_route -end_incremental

# ROUTE, ANTENNAS AND FILL
detailed_route -output_drc $eco_dir/eco/drc.rpt -verbose 1
puts "functional eco: [count_violations $eco_dir/eco/drc.rpt] routing violations"
set antenna_violations [check_antennas -report_file $eco_dir/eco/antenna.rpt]
puts "functional eco: $antenna_violations antenna violations"
filler_placement $filler_cells
global_connect
check_placement -verbose -report_file_name $eco_dir/eco/check_placement.rpt

# CHANGES
set out [open $eco_dir/eco/changes.rpt w]
set added 0
set resized 0
set moved 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isFiller]} {
    continue
  }
  set name [$inst getName]
  if {![dict exists $start_cells $name]} {
    puts $out "added $name [$master getName]"
    incr added
    continue
  }
  lassign [dict get $start_cells $name] old_master old_location
  if {$old_master != [$master getName]} {
    puts $out "resized $name $old_master [$master getName]"
    incr resized
  }
  if {$old_location != [$inst getLocation]} {
    puts $out "moved $name"
    incr moved
  }
}
foreach entry $removed {
  puts $out "removed [join $entry { }]"
}
foreach name $touched {
  puts $out "rerouted $name"
}
close $out
puts "functional eco: $added cells added, [llength $removed] removed, $resized resized, $moved moved, [llength $touched] nets rerouted"

# DATABASE
set stage_dir $eco_dir/eco
write_db $stage_dir/eco.odb
write_def $stage_dir/eco.def
write_verilog -remove_cells $filler_cells $stage_dir/eco.v
write_sdc $stage_dir/eco.sdc
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $stage_dir/eco.spef
read_spef $stage_dir/eco.spef

# PATHS AFTER
set build_dir $eco_dir
report_route_stage eco
foreach clock $report_clocks {
  report_clock_arrivals eco $clock
}
set report $eco_dir/eco/paths_after.rpt
set out [open $report w]
close $out
set changed_pins {}
foreach sink $eco_sinks {
  lappend changed_pins [get_pins [lindex $sink 0]/[lindex $sink 1]]
}
foreach corner $route_corners {
  report_checks -path_delay max -scenes $corner -to $changed_pins -group_path_count 20 -endpoint_path_count 1 \
    -digits 1 >> $report
  report_checks -path_delay min -scenes $corner -to $changed_pins -group_path_count 20 -endpoint_path_count 1 \
    -digits 1 >> $report
}

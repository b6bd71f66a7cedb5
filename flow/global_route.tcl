source flow/route_common.tcl
open_route_stage cts
read_built_constraints
set_wire_values

# LAYERS
# Tree nets above the leaves keep to the clock layers, where their rule doubles
# the spacing.
set_routing_layers -signal $signal_layers -clock $clock_trunk_layers
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# SRAM PIN ACCESS
# Where an M5 track runs over a macro's M4 pin column, the router drops vias
# into the pins whose M4 landing comes too close to the macro's own M4 supply
# bars. M5 is blocked over each pin column, so the pins are reached along M4.
set block [ord::get_db_block]
set pin_layer_above [[ord::get_db_tech] findLayer M5]
set margin [expr {[$block getDbUnitsPerMicron] * $pin_column_margin}]
foreach inst [$block getInsts] {
  if {[lsearch -exact $sram_masters [[$inst getMaster] getName]] < 0} {
    continue
  }
  set left 1e12
  set right -1e12
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] != "SIGNAL"} {
      continue
    }
    set box [$iterm getBBox]
    set left [expr {min($left, [$box xMin])}]
    set right [expr {max($right, [$box xMax])}]
  }
  set outline [$inst getBBox]
  odb::dbObstruction_create $block $pin_layer_above [expr {int($left - $margin)}] [$outline yMin] \
    [expr {int($right + $margin)}] [$outline yMax]
}

# HARDENED BLOCK EDGES
# A hardened block's rails and the via pads on them reach past its south and
# north edges, where its abstract stops, and the router keeps only its own
# least spacing from the abstract. block_edge_keepout gives, for a master, the
# layers to close with the distance past each edge, and the columns where the
# pads stand: their pitch, the centres of the first ones and the half-width
# to close round each centre, all in the master's own coordinates.
if {[info exists block_edge_keepout]} {
  set dbu [$block getDbUnitsPerMicron]
  foreach {master_name keepout} $block_edge_keepout {
    set pitch [dict get $keepout pitch]
    set half [dict get $keepout half_width]
    set count 0
    foreach inst [$block getInsts] {
      set master [$inst getMaster]
      if {[$master getName] != $master_name} {
        continue
      }
      incr count
      set outline [$inst getBBox]
      set orient [$inst getOrient]
      if {[lsearch -exact {R0 MX} $orient] >= 0} {
        set mirrored 0
      } elseif {[lsearch -exact {R180 MY} $orient] >= 0} {
        set mirrored 1
      } else {
        error "block_edge_keepout: [$inst getName] is turned ($orient)"
      }
      set width [expr {[$master getWidth] / double($dbu)}]
      foreach {layer_name reach} [dict get $keepout layers] {
        set layer [[ord::get_db_tech] findLayer $layer_name]
        if {$layer == "NULL"} {
          error "block_edge_keepout: no layer $layer_name"
        }
        set reach [expr {round($reach * $dbu)}]
        foreach first [dict get $keepout centres] {
          for {set centre $first} {$centre < $width} {set centre [expr {$centre + $pitch}]} {
            set x [expr {$mirrored ? $width - $centre : $centre}]
            set x1 [expr {[$outline xMin] + round(($x - $half) * $dbu)}]
            set x2 [expr {[$outline xMin] + round(($x + $half) * $dbu)}]
            odb::dbObstruction_create $block $layer $x1 [$outline yMax] $x2 [expr {[$outline yMax] + $reach}]
            odb::dbObstruction_create $block $layer $x1 [expr {[$outline yMin] - $reach}] $x2 [$outline yMin]
          }
        }
      }
    }
    if {$count == 0} {
      error "block_edge_keepout: no instance of $master_name"
    }
    puts "block edge keep-out: $count instances of $master_name, $keepout"
  }
}

# ROUTE
global_route -guide_file $build_dir/global_route/route.guide \
  -congestion_report_file $build_dir/global_route/congestion.rpt -verbose
estimate_parasitics -global_routing
report_route_stage global_route

# REPAIR
global_route -start_incremental
if {$route_repair_design} {
  repair_design
}
repair_timing -setup -setup_margin $route_setup_margin
free_hold_cells
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose -report_file_name $build_dir/global_route/check_placement.rpt
global_route -end_incremental -guide_file $build_dir/global_route/route.guide
estimate_parasitics -global_routing

report_route_stage global_route
foreach clock $report_clocks {
  report_clock_arrivals global_route $clock
}
save_stage global_route

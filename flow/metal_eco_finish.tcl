source flow/route_common.tcl
set eco_dir $::env(ECO_DIR)
read_kit_corners $route_corners
read_def $eco_dir/spliced.def
read_built_constraints
set_wire_values
set block [ord::get_db_block]

# DATABASE
write_db $eco_dir/eco.odb
write_def $eco_dir/eco.def
write_verilog -remove_cells $filler_cells $eco_dir/eco.v
write_sdc $eco_dir/eco.sdc

# TIMING
# The stage fails if a path misses at either corner on the extracted wires.
read_extracted eco
report_route_stage eco

set in [open $eco_dir/touched.txt]
set touched [split [string trim [read $in]] \n]
close $in
set report $eco_dir/new_paths.rpt
file delete $report
foreach corner $route_corners {
  foreach delay {max min} {
    foreach name $touched {
      set net [$block findNet $name]
      if {$net == "NULL" || [llength [$net getITerms]] < 2} {
        continue
      }
      set out [open $report a]
      puts $out "$corner $delay through $name"
      close $out
      report_checks -through [get_nets $name] -path_delay $delay -scenes $corner -format end -digits 1 >> $report
    }
  }
}

# CLOCK SPACING
# New wires keep the spacing of a clock net's non-default rule from its wires.
proc wire_rects {net} {
  set rects {}
  set wire [$net getWire]
  if {$wire == "NULL"} {
    return {}
  }
  set shapes [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {![$shape isVia]} {
      lappend rects [list [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
    }
  }
  return $rects
}
set changed {}
foreach name $touched {
  foreach rect [wire_rects [$block findNet $name]] {
    lappend changed [concat [list $name] $rect]
  }
}
set near 0
foreach net [$block getNets] {
  set rule [$net getNonDefaultRule]
  if {$rule == "NULL"} {
    continue
  }
  foreach rect [wire_rects $net] {
    lassign $rect layer x1 y1 x2 y2
    set layer_rule [$rule getLayerRule $layer]
    if {$layer_rule == "NULL"} {
      continue
    }
    set spacing [$layer_rule getSpacing]
    foreach item $changed {
      lassign $item name other ox1 oy1 ox2 oy2
      if {$other != $layer} {
        continue
      }
      set dx [expr {max(0, max($x1 - $ox2, $ox1 - $x2))}]
      set dy [expr {max(0, max($y1 - $oy2, $oy1 - $y2))}]
      if {$dx < $spacing && $dy < $spacing && hypot($dx, $dy) < $spacing} {
        puts "metal eco: $name is [expr {hypot($dx, $dy)}] nm from [$net getName] on [$layer getName]"
        incr near
      }
    }
  }
}
puts "metal eco: $near places where a new wire is nearer a clock wire than its rule"

set misses {}
foreach corner $route_corners {
  lappend misses [worst_slack -max -scene $corner] [worst_slack -min -scene $corner]
}
puts [format "metal eco: worst slack on the extracted wires %.1f ps" [tcl::mathfunc::min {*}$misses]]
if {[tcl::mathfunc::min {*}$misses] < 0} {
  error "metal eco: a path misses on the extracted wires"
}
if {$near > 0} {
  error "metal eco: new wires break a clock net's spacing"
}
foreach clock $report_clocks {
  report_clock_arrivals eco $clock
}

source flow/route_common.tcl
open_route_stage final
read_built_constraints
set_wire_values
set_routing_layers -signal $signal_layers -clock $clock_trunk_layers
set block [ord::get_db_block]
read_spef $build_dir/final/final.spef

# NETS BEFORE
proc net_signature {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend pins [$inst getName]/[[$iterm getMTerm] getName]@[$inst getLocation]/[[$inst getMaster] getName]
  }
  return [lsort $pins]
}
set before {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    dict set before [$net getName] [net_signature $net]
  }
}

# CLOCK AIM
# The level's own aim script rebuilds or resizes the clock cells that miss
# their aim on the routed wires, and only those cells move.
remove_fillers
global_route -start_incremental
set clock_aim_cells {}
source flow/$clock_aim_script
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] == "PLACED" && [lsearch -exact $clock_aim_cells $inst] < 0} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# WIRES OF TOUCHED NETS
set touched 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$net getName]
  set unrouted [expr {[$net getWire] == "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1}]
  if {$unrouted || ![dict exists $before $name] || [dict get $before $name] != [net_signature $net]} {
    set wire [$net getWire]
    if {$wire != "NULL"} {
      odb::dbWire_destroy $wire
    }
    incr touched
  }
}
puts "aim: $touched nets rerouted"
global_route -end_incremental

# ROUTE AND FILL
detailed_route -output_drc $build_dir/aim/drc.rpt -verbose 1
puts "aim: [count_violations $build_dir/aim/drc.rpt] violations"
filler_placement $filler_cells
global_connect

# NET NAMES
foreach net [$block getNets] {
  set name [$net getName]
  if {[$block findInst $name] != "NULL"} {
    $net rename ${name}_net
  }
}

# DATABASE
write_db $build_dir/aim/aim.odb
write_def $build_dir/aim/aim.def
write_verilog -remove_cells $filler_cells $build_dir/aim/aim.v
write_sdc $build_dir/aim/aim.sdc
read_extracted aim
report_route_stage aim
report_clock_arrivals aim clk

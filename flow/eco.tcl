source flow/route_common.tcl
open_route_stage $eco_input
read_built_constraints
set_wire_values
set_routing_layers -signal $signal_layers -clock $clock_trunk_layers
set block [ord::get_db_block]

# PARASITICS
# Sign-off's own extraction when its folder is given, else the input stage's.
proc read_eco_parasitics {} {
  global route_corners build_dir eco_input
  if {[info exists ::env(ECO_SPEF_DIR)] && $::env(ECO_SPEF_DIR) != ""} {
    foreach corner $route_corners {
      read_spef -corner $corner $::env(ECO_SPEF_DIR)/$corner.spef
    }
  } else {
    read_spef $build_dir/$eco_input/$eco_input.spef
  }
}
read_eco_parasitics
report_route_stage eco

# NETS BEFORE
# Each net's pins with their cells' places and masters, to find the nets that
# the sizing and the repair touch.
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
set masters {}
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}

# BLOCK CLOCK PINS
# On extracted wires the blocks' clock pins can drift apart again, so their
# buffers are sized once more.
if {[llength $block_names] > 0 && !$clock_trunk} {
  balance_block_clock_pins extracted
}

set resized {}
foreach inst [$block getInsts] {
  if {[dict get $masters [$inst getName]] != [[$inst getMaster] getName]} {
    lappend resized $inst
  }
}

# VIOLATIONS
set misses {}
foreach corner $route_corners {
  lappend misses [worst_slack -max -scene $corner] [worst_slack -min -scene $corner]
}
set worst [tcl::mathfunc::min {*}$misses]
puts [format "eco: worst slack %.1f ps, %d clock buffers resized" $worst [llength $resized]]

set worst_setup [worst_slack -max -scene [lindex $route_corners 0]]
if {$worst >= 0 && $worst_setup >= $eco_setup_guard && [llength $resized] == 0} {
  puts "eco: nothing to repair"
  write_db $build_dir/eco/eco.odb
  write_def $build_dir/eco/eco.def
  write_verilog -remove_cells $filler_cells $build_dir/eco/eco.v
  write_sdc $build_dir/eco/eco.sdc
  file copy -force $build_dir/$eco_input/$eco_input.spef $build_dir/eco/eco.spef
  exit
}

# HOLD CELLS ON THIN SETUP
# The aim stage moves the top's sink sets after the repairs, and the earlier
# stages repair hold with a wider margin on estimated wires, so a hold cell
# can cost setup that the routed clocks do not need. On the first 2.1 top the
# feedthrough inputs into station 0 kept 54 ps of hold at FF through three
# hold cells while their setup was 0.9 ps (run r24). The hold cells on every
# path within the guard of setup come out, and hold repair puts back what the
# routed clocks need.
set surplus {}
foreach path [find_timing_paths -path_delay max -corner [lindex $route_corners 0] -slack_max $eco_setup_guard \
  -group_path_count 100000 -endpoint_path_count 1] {
  foreach point [get_property $path points] {
    set inst [get_property [get_property $point pin] instance]
    if {$inst ne "" && [string match ${hold_buffer_prefix}* [get_full_name $inst]]} {
      lappend surplus [get_full_name $inst]
    }
  }
}
set surplus [lsort -unique $surplus]
if {[llength $surplus]} {
  remove_buffers {*}$surplus
}
puts "eco: [llength $surplus] hold cells taken off paths within $eco_setup_guard ps of setup"

# REPAIR
# Cells that stand are locked, so only new and resized cells move.
remove_fillers
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] == "PLACED" && [lsearch -exact $resized $inst] < 0} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
global_route -start_incremental
repair_timing -setup -setup_margin 0
free_hold_cells
repair_timing -hold -hold_margin $eco_hold_margin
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
  if {![dict exists $before $name] || [dict get $before $name] != [net_signature $net]} {
    set wire [$net getWire]
    if {$wire != "NULL"} {
      odb::dbWire_destroy $wire
    }
    incr touched
  }
}
puts "eco: $touched nets rerouted"
global_route -end_incremental

# ROUTE AND FILL
detailed_route -output_drc $build_dir/eco/drc.rpt -verbose 1
puts "eco: [count_violations $build_dir/eco/drc.rpt] violations"
filler_placement $filler_cells
global_connect
check_placement -verbose -report_file_name $build_dir/eco/check_placement.rpt

# NET NAMES
# New nets may not share a name with an instance, as in the final stage.
foreach net [$block getNets] {
  set name [$net getName]
  if {[$block findInst $name] != "NULL"} {
    $net rename ${name}_net
  }
}

# DATABASE
write_db $build_dir/eco/eco.odb
write_def $build_dir/eco/eco.def
write_verilog -remove_cells $filler_cells $build_dir/eco/eco.v
write_sdc $build_dir/eco/eco.sdc
read_extracted eco
report_route_stage eco

# The stage fails if a path still misses on the extracted wires.
set misses {}
foreach corner $route_corners {
  lappend misses [worst_slack -max -scene $corner] [worst_slack -min -scene $corner]
}
puts [format "eco: worst slack on the extracted wires %.1f ps" [tcl::mathfunc::min {*}$misses]]
if {[tcl::mathfunc::min {*}$misses] < 0} {
  error "eco: a path misses on the extracted wires"
}
foreach clock $report_clocks {
  report_clock_arrivals eco $clock
}

source flow/route_common.tcl
source $::env(ECO_CHANGES)
set eco_dir $::env(ECO_DIR)
read_kit_corners $route_corners
read_def $eco_dir/patched.def
set block [ord::get_db_block]

set in [open $eco_dir/touched.txt]
set touched [split [string trim [read $in]] \n]
close $in

# HELD NETS
# The router moves neighbours of the nets it routes, even fixed ones. Every
# other net is therefore turned into a special net whose shapes are its
# routed wires, which the router only avoids. A special net loses its
# non-default rule, so the shapes of a clock net are widened by the rule's
# extra spacing instead. This copy of the layout is thrown away once the
# changed nets' wires are written.
set held 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [lsearch -exact -sorted $touched [$net getName]] >= 0} {
    continue
  }
  set wire [$net getWire]
  if {$wire == "NULL"} {
    continue
  }
  set rule [$net getNonDefaultRule]
  set swire [odb::dbSWire_create $net ROUTED]
  set shapes [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      lassign [$shape getViaXY] x y
      if {[$shape getTechVia] != "NULL"} {
        odb::dbSBox_create $swire [$shape getTechVia] $x $y NONE
      } else {
        odb::dbSBox_create $swire [$shape getVia] $x $y NONE
      }
    } else {
      set layer [$shape getTechLayer]
      set margin 0
      if {$rule != "NULL" && [$rule getLayerRule $layer] != "NULL"} {
        set margin [expr {max(0, [[$rule getLayerRule $layer] getSpacing] - [$layer getSpacing])}]
      }
      odb::dbSBox_create $swire $layer [expr {[$shape xMin] - $margin}] [expr {[$shape yMin] - $margin}] \
        [expr {[$shape xMax] + $margin}] [expr {[$shape yMax] + $margin}] NONE
    }
  }
  odb::dbWire_destroy $wire
  $net setSpecial
  incr held
}
puts "metal eco: $held nets held"

# ROUTE
set_routing_layers -signal $eco_bottom_layer-$eco_top_layer
global_route -verbose
detailed_route -bottom_routing_layer $eco_bottom_layer -top_routing_layer $eco_top_layer \
  -output_drc $eco_dir/route_drc.rpt -verbose 1
# VIOLATIONS
# The widened clock shapes meet the held wires that 1.2 placed at the plain
# spacing, so only violations with a changed net among their sources count.
set in [open $eco_dir/route_drc.rpt]
set held_only 0
set violations 0
foreach item [lrange [regexp -all -inline -- {violation type:[^\n]*\n[^\n]*} [read $in]] 0 end] {
  set changed 0
  foreach source [regexp -all -inline {net:\S+} $item] {
    if {[lsearch -exact -sorted $touched [string range $source 4 end]] >= 0} {
      set changed 1
    }
  }
  if {$changed} {
    incr violations
  } else {
    incr held_only
  }
}
close $in
puts "metal eco: $violations routing violations on changed nets, $held_only between held nets alone"
if {$violations > 0} {
  error "metal eco: the changed nets do not route clean"
}
write_def $eco_dir/routed.def

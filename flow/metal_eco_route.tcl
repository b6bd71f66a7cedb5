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
# routed wires, which the router only avoids. This copy of the layout is
# thrown away once the changed nets' wires are written.
set held 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [lsearch -exact -sorted $touched [$net getName]] >= 0} {
    continue
  }
  set wire [$net getWire]
  if {$wire == "NULL"} {
    continue
  }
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
      odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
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
set violations [count_violations $eco_dir/route_drc.rpt]
puts "metal eco: $violations routing violations"
if {$violations > 0} {
  error "metal eco: the changed nets do not route clean"
}
write_def $eco_dir/routed.def

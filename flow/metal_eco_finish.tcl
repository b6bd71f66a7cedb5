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

set misses {}
foreach corner $route_corners {
  lappend misses [worst_slack -max -scene $corner] [worst_slack -min -scene $corner]
}
puts [format "metal eco: worst slack on the extracted wires %.1f ps" [tcl::mathfunc::min {*}$misses]]
if {[tcl::mathfunc::min {*}$misses] < 0} {
  error "metal eco: a path misses on the extracted wires"
}
foreach clock $report_clocks {
  report_clock_arrivals eco $clock
}

source flow/route_common.tcl
set eco_dir $::env(ECO_DIR)
open_route_stage eco
read_built_constraints
set_wire_values
read_spef $build_dir/eco/eco.spef
set block [ord::get_db_block]

# PATHS BEFORE THE CHANGE
# The same reports as the ECO stage's, on the routed 1.2 top, for the nets that it already has.
set in [open $eco_dir/touched.txt]
set touched [split [string trim [read $in]] \n]
close $in
set report $eco_dir/before_paths.rpt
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

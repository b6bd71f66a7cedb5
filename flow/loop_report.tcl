source flow/route_common.tcl
open_route_stage eco
read_built_constraints
read_spef $build_dir/eco/eco.spef

# NEXT-STATE LOOP
# From the table macros' clock through the read, the class and hold selects back to their address
# pins and to the state register, at SS.
set tables [get_cells * -filter "ref_name =~ fakeram*"]
set addresses [get_pins -of_objects $tables -filter "direction == input"]
set addresses [lsearch -all -inline -glob [lmap pin $addresses {get_full_name $pin}] */addr_in*]
set report $build_dir/eco/loop.rpt
set out [open $report w]
foreach {label ends} [list "address pins" [get_pins $addresses] "state register" [get_pins u_dfa.state*/D]] {
  set path [find_timing_paths -from $tables -to $ends -path_delay max -corner SS -group_path_count 1]
  if {[llength $path] == 0} {
    error "no path from the table macros to the $label"
  }
  puts $out [format "next-state loop to the %s: SS setup %.1f ps" $label [get_property $path slack]]
}
close $out
report_checks -from $tables -to [get_pins $addresses] -path_delay max -corner SS -format full_clock_expanded \
  >> $report

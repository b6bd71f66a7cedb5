source scripts/flat_design.tcl

# WHOLE DESIGN
# Endpoint lists are read back by the judging script, so every report keeps the end format.
set endpoints 50
report_checks -path_delay max -format end -group_path_count $endpoints > $out_dir/setup.rpt
report_checks -path_delay min -format end -group_path_count $endpoints > $out_dir/hold.rpt
report_checks -path_delay max -format end -slack_max 0 -group_path_count 1000000 > $out_dir/setup_misses.rpt
report_checks -path_delay min -format end -slack_max 0 -group_path_count 1000000 > $out_dir/hold_misses.rpt
report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 1 > $out_dir/setup_paths.rpt
report_checks -path_delay min -group_path_count 3 -fields {slew cap fanout} -digits 1 > $out_dir/hold_paths.rpt

# LANE PORT PATHS
# Each lane pin gets the worst path through it, setup and hold, in every lane.
set out [open $out_dir/lane_ports.rpt w]
for {set lane 0} {$lane < $lane_count} {incr lane} {
  foreach pin [get_pins u_lane$lane/*] {
    set name [get_full_name $pin]
    if {[llength [get_property $pin clocks]]} {
      continue
    }
    foreach {side delay} {setup max hold min} {
      with_output_to_variable text {report_checks -through $pin -path_delay $delay -format end}
      puts $out "PORT $name [get_property $pin direction] $side"
      puts $out $text
    }
  }
}
close $out

# MACRO INPUTS
# Every data input of every SRAM, with the cell that drives it, then the worst path to each one.
set macro_pins {}
set out [open $out_dir/macro_pins.tsv w]
puts $out "pin\tdriver"
foreach macro [get_cells -hierarchical -filter "ref_name =~ fake*"] {
  foreach pin [get_pins -of_objects $macro -filter "direction == input"] {
    if {[llength [get_property $pin clocks]]} {
      continue
    }
    set driver none
    foreach other [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
      set driver [get_property [get_cells -of_objects $other] ref_name]
    }
    lappend macro_pins $pin
    puts $out "[get_full_name $pin]\t$driver"
  }
}
close $out
set count [llength $macro_pins]
report_checks -to $macro_pins -path_delay min -format end -group_path_count $count > $out_dir/macro_hold.rpt
report_checks -to $macro_pins -path_delay max -format end -group_path_count $count > $out_dir/macro_setup.rpt

# LANE CLOCK PINS
set out [open $out_dir/lane_clocks.tsv w]
puts $out "lane\tlate_ps\tearly_ps"
for {set lane 0} {$lane < $lane_count} {incr lane} {
  set pin [get_pins u_lane$lane/clk]
  puts $out "u_lane$lane\t[get_property $pin arrival_max_rise]\t[get_property $pin arrival_min_rise]"
}
close $out

# PATH GROUPS
# The worst setup and hold path of each group of lane pins, in all eight lanes, and of each group of
# registers, with the clock arrivals at both ends and the hold cells on the path. Timing paths hold
# leaf pins only, so a lane port is placed by the first lane pin of an input path and the last of an
# output path, which is the port buffer's and lies within a few um of the port.
proc clock_pin_of {pin} {
  foreach other [get_pins -of_objects [get_cells -of_objects $pin] -filter "direction == input"] {
    if {[llength [get_property $other clocks]]} {
      return $other
    }
  }
  return ""
}

proc write_path {out group side path} {
  set start [get_property $path startpoint]
  set launch [expr {[llength [get_ports -quiet [get_full_name $start]]] ? "" : [clock_pin_of $start]}]
  set capture [get_property $path endpoint_clock_pin]
  if {$side eq "hold"} {
    set launch_at [expr {$launch eq "" ? "-" : [get_property $launch arrival_min_rise]}]
    set capture_at [get_property $capture arrival_max_rise]
  } else {
    set launch_at [expr {$launch eq "" ? "-" : [get_property $launch arrival_max_rise]}]
    set capture_at [get_property $capture arrival_min_rise]
  }
  set points [get_property $path points]
  set first_lane -
  set last_lane -
  set hold_cells 0
  foreach point $points {
    set pin [get_property $point pin]
    set name [get_full_name $pin]
    if {[regexp {^u_lane\d+/} $name]} {
      if {$first_lane eq "-"} {
        set first_lane [get_property $point arrival]
      }
      set last_lane [get_property $point arrival]
    }
    if {[get_property $pin direction] eq "output" && [regexp {(^|/)hold[^/]*$} [get_full_name [get_cells -of_objects $pin]]]} {
      incr hold_cells
    }
  }
  set start_at [get_property [lindex $points 0] arrival]
  set end_at [get_property [lindex $points end] arrival]
  puts $out [join [list $group $side [get_property $path slack] [get_full_name $start] \
    [get_full_name [get_property $path endpoint]] $launch_at $capture_at $start_at $first_lane $last_lane $end_at $hold_cells] "\t"]
}

set lane_groups {
  in        {in_valid in_data* in_last}
  in_ready  {in_ready}
  out       {out_valid out_data*}
  out_ready {out_ready}
  tbl       {tbl_*}
  sts       {sts_*}
  scan_in   {scan_in*}
  scan_out  {scan_out*}
  rst_n     {rst_n}
}
set out [open $out_dir/groups.tsv w]
puts $out "group\tside\tslack_ps\tstartpoint\tendpoint\tlaunch_clock_ps\tcapture_clock_ps\tstart_ps\tfirst_lane_ps\tlast_lane_ps\tend_ps\thold_cells"
foreach {group patterns} $lane_groups {
  set pins {}
  for {set lane 0} {$lane < $lane_count} {incr lane} {
    foreach pattern $patterns {
      lappend pins {*}[get_pins u_lane$lane/$pattern]
    }
  }
  foreach {side delay} {setup max hold min} {
    foreach path [find_timing_paths -through $pins -path_delay $delay -group_path_count 1] {
      write_path $out lane:$group $side $path
    }
  }
}

set top_registers {}
foreach cell [all_registers -cells] {
  if {![regexp {/|^u_ft_station|^u_dispatcher} [get_full_name $cell]]} {
    lappend top_registers $cell
  }
}
set register_groups [list feedthrough [get_cells u_ft_station*] dispatcher [get_cells u_dispatcher*] \
  other_top $top_registers]
foreach {group cells} $register_groups {
  foreach {side delay} {setup max hold min} {
    foreach path [find_timing_paths -to $cells -path_delay $delay -group_path_count 1] {
      write_path $out $group $side $path
    }
  }
}
foreach {side delay} {setup max hold min} {
  foreach path [find_timing_paths -to $macro_pins -path_delay $delay -group_path_count 1] {
    write_path $out macros $side $path
  }
}
close $out

set out [open $out_dir/done.txt w]
puts $out "flat timing $mode $corner $clocks"
close $out

# INPUTS
set corner $::env(CHECK_CORNER)
set mode $::env(CHECK_MODE)
set out_dir $::env(CHECK_OUT)
set top_netlist $::env(TOP_NETLIST)
set lane_netlist $::env(LANE_NETLIST)
set top_spef $::env(TOP_SPEF)
set lane_spef $::env(LANE_SPEF)
set clocks $::env(CHECK_CLOCKS)          ;# propagated, or ideal for a placed trial
set lane_count 8
set grade [expr {[info exists ::env(CHECK_GRADE)] ? $::env(CHECK_GRADE) : "ghz"}]
if {$grade ni {ghz 850}} {
  error "CHECK_GRADE must be ghz or 850, not $grade"
}
set sdc_file constraints/rgx_top.$mode.sdc
if {$mode eq "func" && $grade eq "ghz"} {
  set sdc_file constraints/rgx_top.ghz.func.sdc
}

foreach file [list $top_netlist $lane_netlist $top_spef $lane_spef $sdc_file] {
  if {![file readable $file]} {
    error "missing input $file"
  }
}
if {$clocks ni {propagated ideal}} {
  error "CHECK_CLOCKS must be propagated or ideal, not $clocks"
}
file mkdir $out_dir

# KIT
# The lane is read as its netlist, never as its abstract, so both levels are timed as one design.
source flow/platform.tcl
# A memory set other than the kit's default one names its macros (release 4.0).
if {[info exists ::env(CHECK_MACROS)] && $::env(CHECK_MACROS) ne ""} {
  set macro_lefs {}
  set macro_libs {}
  foreach macro $::env(CHECK_MACROS) {
    lappend macro_lefs $platform_dir/lef/$macro.lef
    lappend macro_libs $lib_dir/$macro.lib
  }
}
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
foreach vt $vt_flavours {
  read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
}
foreach lib $macro_libs {
  read_liberty $lib
}

# NETLISTS
read_verilog $lane_netlist
read_verilog $top_netlist
link_design -hier rgx_top
for {set lane 0} {$lane < $lane_count} {incr lane} {
  if {[llength [get_pins -quiet u_lane$lane/clk]] != 1} {
    error "u_lane$lane is not linked as a lane netlist"
  }
}

# PARASITICS
read_spef $top_spef
for {set lane 0} {$lane < $lane_count} {incr lane} {
  read_spef -path u_lane$lane $lane_spef
}

# A loaded net that no file annotates is counted against its lane or the top. Tie cells drive
# constant nets, which carry no timing, so they are counted apart.
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set unannotated [dict create top 0 tie 0]
for {set lane 0} {$lane < $lane_count} {incr lane} {
  dict set unannotated u_lane$lane 0
}
foreach line [split $annotation \n] {
  set name [string trim $line]
  if {$name eq "" || [regexp {^Found \d+ } $name]} {
    continue
  }
  set pin [get_pins -quiet $name]
  if {[llength $pin] != 1} {
    set pin [get_ports -quiet $name]
    if {[llength $pin] != 1} {
      error "unparsed line of the annotation report: $line"
    }
    set net [get_nets -of_objects $pin]
  } else {
    set net [get_nets -of_objects $pin]
    if {[regexp $tie_regexp [get_property [get_cells -of_objects $pin] ref_name]]} {
      dict incr unannotated tie
      continue
    }
  }
  if {[llength [get_pins -quiet -of_objects $net -filter "direction == input"]] == 0} {
    continue
  }
  set owner top
  regexp {^(u_lane\d+)/} $name -> owner
  dict incr unannotated $owner
}
set out [open $out_dir/annotation.tsv w]
puts $out "owner\tunannotated_loaded_drivers"
dict for {owner count} $unannotated {
  puts $out "$owner\t$count"
}
close $out

# CONSTRAINTS
# With a built tree the port budgets in the SDC take their reference pins from the flat clock arrivals.
if {$clocks eq "propagated"} {
  set clock_tree_built 1
}
read_sdc $sdc_file
if {$clocks eq "propagated"} {
  set_propagated_clock [all_clocks]
}

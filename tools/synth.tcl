set options [dict merge {-blackbox {} -resets {} -threads 4 -defines {} -macros {fakeregfile_128x64 fakeram_256x128}} $argv]
set top [dict get $options -top]
set out [dict get $options -out]
file mkdir $out
file delete -force $out/synth.v
set_thread_count [dict get $options -threads]

# LIBRARIES
# LVT is named first, so it gives the flops. The SRAM views come last, because their time unit is ns.
set platform $env(FLOW_HOME)/platforms/asap7
set corner SS
foreach flavour {LVT SLVT} {
  read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE,SEQ}_${flavour}_${corner}_nldm_*.lib*]
}
set macros [dict get $options -macros]
set macro_libs {}
set macro_lefs {}
foreach macro $macros {
  lappend macro_libs $platform/lib/NLDM/$macro.lib
  lappend macro_lefs $platform/lef/$macro.lef
}
read_liberty $macro_libs

read_lef [list $platform/lef/asap7_tech_1x_201209.lef \
               $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef \
               $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
               {*}$macro_lefs]
flow_source $platform/setRC.tcl

# CELLS
# Every flop must have a scan twin, because the layout swaps DFFHQN for SDFH after the floorplan.
# DFFHQx4, DFFLQx4 and the set-reset flop have none. Scan flops and clock gates come only from the
# RTL and the layout, and the fractional-drive cells are kept out as in the kit's own flow.
set_dont_use {*DFFHQx4_* *DFFLQx4_* *DFFASR* *DHL* *DLL* SDF* ICG* *x1p*_ASAP7* *xp*_ASAP7*}
unset_dont_use ICGx1_ASAP7_75t_L

# DESIGN
set file_list [open [dict get $options -files]]
set sources [split [string trim [read $file_list]] "\n"]
close $file_list
set rtl_options {}
foreach box [dict get $options -blackbox] {
  lappend rtl_options -blackbox $box
}
foreach define [dict get $options -defines] {
  lappend rtl_options -define $define
}
read_rtl -top $top {*}$rtl_options {*}$sources
if {[llength [dict get $options -resets]]} {
  set_reset_inputs [dict get $options -resets]
}

# Registers keep their RTL names and are neither joined nor dropped as constants, so that the rtl check
# of sign-off can pair them. They store the RTL value, never its complement.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# CONSTRAINTS
read_sdc -read_dir /opt/signoff [dict get $options -sdc]

# The clock gates are instantiated through the wrapper and stay, also where an enable is constant.
set instantiated_gates [get_cells -quiet -hierarchical *.u_icg]
if {[llength $instantiated_gates]} {
  set_dont_touch $instantiated_gates
}

# SYNTHESIS
# Paths are built against a further 5% late derate, as margin for what placement and the clock tree take.
set_layout_estimate -figures {derate 0.05}
synthesize -stages $out/stages
write_register_record $out/registers.tsv
report_results > $out/results.txt
report_cell_usage > $out/cell_usage.txt
report_checks -path_count 20 > $out/paths.txt
report_estimate -path_count 4 > $out/estimate.txt

# CELL COUNTS
set total 0
set flops 0
set buffers 0
set inverters 0
set slvt 0
set clock_gates 0
set macros 0
set boxes 0
set cell_area 0.0
set macro_area 0.0
foreach cell [get_cells *] {
  set name [get_property $cell ref_name]
  if {[get_property $cell area] eq ""} {
    incr boxes
    continue
  }
  if {[get_property $cell is_macro]} {
    incr macros
    set macro_area [expr {$macro_area + [get_property $cell area]}]
    continue
  }
  incr total
  set cell_area [expr {$cell_area + [get_property $cell area]}]
  if {[string match *DFF* $name] || [string match SDF* $name]} { incr flops }
  if {[string match ICG* $name]} { incr clock_gates }
  if {[get_property $cell is_buffer]} { incr buffers }
  if {[get_property $cell is_inverter]} { incr inverters }
  if {[string match *_ASAP7_75t_SL $name]} { incr slvt }
}
set share [expr {$total ? 100.0 * $slvt / $total : 0.0}]
set report [open $out/counts.txt w]
puts $report "design           $top"
puts $report "cells            $total"
puts $report "flops            $flops"
puts $report "clock_gates      $clock_gates"
puts $report "buffers          $buffers"
puts $report "inverters        $inverters"
puts $report "slvt_cells       $slvt"
puts $report [format "slvt_share_pct   %.1f" $share]
puts $report [format "cell_area_um2    %.1f" $cell_area]
puts $report "macros           $macros"
puts $report [format "macro_area_um2   %.1f" $macro_area]
puts $report "black_boxes      $boxes"
close $report

# The SLVT share is held to 28% of the cells at every stage, so no netlist is written above it.
set slvt_limit 28.0
if {$share > $slvt_limit} {
  error [format "SLVT share %.1f%% is over %.1f%%" $share $slvt_limit]
}
write_netlist $out/synth.v

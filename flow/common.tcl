# SETTINGS
set design $::env(DESIGN)
# A layout of the design: its own name, or a derivative outline's, whose flow/<layout>_*.tcl files hold
# its settings.
set layout [expr {[info exists ::env(LAYOUT)] ? $::env(LAYOUT) : $design}]
set build_dir $::env(BUILD_DIR)
source flow/platform.tcl
source flow/${layout}_settings.tcl
set_thread_count $::env(THREADS)

proc liberty_files {corner} {
  global lib_dir vt_flavours macro_libs
  set files {}
  foreach vt $vt_flavours {
    lappend files $lib_dir/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz
    lappend files $lib_dir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
    lappend files $lib_dir/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz
    lappend files $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz
    lappend files $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
  }
  return [concat $files $macro_libs]
}

proc read_kit {corner} {
  global tech_lef cell_lefs macro_lefs block_names block_view_dir
  read_lef $tech_lef
  foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
  }
  foreach name $block_names {
    read_lef $block_view_dir/$name.lef
  }
  foreach lib [liberty_files $corner] {
    read_liberty $lib
  }
  foreach name $block_names {
    read_liberty $block_view_dir/${name}_$corner.lib
  }
}

proc open_stage {stage corner} {
  global build_dir
  read_kit $corner
  read_db $build_dir/$stage/$stage.odb
}

proc save_stage {stage} {
  global build_dir
  write_db $build_dir/$stage/$stage.odb
  write_def $build_dir/$stage/$stage.def
  write_verilog $build_dir/$stage/$stage.v
  set out [open $build_dir/$stage/runtime.rpt w]
  puts $out [format "%s: %.1f s elapsed" $stage [elapsed_run_time]]
  close $out
}

proc read_constraints {} {
  global rc_script dont_use_cells
  read_sdc $::env(SDC_FILE)
  source $rc_script
  set_dont_use $dont_use_cells
}

# Setup at the slow corner with wires estimated from the placement.
proc report_placed_timing {stage} {
  global build_dir
  estimate_parasitics -placement
  set report $build_dir/$stage/timing.rpt
  set wns [worst_slack -max]
  set tns [total_negative_slack -max]
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set cell_area 0.0
  set cells 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / 1e6}]
      continue
    }
    if {[$master isFiller] || [$master getType] == "CORE_WELLTAP"} {
      continue
    }
    incr cells
    set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / 1e6}]
  }
  set core_area [expr {[$core dx] * [$core dy] / 1e6}]
  set utilisation [expr {100.0 * $cell_area / $core_area}]
  set summary [format "%s: worst slack %.1f ps, tns %.1f ps, %d cells, utilisation %.1f%%" \
    $stage $wns $tns $cells $utilisation]
  puts $summary
  set out [open $report w]
  puts $out $summary
  close $out
  report_checks -path_delay max -group_path_count 10 -sort_by_slack -fields {slew cap fanout} -digits 1 >> $report
  report_checks -path_delay min -group_path_count 3 -digits 1 >> $report
  report_tns -digits 1 >> $report
  check_setup -verbose -unconstrained_endpoints -no_clock >> $report
  report_design_area >> $report
}

# Scan twin of a flop master, or nothing for any other master.
proc scan_twin {master_name} {
  global scan_twins
  if {![regexp {^([A-Za-z0-9]+)(_ASAP7_75t_[A-Z]+)$} $master_name -> base flavour]} {
    return ""
  }
  if {![dict exists $scan_twins $base]} {
    return ""
  }
  return [dict get $scan_twins $base]$flavour
}

proc micron {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

# CHAIN ENDS
# In functional mode the scan pins have the port budgets, so a chain starts at
# the flop nearest its scan input and ends at the one nearest its scan output.
# A synchroniser's first stage never ends a chain.
proc pin_centre {bterm} {
  set box [[lindex [$bterm getBPins] 0] getBBox]
  return [list [micron [$box xCenter]] [micron [$box yCenter]]]
}

proc nearest_member {members x y {avoid ""}} {
  set best -1
  set best_distance 1e30
  set index 0
  foreach inst $members {
    set box [$inst getBBox]
    set distance [expr {abs([micron [$box xCenter]] - $x) + abs([micron [$box yCenter]] - $y)}]
    if {$distance < $best_distance && ($avoid == "" || ![regexp $avoid [$inst getName]])} {
      set best_distance $distance
      set best $index
    }
    incr index
  }
  return $best
}

proc chain_with_ends {members scan_in scan_out avoid} {
  set first [nearest_member $members {*}[pin_centre $scan_in]]
  set members [linsert [lreplace $members $first $first] 0 [lindex $members $first]]
  set last [nearest_member [lrange $members 1 end] {*}[pin_centre $scan_out] $avoid]
  if {$last < 0} {
    error "no flop can end the chain at [$scan_out getName]"
  }
  set last [expr {$last + 1}]
  return [concat [lreplace $members $last $last] [list [lindex $members $last]]]
}

# Holds every instance whose name matches an expression inside one box.
proc group_in_region {name expression x1 y1 x2 y2} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}] \
    [expr {round($x2 * $dbu)}] [expr {round($y2 * $dbu)}]
  set group [odb::dbGroup_create $region $name]
  set members 0
  foreach inst [$block getInsts] {
    if {[regexp $expression [$inst getName]]} {
      $group addInst $inst
      incr members
    }
  }
  if {$members == 0} {
    error "no instance matches $expression"
  }
  puts [format "%s: %d instances in %.2f %.2f %.2f %.2f" $name $members $x1 $y1 $x2 $y2]
}

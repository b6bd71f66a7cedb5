source flow/common.tcl
source flow/${layout}_route_settings.tcl

# CORNERS
# Setup is repaired at the slow corner and hold at the fast one, so the stages
# after placement load both.
set route_corners {SS FF}

proc read_kit_corners {corners} {
  global tech_lef cell_lefs macro_lefs block_names block_view_dir
  define_corners {*}$corners
  read_lef $tech_lef
  foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
  }
  foreach name $block_names {
    read_lef $block_view_dir/$name.lef
  }
  foreach corner $corners {
    foreach lib [liberty_files $corner] {
      read_liberty -corner $corner $lib
    }
    foreach name $block_names {
      read_liberty -corner $corner $block_view_dir/${name}_$corner.lib
    }
  }
}

# A database keeps the abstract of a hardened block that its placement read,
# and reading it binds the block's instances to that copy again. The instances
# take the abstract in the views folder, read as a library of its own.
proc open_route_stage {stage} {
  global build_dir route_corners block_names block_view_dir
  read_kit_corners $route_corners
  read_db $build_dir/$stage/$stage.odb
  foreach name $block_names {
    file mkdir $build_dir/blocks
    set copy $build_dir/blocks/${name}_view.lef
    file copy -force $block_view_dir/$name.lef $copy
    read_lef $copy
    set master [[[ord::get_db] findLib ${name}_view] findMaster $name]
    foreach inst [[ord::get_db_block] getInsts] {
      if {[[$inst getMaster] getName] == $name && ![$inst swapMaster $master]} {
        error "[$inst getName] does not take the abstract in $block_view_dir"
      }
    }
  }
}

# The constraints are read with the tree in place, so port budgets count from
# the registers' mean clock arrival. A bound that needs one mean arrival takes
# the slow corner's in a session of several.
proc read_built_constraints {} {
  global corner_slow
  set ::clock_tree_built 1
  set ::mean_arrival_corner $corner_slow
  read_constraints
  set_propagated_clock [all_clocks]
}

# Estimates follow the extraction rules, so repairs before routing see the
# wires that sign-off will extract.
proc set_wire_values {} {
  global clock_wire_layer platform_dir
  source $::rc_script
  set_wire_rc -clock -layer $clock_wire_layer
  set_extraction_rules_file $platform_dir/rcx_patterns.rules
}

# The timer takes extracted parasitics only through a SPEF file.
proc read_extracted {stage} {
  global build_dir platform_dir
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $build_dir/$stage/$stage.spef
  read_spef $build_dir/$stage/$stage.spef
}

proc count_violations {report} {
  set count 0
  set in [open $report]
  while {[gets $in line] >= 0} {
    if {[string match "violation type:*" $line]} {
      incr count
    }
  }
  close $in
  return $count
}

# HOLD CELLS
# The kit's delay cells are barred from the repairs with the other small
# cells, but give a hold repair more delay for their area than any buffer.
proc free_hold_cells {} {
  global hold_cells
  foreach name $hold_cells {
    unset_dont_use [get_lib_cells */$name]
  }
}

# AREA
proc cell_area_of {insts} {
  set area 0.0
  foreach inst $insts {
    set master [$inst getMaster]
    set area [expr {$area + [$master getWidth] * [$master getHeight] / 1e6}]
  }
  return $area
}

proc standard_cells {} {
  set cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isFiller] || [$master getType] == "CORE_WELLTAP"} {
      continue
    }
    if {[string match "FILLER*" [$inst getName]]} {
      continue
    }
    lappend cells $inst
  }
  return $cells
}

proc hold_buffers {} {
  global hold_buffer_prefix
  set cells {}
  foreach inst [standard_cells] {
    if {[string match "${hold_buffer_prefix}*" [$inst getName]]} {
      lappend cells $inst
    }
  }
  return $cells
}

# STAGE REPORT
# One summary line for the run table, then the paths behind it.
proc report_route_stage {stage} {
  global build_dir route_corners
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set core_area [expr {[$core dx] * [$core dy] / 1e6}]
  set cells [standard_cells]
  set cell_area [cell_area_of $cells]
  set macro_area 0.0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set macro_area [expr {$macro_area + [cell_area_of [list $inst]]}]
    }
  }
  set holds [hold_buffers]
  set hold_area [cell_area_of $holds]
  set fields [list $stage]
  foreach corner $route_corners {
    lappend fields [format "%s setup %.1f ps tns %.1f ps hold %.1f ps tns %.1f ps" $corner \
      [worst_slack -max -scene $corner] [total_negative_slack -max -scene $corner] \
      [worst_slack -min -scene $corner] [total_negative_slack -min -scene $corner]]
  }
  lappend fields [format "%d cells %.1f um2 utilisation %.1f%%" [llength $cells] $cell_area \
    [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
  lappend fields [format "hold buffers %d %.1f um2 (%.1f%% of cell area)" [llength $holds] $hold_area \
    [expr {100.0 * $hold_area / $cell_area}]]
  set summary [join $fields ", "]
  puts $summary

  set report $build_dir/$stage/timing.rpt
  set out [open $report w]
  puts $out $summary
  close $out
  foreach corner $route_corners {
    report_checks -path_delay max -scenes $corner -group_path_count 10 -sort_by_slack \
      -fields {slew cap fanout} -digits 1 >> $report
    report_checks -path_delay min -scenes $corner -group_path_count 10 -sort_by_slack -digits 1 >> $report
    report_clock_skew -scenes $corner -digits 1 >> $report
    report_clock_latency -scenes $corner -digits 1 >> $report
  }
  report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 1 >> $report
  check_setup -verbose -unconstrained_endpoints -no_clock >> $report
  report_design_area >> $report
}

# BLOCK CLOCK PINS
# Each hardened block's clock pin has a tree buffer of its own. These buffers
# are sized, one block at a time, to bring every pin to the blocks' mean late
# arrival at SS, so the copies of a block see one clock. With placement
# estimates the wires are estimated again after each swap; on extracted wires
# they stand.
proc balance_block_clock_pins {wires} {
  global block_clock_buffers
  lassign [clock_sinks clk] unused pins
  if {[llength $pins] < 2} {
    return
  }
  set lates {}
  foreach pin $pins {
    lappend lates [lindex [clock_arrival $pin SS] 1]
  }
  set aim [mean_of $lates]
  foreach pass {1 2} {
    foreach pin $pins {
      set inst [[ord::get_db_block] findInst [get_full_name [get_property $pin instance]]]
      set driver [[[$inst findITerm [lindex [split [get_full_name $pin] /] end]] getNet] getFirstDriverTerm]
      set buffer [$driver getInst]
      if {![string match "clkbuf*" [$buffer getName]]} {
        continue
      }
      set best_size [[$buffer getMaster] getName]
      set best_error 1e9
      foreach size $block_clock_buffers {
        $buffer swapMaster [[ord::get_db] findMaster $size]
        if {$wires == "placement"} {
          estimate_parasitics -placement
        }
        set error [expr {abs([lindex [clock_arrival $pin SS] 1] - $aim)}]
        if {$error < $best_error} {
          set best_error $error
          set best_size $size
        }
      }
      $buffer swapMaster [[ord::get_db] findMaster $best_size]
    }
  }
  set lates {}
  foreach pin $pins {
    lappend lates [lindex [clock_arrival $pin SS] 1]
  }
  set lates [lsort -real $lates]
  puts [format "block clock pins aimed at %.1f ps, now %.1f to %.1f ps at SS" $aim [lindex $lates 0] [lindex $lates end]]
}

# CLOCK ARRIVALS
# Rising-edge arrival at one pin in one corner, as {early late} with derates.
proc clock_arrival {pin corner} {
  with_output_to_variable text { report_arrival -scene $corner $pin }
  if {![regexp {\^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "no rising clock arrival at [get_full_name $pin] in $corner"
  }
  return [list $early $late]
}

proc mean_of {values} {
  set sum 0.0
  foreach value $values {
    set sum [expr {$sum + $value}]
  }
  return [expr {$sum / [llength $values]}]
}

# Clock pins of one clock's flops, and the named clock pins of blocks
# (macros and hardened lanes).
proc clock_sinks {clock} {
  global block_clock_pins
  set flops {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    set inst [[ord::get_db_block] findInst [get_full_name [get_property $pin instance]]]
    if {![[$inst getMaster] isBlock]} {
      lappend flops $pin
    }
  }
  set blocks {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach name $block_clock_pins {
      set iterm [$inst findITerm $name]
      if {$iterm == "NULL" || [$iterm getNet] == "NULL"} {
        continue
      }
      set pin [get_pins [$inst getName]/$name]
      foreach pin_clock [get_property $pin clocks] {
        if {[get_name $pin_clock] == $clock} {
          lappend blocks $pin
        }
      }
    }
  }
  return [list $flops $blocks]
}

# Late arrivals at every sink of one clock, per corner, into a report file.
# Returns a summary of the flops' insertion and spread and of the blocks'
# advance on the flops' mean.
proc report_clock_arrivals {stage clock} {
  global build_dir route_corners
  lassign [clock_sinks $clock] flops blocks
  if {[llength $flops] == 0} {
    error "clock $clock reaches no flop"
  }
  set out [open $build_dir/$stage/clock_$clock.rpt w]
  set fields {}
  foreach corner $route_corners {
    set lates {}
    foreach pin $flops {
      lappend lates [lindex [clock_arrival $pin $corner] 1]
    }
    set lates [lsort -real $lates]
    set mean [mean_of $lates]
    set first [lindex $lates 0]
    set last [lindex $lates end]
    puts $out [format "%s %s flops %d: late arrival %.1f to %.1f ps, mean %.1f, spread %.1f"       $corner $clock [llength $lates] $first $last $mean [expr {$last - $first}]]
    set summary [format "%s %s insertion %.1f ps spread %.1f ps" $corner $clock $last [expr {$last - $first}]]
    set advances {}
    set block_lates {}
    foreach pin $blocks {
      set late [lindex [clock_arrival $pin $corner] 1]
      set advance [expr {$mean - $late}]
      lappend advances $advance
      lappend block_lates $late
      puts $out [format "%s %s %s: late arrival %.1f ps, %.1f ps ahead of the flops' mean"         $corner $clock [get_full_name $pin] $late $advance]
    }
    if {[llength $advances] > 0} {
      set advances [lsort -real $advances]
      set block_lates [lsort -real $block_lates]
      append summary [format ", blocks at %.1f to %.1f ps (spread %.1f), %.1f to %.1f ps ahead" \
        [lindex $block_lates 0] [lindex $block_lates end] \
        [expr {[lindex $block_lates end] - [lindex $block_lates 0]}] [lindex $advances 0] [lindex $advances end]]
    }
    lappend fields $summary
  }
  close $out
  set summary [join $fields "; "]
  puts "$stage: $summary"
  return $summary
}

# MACRO CLOCK LEAD
# Distance from the window at SS, with a heavier price on a short lead at FF.
proc lead_cost {lead_slow lead_fast} {
  global sram_lead_slow sram_lead_fast
  lassign $sram_lead_slow low high
  set cost [expr {max(0.0, $low - $lead_slow) + max(0.0, $lead_slow - $high)}]
  set cost [expr {$cost + 2.0 * max(0.0, $sram_lead_fast - $lead_fast)}]
  return [expr {$cost + 0.01 * abs($lead_slow - ($low + $high) / 2.0)}]
}

# MACRO CLOCK FEED
# Each macro clock pin hangs from a clock gate of its own, and the gates of a
# group of macros hang from the group's buffer on the macros' branch.
proc flop_means {flops} {
  set means {}
  foreach corner {SS FF} {
    set lates {}
    foreach pin $flops {
      lappend lates [lindex [clock_arrival $pin $corner] 1]
    }
    dict set means $corner [mean_of $lates]
  }
  return $means
}

proc feed_leads {feed means} {
  set pin [dict get $feed pin]
  set lead_slow [expr {[dict get $means SS] - [lindex [clock_arrival $pin SS] 1]}]
  set lead_fast [expr {[dict get $means FF] - [lindex [clock_arrival $pin FF] 1]}]
  return [list $lead_slow $lead_fast]
}

# A new master drops the parasitics of its nets, so they are estimated or
# read again after each change: from the placement before routing, from the
# stage's extraction after it.
proc refresh_parasitics {} {
  global sram_parasitics
  if {$sram_parasitics eq "placement"} {
    estimate_parasitics -placement
  } else {
    read_spef $sram_parasitics
  }
}

proc feeds_cost {feeds means} {
  set cost 0.0
  foreach feed $feeds {
    set cost [expr {$cost + [lead_cost {*}[feed_leads $feed $means]]}]
  }
  return $cost
}

# The flops' tree does not see the branch, so their means are read once.
# Each group tries every buffer size with every gate size shared by its
# gates. A gate alone is sized only on routed wires, where a single swap's
# estimate is steadier.
proc size_sram_feeds {groups flops} {
  global sram_clock_buffers sram_gate_cells sram_lead_slow sram_lead_fast
  set means [flop_means $flops]

  # The routed wires move the leads, and the aim after routing sizes the
  # gates alone, so the group choice keeps 1 ps inside the window at SS and
  # 2 ps at FF, and leaves each gate a size on either side.
  set window $sram_lead_slow
  set floor $sram_lead_fast
  set sram_lead_slow [list [expr {[lindex $window 0] + 1.0}] [expr {[lindex $window 1] - 1.0}]]
  set sram_lead_fast [expr {$floor + 2.0}]
  set all_gate_cells $sram_gate_cells
  set sram_gate_cells [lrange $all_gate_cells 1 end-1]
  foreach group $groups {
    set buffer [dict get $group buffer]
    set members [dict get $group members]
    set best {}
    set best_cost 1e9
    foreach buffer_size $sram_clock_buffers {
      $buffer swapMaster [[ord::get_db] findMaster $buffer_size]
      foreach gate_size $sram_gate_cells {
        foreach feed $members {
          [dict get $feed gate] swapMaster [[ord::get_db] findMaster $gate_size]
        }
        refresh_parasitics
        set cost [feeds_cost $members $means]
        if {$cost < $best_cost} {
          set best_cost $cost
          set best [list $buffer_size $gate_size]
        }
      }
    }
    $buffer swapMaster [[ord::get_db] findMaster [lindex $best 0]]
    foreach feed $members {
      [dict get $feed gate] swapMaster [[ord::get_db] findMaster [lindex $best 1]]
    }
    refresh_parasitics
    puts [format "macro feed %s: %s with %s, cost %.2f" [$buffer getName] {*}$best $best_cost]
  }
  set sram_gate_cells $all_gate_cells
  set sram_lead_slow $window
  set sram_lead_fast $floor
}

# A gate whose pin lies in the window keeps its size, since a single swap's
# new wires move the other gates of its group a little too.
proc size_sram_gates {groups flops} {
  global sram_gate_cells
  set means [flop_means $flops]
  set missing {}
  foreach group $groups {
    foreach feed [dict get $group members] {
      if {[lead_cost {*}[feed_leads $feed $means]] >= 0.5} {
        lappend missing $feed
      }
    }
  }
  puts "macro feed: [llength $missing] gates outside the window"
  foreach pass {1 2} {
    foreach feed $missing {
      set gate [dict get $feed gate]
      set best_size [[$gate getMaster] getName]
      set best_cost 1e9
      foreach size $sram_gate_cells {
        $gate swapMaster [[ord::get_db] findMaster $size]
        refresh_parasitics
        set cost [feeds_cost [list $feed] $means]
        if {$cost < $best_cost} {
          set best_cost $cost
          set best_size $size
        }
      }
      $gate swapMaster [[ord::get_db] findMaster $best_size]
      refresh_parasitics
    }
  }
}

proc report_sram_feeds {stage feeds flops} {
  set means [flop_means $flops]
  foreach feed $feeds {
    set gate [dict get $feed gate]
    set buffer [[[[$gate findITerm CLK] getNet] getFirstDriverTerm] getInst]
    lassign [feed_leads $feed $means] lead_slow lead_fast
    puts [format "%s: %s by %s (%s) from %s (%s), %.1f ps ahead at SS, %.1f at FF" $stage \
      [get_full_name [dict get $feed pin]] [$gate getName] [[$gate getMaster] getName] [$buffer getName] \
      [[$buffer getMaster] getName] $lead_slow $lead_fast]
  }
}

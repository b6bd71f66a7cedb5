# The macro clock feeds were sized on wires estimated from the placement. On
# the routed wires each macro's lead on the flops is measured again, and each
# feed buffer takes the size whose estimated change brings the routed lead
# nearest the window at SS while keeping the least lead at FF.
set block [ord::get_db_block]

# FLOPS
set flops [lindex [clock_sinks clk] 0]
set step [expr {max(1, [llength $flops] / 200)}]
set samples {}
for {set i 0} {$i < [llength $flops]} {incr i $step} {
  lappend samples [lindex $flops $i]
}
proc sample_means {} {
  set means {}
  foreach corner {SS FF} {
    set lates {}
    foreach pin $::samples {
      lappend lates [lindex [clock_arrival $pin $corner] 1]
    }
    dict set means $corner [mean_of $lates]
  }
  return $means
}

# FEEDS
set feeds {}
foreach inst [$block getInsts] {
  if {![regexp {^sram_clock_buffer_[0-9]+$} [$inst getName]]} {
    continue
  }
  set pin ""
  foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
      set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    }
  }
  if {$pin == ""} {
    error "sram aim: [$inst getName] drives no macro clock pin"
  }
  lappend feeds [list $inst $pin]
}

proc leads {means pin} {
  return [list [expr {[dict get $means SS] - [lindex [clock_arrival $pin SS] 1]}] \
    [expr {[dict get $means FF] - [lindex [clock_arrival $pin FF] 1]}]]
}

# ROUTED LEADS
set routed_means [sample_means]
set routed {}
foreach feed $feeds {
  lassign $feed inst pin
  dict set routed [$inst getName] [leads $routed_means $pin]
}

# SIZES
estimate_parasitics -placement
set estimated_means [sample_means]
set out [open $build_dir/eco/sram_aim.rpt w]
foreach feed $feeds {
  lassign $feed inst pin
  set name [$inst getName]
  set start [[$inst getMaster] getName]
  lassign [leads $estimated_means $pin] base_slow base_fast
  lassign [dict get $routed $name] routed_slow routed_fast
  set best $start
  set best_cost [lead_cost $routed_slow $routed_fast]
  set best_leads [list $routed_slow $routed_fast]
  $inst setDoNotTouch 0
  foreach size $sram_clock_buffers {
    $inst swapMaster [[ord::get_db] findMaster $size]
    estimate_parasitics -placement
    lassign [leads $estimated_means $pin] slow fast
    set slow [expr {$routed_slow + $slow - $base_slow}]
    set fast [expr {$routed_fast + $fast - $base_fast}]
    set cost [lead_cost $slow $fast]
    if {$cost < $best_cost - 0.05} {
      set best $size
      set best_cost $cost
      set best_leads [list $slow $fast]
    }
  }
  $inst swapMaster [[ord::get_db] findMaster $best]
  $inst setDoNotTouch 1
  set line [format "sram aim: %s %s, routed %.1f ps ahead at SS and %.1f at FF, now %s, %.1f and %.1f on estimate" \
    $name $start $routed_slow $routed_fast $best {*}$best_leads]
  puts $line
  puts $out $line
}
close $out

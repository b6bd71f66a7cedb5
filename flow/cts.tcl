source flow/route_common.tcl
open_route_stage detail_place
set block [ord::get_db_block]

read_constraints
set_wire_values

# PORT BUFFERS
# Every switching port gets a buffer of its own, as sign-off asks, before the
# tree and the repairs.
if {$buffer_ports} {
  buffer_ports
  detailed_placement
}

# The top's feedthrough ports reach the stations' flops directly, and buffers
# on their 514 pins would crowd the channel between lane columns 2 and 3. Every
# other switching port gets a buffer beside its pin.
if {[llength $port_buffer_skip]} {
  set index 0
  set port_buffers {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set net [$bterm getNet]
    if {$net == "NULL" || [$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    set skip 0
    foreach pattern $port_buffer_skip {
      if {[string match $pattern $name]} {
        set skip 1
      }
    }
    if {$skip} {
      continue
    }
    set pin [[lindex [$bterm getBPins] 0] getBBox]
    set location [list [micron [$pin xCenter]] [micron [$pin yCenter]]]
    set buffer [insert_buffer -buffer_cell $port_buffer_cell -net [get_nets [$net getName]] -location $location \
      -buffer_name port_buffer_$index -net_name port_net_$index]
    lappend port_buffers $buffer
    incr index
  }
  # Later repairs would take a port buffer out again where that gains slack.
  set_dont_touch $port_buffers
  detailed_placement
  puts "cts: $index ports buffered"
}

# SRAM CLOCK GATES
# Each macro clock pin has a clock gate of its own, which stops the pin in a
# cycle without an access on its port. The tree builder would give the gates
# and macros a tree of their own, clocked far ahead of the flops, so each gate
# is taken off the clock before the tree is built, moved beside its pin, and
# fed by a branch of its own afterwards.
set sram_gates {}
foreach inst [$block getInsts] {
  if {[lsearch -exact $sram_masters [[$inst getMaster] getName]] < 0} {
    continue
  }
  foreach name $block_clock_pins {
    set iterm [$inst findITerm $name]
    if {$iterm == "NULL" || [$iterm getNet] == "NULL"} {
      continue
    }
    set driver [[$iterm getNet] getFirstDriverTerm]
    if {$driver == "NULL" || ![string match $sram_gate_pattern [[[$driver getInst] getMaster] getName]]} {
      error "[$inst getName]/$name is not driven by a clock gate"
    }
    set gate [$driver getInst]
    [$gate findITerm CLK] disconnect
    set box [$iterm getBBox]
    $gate setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
    $gate setPlacementStatus PLACED
    lappend sram_gates [dict create inst $inst pin [get_pins [$inst getName]/$name] gate $gate]
  }
}
detailed_placement
puts "cts: [llength $sram_gates] macro clock gates taken off the clock"

# FUNCTIONAL CLOCK GATES
# A level's settings may size the design's own clock gates by the registers
# each drives (functional_gate_sizes: fanout limit, cell, ...; the last cell
# takes the rest), so that a gate drives its registers without a buffer of the
# tree behind it. The macro gates are off the clock by now and keep theirs.
if {[info exists functional_gate_sizes]} {
  set resized 0
  foreach inst [$block getInsts] {
    if {![string match $sram_gate_pattern [[$inst getMaster] getName]]} {
      continue
    }
    set out [$inst findITerm GCLK]
    if {[[$inst findITerm CLK] getNet] == "NULL" || [$out getNet] == "NULL"} {
      continue
    }
    set fanout [expr {[llength [[$out getNet] getITerms]] - 1}]
    set cell [lindex $functional_gate_sizes end]
    foreach {limit size} [lrange $functional_gate_sizes 0 end-1] {
      if {$fanout <= $limit} {
        set cell $size
        break
      }
    }
    if {[[$inst getMaster] getName] != $cell} {
      $inst swapMaster [[ord::get_db] findMaster $cell]
      incr resized
    }
  }
  detailed_placement
  puts "cts: $resized functional clock gates sized by fanout"
}

# TREE
if {$clock_trunk} {
  source flow/clock_trunk.tcl
} else {
  # A level's settings may add options of the tree builder (clock_tree_options).
  clock_tree_synthesis -max_skew $clock_max_skew -max_slew $clock_max_slew -apply_ndr none \
    {*}[expr {[info exists clock_tree_options] ? $clock_tree_options : {}}]
  report_cts -out_file $build_dir/cts/cts.rpt
  estimate_parasitics -placement
}

# SRAM CLOCK FEED
# The gates get a branch of their own beside the register tree, from the clock
# port's net, so the macros' load moves no flop: one buffer at the middle of
# the gates, one at each group of gates, then the gates, sized so that each
# pin's lead on the flops' mean lies in the window at SS and keeps the least
# lead at FF.
proc pins_centre {iterms} {
  set xs {}
  set ys {}
  foreach iterm $iterms {
    set box [$iterm getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  return [list [expr {int([mean_of $xs])}] [expr {int([mean_of $ys])}]]
}

if {[llength $sram_gates] > 0} {
  lassign [clock_sinks clk] flops unused
  set branch [odb::dbNet_create $block sram_clock]
  $branch setSigType CLOCK
  set branch_buffer [odb::dbInst_create $block [[ord::get_db] findMaster $sram_branch_buffer] sram_clock_buffer]
  [$branch_buffer findITerm A] connect [[$block findBTerm clk] getNet]
  [$branch_buffer findITerm Y] connect $branch
  $branch_buffer setLocation {*}[pins_centre [lmap feed $sram_gates {[dict get $feed gate] findITerm CLK}]]
  $branch_buffer setPlacementStatus PLACED

  # GROUPS
  # A far gate on the branch itself sees more wire delay, which scales less
  # from SS to FF than the cells' delay, so its lead drifts out of the window
  # at one corner or the other. Each group of macros (a bank's pair, the
  # tables) has a buffer of its own at the middle of its gates.
  set groups {}
  set index 0
  foreach pattern $sram_feed_groups {
    set members [lmap feed $sram_gates {
      if {[regexp $pattern [string map {\\ {}} [[dict get $feed inst] getName]]]} {set feed} else continue
    }]
    if {[llength $members] == 0} {
      error "no macro clock gate matches $pattern"
    }
    set gate_pins [lmap feed $members {[dict get $feed gate] findITerm CLK}]
    set net [odb::dbNet_create $block sram_clock_$index]
    $net setSigType CLOCK
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster [lindex $sram_clock_buffers 0]] \
      sram_clock_buffer_$index]
    [$buffer findITerm A] connect $branch
    [$buffer findITerm Y] connect $net
    $buffer setLocation {*}[pins_centre $gate_pins]
    $buffer setPlacementStatus PLACED
    foreach iterm $gate_pins {
      $iterm connect $net
    }
    lappend groups [dict create buffer $buffer members $members]
    incr index
  }
  set grouped [concat {*}[lmap group $groups {dict get $group members}]]
  if {[llength $grouped] != [llength $sram_gates] || [llength [lsort -unique [lmap feed $grouped {dict get $feed pin}]]] != [llength $sram_gates]} {
    error "the macro feed groups do not take each of the [llength $sram_gates] gates exactly once"
  }
  detailed_placement

  # SIZES
  set sram_parasitics placement
  estimate_parasitics -placement
  size_sram_feeds $groups $flops
  detailed_placement
  estimate_parasitics -placement
  set_dont_touch [concat [get_cells sram_clock_buffer*] [lmap feed $sram_gates {get_cells [[dict get $feed gate] getName]}]]
  report_sram_feeds cts $sram_gates $flops
}

# CLOCK PORT BUFFER
# One buffer at the clock pin drives the tree's roots and the macros' branch,
# so the top's column tap sees one buffer's input and a short wire. On the 2.0
# lane the pin took 20.3 fF, most of it the port net's wire to three root
# buffers and the branch buffer, and the tap driving two such pins set the
# latest lane pin 8 ps past its budget (run r23).
if {$clock_port_buffer != ""} {
  set bterm [$block findBTerm clk]
  set pin [[lindex [$bterm getBPins] 0] getBBox]
  set port_buffer [insert_buffer -buffer_cell $clock_port_buffer -net [get_nets [[$bterm getNet] getName]] \
    -location [list [micron [$pin xCenter]] [micron [$pin yCenter]]] \
    -buffer_name clock_port_buffer -net_name clock_port_net]
  set buffer [$block findInst [get_full_name $port_buffer]]
  foreach name {A Y} {
    [[$buffer findITerm $name] getNet] setSigType CLOCK
  }
  set_dont_touch $port_buffer
  puts "cts: clock port buffer [$buffer getName] drives [llength [[[$buffer findITerm Y] getNet] getITerms]] pins"

  detailed_placement
  estimate_parasitics -placement
}

# BLOCK CLOCK PINS
# The copies of a hardened block are brought to one clock arrival.
if {[llength $block_names] > 0 && !$clock_trunk} {
  estimate_parasitics -placement
  balance_block_clock_pins placement
  detailed_placement
  estimate_parasitics -placement
}

# CLOCK ROUTING RULE
# Double spacing on the clock layers. The kit's width table has no double
# width on M5 to M7 (0.024 then 0.12 on M5), and the router drops a rule whose
# width it lacks, spacing and all.
create_ndr -name clock_spacing -spacing [list $clock_rule_layers *2]
assign_ndr -ndr clock_spacing -all_clocks

# TEST CONTROLS AT BLOCKS
# Case analysis holds the test controls constant in both modes, and the design
# repair passes over constant nets, though test_mode runs to all eight lanes at
# the top. Each block pin of a test control gets a buffer of its own beside it.
set index 0
foreach name $test_ports {
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] || [$inst findITerm $name] == "NULL"} {
      continue
    }
    set box [[$inst findITerm $name] getBBox]
    set location [list [micron [$box xMin]] [micron [$box yMin]]]
    insert_buffer -buffer_cell $test_buffer -load_pins [get_pins [$inst getName]/$name] -location $location \
      -buffer_name ${name}_block_buffer_$index -net_name ${name}_block_$index
    incr index
  }
}

# TEST CONTROL RAILS
# At the top each test control runs from a buffer at its pin along the spine,
# with a repeater every rail step, and each load hangs from the repeater
# nearest it. The port then drives one buffer, not loads across the die. An
# inverter or buffer on a rail whose own loads spread over more than a step
# gets a rail of its own in the same way.
proc build_rail {name input loads x y} {
  global block dbu spine_y test_rail_step test_rail_buffer rail_cells
  set east $x
  foreach iterm $loads {
    set east [expr {max($east, [lindex [iterm_centre $iterm] 0])}]
  }
  set step [expr {int($test_rail_step * $dbu)}]
  set rail {}
  for {set index 0} {$x <= $east + $step / 2} {incr index} {
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $test_rail_buffer] ${name}_$index]
    $inst setLocation $x [expr {$index == 0 ? $y : $spine_y}]
    $inst setPlacementStatus PLACED
    set net [odb::dbNet_create $block ${name}_$index]
    [$inst findITerm A] connect $input
    [$inst findITerm Y] connect $net
    lappend rail [list $x $net]
    lappend rail_cells $inst
    set input $net
    incr x $step
  }
  foreach iterm $loads {
    set load_x [lindex [iterm_centre $iterm] 0]
    set best [lindex $rail 0]
    foreach stop $rail {
      if {abs([lindex $stop 0] - $load_x) < abs([lindex $best 0] - $load_x)} {
        set best $stop
      }
    }
    $iterm disconnect
    $iterm connect [lindex $best 1]
  }
  puts "cts: $name of [llength $rail] buffers for [llength $loads] loads"
  return [lmap stop $rail {lindex $stop 1}]
}

if {$test_rail_step > 0} {
  set rail_cells {}
  foreach name $test_ports {
    set bterm [$block findBTerm $name]
    set port_net [$bterm getNet]
    set pin_box [[lindex [$bterm getBPins] 0] getBBox]
    set rail_nets [build_rail ${name}_rail $port_net [$port_net getITerms] \
      [expr {[$pin_box xMax] + int(2.0 * $dbu)}] [$pin_box yMin]]

    set index 0
    foreach net $rail_nets {
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isInputSignal] || [lsearch -exact $rail_cells $inst] >= 0 \
          || ![regexp {^(INV|BUF)x} [[$inst getMaster] getName]]} {
          continue
        }
        set output [[$inst findITerm Y] getNet]
        set loads [lmap load [$output getITerms] {if {[$load isInputSignal]} {set load} else continue}]
        set xs [lmap load $loads {lindex [iterm_centre $load] 0}]
        if {[llength $xs] == 0 || [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] < $test_rail_step * $dbu} {
          continue
        }
        lassign [iterm_centre [$inst findITerm Y]] x y
        build_rail ${name}_rail_inner${index} $output $loads $x $y
        incr index
      }
    }
  }
  set_dont_touch [lmap inst $rail_cells {get_cells [$inst getName]}]
  detailed_placement
}

# Inverters and buffers that a test control or its rail drives directly take
# a stronger size, since their nets are held constant too.
set test_nets {}
foreach name $test_ports {
  lappend test_nets [[$block findBTerm $name] getNet]
  foreach net [$block getNets] {
    if {[string match ${name}_rail_* [$net getName]]} {
      lappend test_nets $net
    }
  }
}
foreach net $test_nets {
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[$inst isDoNotTouch]} {
      continue
    }
    if {[regsub {^((INV|BUF)x)[0-9p]+f?(_ASAP7_75t_[A-Z]+)$} $master "\\1$test_driver_size\\3" stronger]} {
      set stronger_master [[ord::get_db] findMaster $stronger]
      if {$stronger_master != "NULL" && $stronger != $master} {
        $inst swapMaster $stronger_master
        incr index
      }
    }
  }
}
if {$index > 0} {
  detailed_placement
  puts "cts: $index test control loads buffered or resized"
}

source flow/scan_reorder.tcl

# REPAIR
# The test controls are constant under case analysis, and the repair leaves
# such nets, and the logic behind them, alone. At the top scan_en's tree runs
# across the die, so the top is repaired once more with the case analysis
# lifted, and the constraints are then read again.
read_built_constraints
estimate_parasitics -placement
if {$repair_case_ports} {
  repair_design -case_ports
  unset_case_analysis [get_ports $test_ports]
  repair_design

  # The repair leaves some inverters on the test controls driving gates along
  # the spine (test_mode's drove eight at 0.32 ns after routing), so each net
  # behind the rails that still spreads over a rail step gets a rail too.
  if {$test_rail_step > 0} {
    set nets {}
    set queue [lmap name $test_ports {[$block findBTerm $name] getNet}]
    while {[llength $queue] > 0} {
      set net [lindex $queue 0]
      set queue [lrange $queue 1 end]
      if {[lsearch -exact $nets $net] >= 0} {
        continue
      }
      lappend nets $net
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [regexp {^(INV|BUF)x} [[$inst getMaster] getName]]} {
          lappend queue [[$inst findITerm Y] getNet]
        }
      }
    }
    set index 0
    foreach net $nets {
      if {[llength [$net getBTerms]] > 0} {
        continue
      }
      set driver [$net getFirstDriverTerm]
      if {$driver == "NULL" || [lsearch -exact $rail_cells [$driver getInst]] >= 0} {
        continue
      }
      set loads [lmap load [$net getITerms] {if {[$load isInputSignal]} {set load} else continue}]
      set xs [lmap load $loads {lindex [iterm_centre $load] 0}]
      if {[llength $xs] < 2 || [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] < $test_rail_step * $dbu} {
        continue
      }
      lassign [iterm_centre $driver] x y
      build_rail test_rail_late$index $net $loads $x $y
      incr index
    }
    set_dont_touch [lmap inst $rail_cells {get_cells [$inst getName]}]
    detailed_placement
    estimate_parasitics -placement
  }
  read_built_constraints
  estimate_parasitics -placement
} else {
  repair_design
}
repair_timing -setup -setup_margin $cts_setup_margin
free_hold_cells
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose -report_file_name $build_dir/cts/check_placement.rpt
estimate_parasitics -placement

report_route_stage cts
foreach clock $report_clocks {
  report_clock_arrivals cts $clock
}
save_stage cts

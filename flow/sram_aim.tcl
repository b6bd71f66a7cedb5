# MACRO CLOCK AIM
# On the routed wires the flops' tree came out about 17 ps faster at SS than
# its estimate while the macros' branch moved less, which took the tables'
# clock lead out of its window (run r24). The gates are sized again on the
# extracted wires, and only they move. The group buffers keep their sizes,
# since a new buffer size reroutes the macros' branch, which took 20 um of M3
# when that was tried. The gates' own wires move the leads by about 1 ps, so
# the aim keeps 1 ps inside the window.
set members {}
set feeds {}
foreach inst [$block getInsts] {
  if {[lsearch -exact $sram_masters [[$inst getMaster] getName]] < 0} {
    continue
  }
  foreach name $block_clock_pins {
    set iterm [$inst findITerm $name]
    if {$iterm == "NULL" || [$iterm getNet] == "NULL"} {
      continue
    }
    set gate [[[$iterm getNet] getFirstDriverTerm] getInst]
    set buffer [[[[$gate findITerm CLK] getNet] getFirstDriverTerm] getInst]
    set feed [dict create inst $inst pin [get_pins [$inst getName]/$name] gate $gate]
    lappend feeds $feed
    dict lappend members [$buffer getName] $feed
  }
}
set groups [lmap name [dict keys $members] {
  dict create buffer [$block findInst $name] members [dict get $members $name]
}]

set cells [lmap feed $feeds {dict get $feed gate}]
set masters_before [lmap cell $cells {[$cell getMaster] getName}]
set sram_parasitics $build_dir/final/final.spef
lassign [clock_sinks clk] flops unused
report_sram_feeds routed $feeds $flops
set sta_cells [lmap cell $cells {get_cells [$cell getName]}]
unset_dont_touch $sta_cells
set sram_lead_slow [list [expr {[lindex $sram_lead_slow 0] + 1.0}] [expr {[lindex $sram_lead_slow 1] - 1.0}]]
set sram_lead_fast [expr {$sram_lead_fast + 1.0}]
size_sram_gates $groups $flops
set_dont_touch $sta_cells
foreach cell $cells master $masters_before {
  if {[[$cell getMaster] getName] != $master} {
    lappend clock_aim_cells $cell
  }
}
puts "aim: [llength $clock_aim_cells] of [llength $cells] macro clock gates resized"
report_sram_feeds aim $feeds $flops

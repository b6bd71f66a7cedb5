# RELEASE 3.0 LANE FLOORPLAN
# Release 2.1's outline, pin and strip procedures, with the derivative's macro
# arrangement (Specification, Release 3.0). The lane is 125.28 um tall, and
# four banks stacked take 134.4, so the west columns hold three bank pairs and
# the fourth pair stands on the tables, facing itself across the DFA core.
source flow/rgx_lane_floorplan.tcl

# History banks 0 to 2 on the west edge and state banks 0 to 2 facing them
# across the copy datapath, from the south edge up. T0 stands back to back with
# the state banks, mirrored so its pins face the DFA core, and T1 closes the
# core on the east edge. History bank 3 stands on T0 and state bank 3 on T1,
# each with its pin edge on its table's, so the pair faces across the core's
# north end as the tables do across its south.
proc place_blocks {} {
  global table_master bank_master history_bank_regexp copy_share back_gap width_step build_dir macro_halo \
    bank_tiers
  set db [ord::get_db]
  set block [ord::get_db_block]
  set width [micron [[$block getDieArea] dx]]
  set height [micron [[$block getDieArea] dy]]

  set tables [instances_of $table_master]
  set banks [instances_of $bank_master]
  if {[llength $tables] != 2 || [llength $banks] != 8} {
    error "expected 2 $table_master and 8 $bank_master, found [llength $tables] and [llength $banks]"
  }
  set history {}
  set state {}
  foreach name $banks {
    if {[regexp $history_bank_regexp $name]} {
      lappend history $name
    } else {
      lappend state $name
    }
  }
  if {[llength $history] != 4} {
    error "history bank expression matches [llength $history] banks, not 4"
  }

  set table [$db findMaster $table_master]
  set bank [$db findMaster $bank_master]
  set table_width [micron [$table getWidth]]
  set table_height [micron [$table getHeight]]
  set bank_width [micron [$bank getWidth]]
  set bank_height [micron [$bank getHeight]]
  if {$height < $bank_tiers * $bank_height + $macro_halo} {
    error "a lane $height um tall cannot hold $bank_tiers stacked banks"
  }
  if {$height < $table_height + $bank_height + 2 * $macro_halo} {
    error "a lane $height um tall cannot hold a bank on a table"
  }
  set free [expr {$width - 2 * $bank_width - 2 * $table_width - $back_gap}]
  set copy_width [snap [expr {$free * $copy_share}] $width_step]

  set state_x [expr {$bank_width + $copy_width}]
  set t0_x [expr {$state_x + $bank_width + $back_gap}]
  set t1_x [expr {$width - $table_width}]
  # The instance lists are sorted by bank index; the last pair goes on the tables.
  place_column [lrange $history 0 [expr {$bank_tiers - 1}]] 0 MY $bank_height
  place_column [lrange $state 0 [expr {$bank_tiers - 1}]] $state_x R0 $bank_height
  place_macro -macro_name [lindex $tables 0] -location [list $t0_x 0] -orientation MY
  place_macro -macro_name [lindex $tables 1] -location [list $t1_x 0] -orientation R0
  set high [lrange $history $bank_tiers end]
  if {[llength $high] != 1} {
    error "[llength $high] history banks left for the tables, not 1"
  }
  # A bank abutting its table left two M4 spacing faults where the router
  # reached pins beside the joint (first trial, run r26); a halo between them
  # clears it.
  set high_y [expr {$table_height + $macro_halo}]
  place_macro -macro_name [lindex $high 0] \
    -location [list [expr {$t0_x + $table_width - $bank_width}] $high_y] -orientation MY
  place_macro -macro_name [lindex $state end] -location [list $t1_x $high_y] -orientation R0

  set out [open $build_dir/floorplan/macros.rpt w]
  foreach name [concat $history $state $tables] {
    set inst [$block findInst $name]
    $inst setPlacementStatus FIRM
    if {[$inst getOrient] == "MY"} {
      set strip [reserve_pin_strip $inst east]
    } else {
      set strip [reserve_pin_strip $inst west]
    }
    set box [$inst getBBox]
    puts $out [format "%-40s %-4s %8.3f %8.3f  pin strip %.2f um" $name [$inst getOrient] \
      [micron [$box xMin]] [micron [$box yMin]] $strip]
  }
  puts $out [format "copy datapath %.3f um, DFA core %.3f um" $copy_width \
    [expr {$t1_x - $t0_x - $table_width}]]
  close $out
}

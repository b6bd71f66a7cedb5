# RELEASE 4.0 LANE FLOORPLAN
# Release 3.0's outline, pin and strip procedures with one table macro in place of two
# (Specification, Release 4.0). The table closes the DFA core on the east edge, its pin wall
# facing the core, and the fourth bank pair stands on it, facing itself across logic.
source flow/rgx_lane_compact_floorplan.tcl

proc place_blocks {} {
  global table_master bank_master history_bank_regexp copy_share back_gap width_step build_dir macro_halo \
    bank_tiers high_bank_inset high_pair_gap site_width
  set db [ord::get_db]
  set block [ord::get_db_block]
  set width [micron [[$block getDieArea] dx]]
  set height [micron [[$block getDieArea] dy]]

  set tables [instances_of $table_master]
  set banks [instances_of $bank_master]
  if {[llength $tables] != 1 || [llength $banks] != 8} {
    error "expected 1 $table_master and 8 $bank_master, found [llength $tables] and [llength $banks]"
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
    error "a lane $height um tall cannot hold a bank on the table"
  }
  if {$table_width < 2 * $bank_width + 2 * $macro_halo} {
    error "a table $table_width um wide cannot hold a bank pair"
  }
  set free [expr {$width - 2 * $bank_width - $table_width - $back_gap}]
  set copy_width [snap [expr {$free * $copy_share}] $width_step]

  # BANK COLUMNS AND TABLE
  set state_x [expr {$bank_width + $copy_width}]
  set table_x [expr {$width - $table_width}]
  place_column [lrange $history 0 [expr {$bank_tiers - 1}]] 0 MY $bank_height
  place_column [lrange $state 0 [expr {$bank_tiers - 1}]] $state_x R0 $bank_height
  place_macro -macro_name [lindex $tables 0] -location [list $table_x 0] -orientation R0

  # FOURTH PAIR ON THE TABLE
  # As in release 3.0, a halo between the table and the banks keeps the router clear of their joint.
  set high [lrange $history $bank_tiers end]
  if {[llength $high] != 1} {
    error "[llength $high] history banks left for the table, not 1"
  }
  # History bank 3 reaches 3 um past the table's west edge over the core's north end. On the table's
  # width alone the pair stood 15.9 um apart and its clock gates found no room near their pins; at
  # 3.0's 21.55 um the bank took the room of the reporter's gates beside the out_ready pin (run r28).
  set high_y [expr {$table_height + $macro_halo}]
  set high_state_x [expr {$width - $bank_width - $high_bank_inset}]
  set high_history_x [snap [expr {$high_state_x - $high_pair_gap - $bank_width}] $site_width]
  place_macro -macro_name [lindex $high 0] -location [list $high_history_x $high_y] -orientation MY
  place_macro -macro_name [lindex $state end] -location [list $high_state_x $high_y] -orientation R0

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
    [expr {$table_x - $state_x - $bank_width - $back_gap}]]
  close $out
}

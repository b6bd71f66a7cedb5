source flow/common.tcl
source flow/${layout}_route_settings.tcl
set view $::env(VIEW)

# ABSTRACT
# Every layer the lane uses is closed to the top's wires, so the top routes
# over the lane on M7 alone. The abstract's obstructions reach a little past
# the outline and cover the pins, and the top's wires to the pins then short
# with them: each obstruction is held to the outline, and the pin layer's is
# cut back from the pins' edge except between the pins.
proc rect_text {x1 y1 x2 y2} {
  return [format "     RECT  %.3f %.3f %.3f %.3f ;" $x1 $y1 $x2 $y2]
}

proc open_pins {lef width height pin_layer clearance} {
  set min_piece [[[ord::get_db_tech] findLayer $pin_layer] getWidth]
  set min_piece [micron $min_piece]
  set in [open $lef]
  set lines [split [read $in] "\n"]
  close $in
  set pins {}
  set section ""
  set layer ""
  foreach line $lines {
    if {[regexp {^\s*PIN\s} $line]} {
      set section pin
    } elseif {[regexp {^\s*OBS\y} $line]} {
      set section obs
    } elseif {[regexp {^\s*LAYER\s+(\S+)} $line -> name]} {
      set layer $name
    } elseif {$section == "pin" && $layer == $pin_layer && [regexp {RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $line -> x1 y1 x2 y2]} {
      lappend pins [list $x1 $y1 $x2 $y2]
    }
  }
  if {[llength $pins] == 0} {
    error "no pin on $pin_layer in $lef"
  }
  set strip $height
  foreach pin $pins {
    set strip [expr {min($strip, [lindex $pin 1] - $clearance)}]
  }
  set out_lines {}
  set section ""
  foreach line $lines {
    if {[regexp {^\s*OBS\y} $line]} {
      set section obs
    } elseif {$section == "obs" && [regexp {^\s*END\y} $line]} {
      set section ""
    }
    if {$section == "obs" && [regexp {^\s*LAYER\s+(\S+)} $line -> name]} {
      set layer $name
    }
    if {$section != "obs" || ![regexp {RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $line -> x1 y1 x2 y2]} {
      lappend out_lines $line
      continue
    }
    set x1 [expr {max($x1, 0.0)}]
    set y1 [expr {max($y1, 0.0)}]
    set x2 [expr {min($x2, $width)}]
    set y2 [expr {min($y2, $height)}]
    if {$layer != $pin_layer || $y2 <= $strip} {
      lappend out_lines [rect_text $x1 $y1 $x2 $y2]
      continue
    }
    lappend out_lines [rect_text $x1 $y1 $x2 $strip]
    # Pieces narrower than two wires between close pins are left out.
    set left $x1
    foreach pin [lsort -real -index 0 $pins] {
      set right [expr {[lindex $pin 0] - $clearance}]
      if {$right - $left >= 2 * $min_piece} {
        lappend out_lines [rect_text $left $strip $right $y2]
      }
      set left [expr {[lindex $pin 2] + $clearance}]
    }
    if {$x2 - $left >= 2 * $min_piece} {
      lappend out_lines [rect_text $left $strip $x2 $y2]
    }
  }
  set out [open $lef w]
  puts -nonewline $out [join $out_lines "\n"]
  close $out
  return [llength $pins]
}

if {$view == "lef"} {
  read_kit $corner_slow
  read_db $build_dir/eco/eco.odb
  set lef $build_dir/views/$design.lef
  write_abstract_lef -bloat_occupied_layers $lef
  if {[info exists pin_clearance]} {
    set die [[ord::get_db_block] getDieArea]
    set opened [open_pins $lef [micron [$die dx]] [micron [$die dy]] $pin_layer $pin_clearance]
    puts "abstract: $opened pins opened on $pin_layer"
  }
  exit
}

# CONSTRAINTS
# Each mode's constraints as the timer holds them once the tree is built, with
# every port budget tied to a register clock pin, so that they stand without
# the helper that the committed files source.
if {$view in {func ghz.func shift}} {
  read_kit $corner_slow
  read_db $build_dir/eco/eco.odb
  read_spef $build_dir/eco/eco.spef
  set ::clock_tree_built 1
  read_sdc $::env(SDC_FILE)
  set_propagated_clock [all_clocks]
  write_sdc $build_dir/views/${design}_$view.sdc
  exit
}

# TIMING VIEW
# One corner a session, from the last database's parasitics and an SDC without
# port drivers, which would otherwise be counted into every arc.
set corner $view
read_kit $corner
read_db $build_dir/eco/eco.odb
set without_port_drivers 1
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
read_spef $build_dir/eco/eco.spef
write_timing_model -library_name ${design}_$corner $build_dir/views/${design}_$corner.lib

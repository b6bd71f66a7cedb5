source flow/common.tcl
open_stage scan_swap $corner_slow
read_constraints
set block [ord::get_db_block]

proc scan_flop {inst} {
  return [expr {[[$inst getMaster] findMTerm SI] != "NULL"}]
}

# Registers that a port reaches through at most a few cells of logic, forward
# from an input or back from an output. Buffers and inverters count as wire.
proc port_registers {bterm depth} {
  global buffer_regexp
  set found [dict create]
  set nets [list [$bterm getNet]]
  set seen [dict create]
  set input [expr {[$bterm getIoType] == "INPUT"}]
  for {set level 0} {$level <= $depth && [llength $nets]} {incr level} {
    set next {}
    while {[llength $nets]} {
      set net [lindex $nets end]
      set nets [lrange $nets 0 end-1]
      if {$net == "NULL" || [dict exists $seen [$net getName]]} {
        continue
      }
      dict set seen [$net getName] 1
      foreach iterm [$net getITerms] {
        if {$input != [$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        if {[scan_flop $inst]} {
          dict set found [$inst getName] $inst
          continue
        }
        if {[[$inst getMaster] isBlock]} {
          continue
        }
        set beyond {}
        foreach other [$inst getITerms] {
          if {[$other getSigType] ni {POWER GROUND} && [$other isInputSignal] != $input} {
            lappend beyond [$other getNet]
          }
        }
        if {[regexp $buffer_regexp [[$inst getMaster] getName]]} {
          lappend nets {*}$beyond
        } else {
          lappend next {*}$beyond
        }
      }
    }
    set nets $next
  }
  return [dict values $found]
}

# PORT REGISTERS
# Every port's registers are held in a band along the port edge. Once they
# are placed, the pins are placed again next to them.
set members [dict create]
set held [dict create]
set skipped {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND} || [$bterm getNet] == "NULL"} {
    continue
  }
  set excluded 0
  foreach pattern $port_register_exclude {
    if {[string match $pattern $name]} {
      set excluded 1
    }
  }
  if {$excluded} {
    continue
  }
  set registers [port_registers $bterm $port_logic_depth]
  if {[llength $registers] > $port_register_limit} {
    lappend skipped $name
    continue
  }
  foreach inst $registers {
    dict set members [$inst getName] $inst
  }
  dict set held $bterm $registers
}
if {[info exists scan_stage_regexp]} {
  foreach inst [$block getInsts] {
    if {[regexp $scan_stage_regexp [$inst getName]]} {
      dict set members [$inst getName] $inst
    }
  }
}

set die [$block getDieArea]
set band [expr {round($port_band * [$block getDbUnitsPerMicron])}]
if {$port_edge == "top"} {
  set rect [list [$die xMin] [expr {[$die yMax] - $band}] [$die xMax] [$die yMax]]
} else {
  set rect [list [$die xMin] [$die yMin] [expr {[$die xMin] + $band}] [$die yMax]]
}
set region [odb::dbRegion_create $block port_registers]
$region setRegionType INCLUSIVE
odb::dbBox_create $region {*}$rect
set group [odb::dbGroup_create $region port_registers]
foreach inst [dict values $members] {
  if {[$inst getGroup] != "NULL"} {
    [$inst getGroup] removeInst $inst
  }
  $group addInst $inst
}
puts "port registers: [dict size $members] held within $port_band um of the port edge"
if {[llength $skipped]} {
  puts "ports with too many registers to hold: $skipped"
}

source flow/${layout}_floorplan.tcl
set keepouts {}
if {[llength [info procs placement_keepouts]]} {
  set dbu [$block getDbUnitsPerMicron]
  foreach box [placement_keepouts] {
    lassign [lmap value $box {expr {round($value * $dbu)}}] x1 y1 x2 y2
    set keepout [odb::dbBlockage_create $block $x1 $y1 $x2 $y2]
    $keepout setSoft
    lappend keepouts $keepout
  }
}

global_placement -timing_driven -routability_driven -density $place_density

# Detailed placement and the spare groups may use the keep-outs.
foreach keepout $keepouts {
  odb::dbBlockage_destroy $keepout
}

place_ports

# A port whose nearest register is still too far off gets that register
# moved next to its pin, for detailed placement to legalise.
set reach [expr {$port_register_aim * [$block getDbUnitsPerMicron]}]
set inset [expr {2 * [$block getDbUnitsPerMicron]}]
set moved 0
dict for {bterm registers} $held {
  if {![llength $registers]} {
    continue
  }
  set pin [[lindex [$bterm getBPins] 0] getBBox]
  set nearest ""
  set distance 1e12
  foreach inst $registers {
    set box [$inst getBBox]
    set gap [expr {abs([$box xCenter] - [$pin xCenter]) + abs([$box yCenter] - [$pin yCenter])}]
    if {$gap < $distance} {
      set distance $gap
      set nearest $inst
    }
  }
  if {$distance <= $reach} {
    continue
  }
  set box [$nearest getBBox]
  if {$port_edge == "top"} {
    $nearest setLocation [expr {[$pin xCenter] - [$box dx] / 2}] [expr {[$die yMax] - $inset - [$box dy]}]
  } else {
    $nearest setLocation [expr {[$die xMin] + $inset}] [expr {[$pin yCenter] - [$box dy] / 2}]
  }
  incr moved
}
puts "port registers moved next to their pins: $moved"

report_placed_timing global_place
save_stage global_place

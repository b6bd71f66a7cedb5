source flow/route_common.tcl
source $::env(ECO_CHANGES)
set eco_dir $::env(ECO_DIR)
open_route_stage eco
set block [ord::get_db_block]

proc find_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst == "NULL"} {
    error "metal eco: no instance $name"
  }
  return $inst
}

proc find_iterm {inst_name pin} {
  set iterm [[find_inst $inst_name] findITerm $pin]
  if {$iterm == "NULL"} {
    error "metal eco: $inst_name has no pin $pin"
  }
  return $iterm
}

# TAPPED NETS
# A rebuilt 1.2 layout whose names moved must stop the change here.
foreach {net_name inst_name pin what} $eco_taps {
  set net [$block findNet $net_name]
  if {$net == "NULL"} {
    error "metal eco: no net $net_name ($what)"
  }
  if {[[find_iterm $inst_name $pin] getNet] != $net} {
    error "metal eco: $net_name ($what) is not driven by $inst_name/$pin"
  }
}
foreach {inst_name pin from to} $eco_revision {
  set from_net [[find_iterm $from [expr {[string match *u_high $from] ? "H" : "L"}]] getNet]
  if {[[find_iterm $inst_name $pin] getNet] != $from_net} {
    error "metal eco: $inst_name/$pin is not wired to $from"
  }
}

# CONNECTIONS
# Each moved pin's old and new net are touched, and lose their wires. Spares
# and tie nets are dont_touch, which is lifted for the edit and set again.
set held {}
foreach {inst_name pin net_name} $eco_connections {
  set inst [find_inst $inst_name]
  set nets [list [[find_iterm $inst_name $pin] getNet] [$block findNet $net_name]]
  foreach object [list $inst {*}$nets] {
    if {$object != "NULL" && [$object isDoNotTouch]} {
      $object setDoNotTouch 0
      lappend held $object
    }
  }
}
set touched {}
set used {}
set report [open $eco_dir/changes.rpt w]
foreach {inst_name pin net_name} $eco_connections {
  set iterm [find_iterm $inst_name $pin]
  set old [$iterm getNet]
  set net [$block findNet $net_name]
  if {$net == "NULL"} {
    if {[lsearch -exact $eco_new_nets $net_name] < 0} {
      error "metal eco: no net $net_name, and it is not a new net of the change"
    }
    set net [odb::dbNet_create $block $net_name]
    puts $report "new net $net_name"
  }
  if {$old == $net} {
    error "metal eco: $inst_name/$pin is already on $net_name"
  }
  set old_name [expr {$old == "NULL" ? "-" : [$old getName]}]
  if {$old != "NULL"} {
    $iterm disconnect
    dict set touched [$old getName] 1
  }
  $iterm connect $net
  dict set touched $net_name 1
  if {[string match spare_* $inst_name]} {
    dict set used $inst_name 1
  }
  puts $report "pin $inst_name/$pin $old_name -> $net_name"
}

foreach object $held {
  $object setDoNotTouch 1
}

# TIES
# A tie whose net gains a pin joins the change.
foreach {inst_name pin net_name} $eco_connections {
  foreach iterm [[$block findNet $net_name] getITerms] {
    set driver [[$iterm getInst] getName]
    if {[$iterm getIoType] == "OUTPUT" && [string match *_tie_* $driver]} {
      dict set used $driver 1
    }
  }
}

# USED SPARES
# Every input of a used spare must be on a net with a driver.
proc has_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] == "OUTPUT"} {
      return 1
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] == "INPUT"} {
      return 1
    }
  }
  return 0
}
foreach inst_name [dict keys $used] {
  foreach iterm [[find_inst $inst_name] getITerms] {
    if {[$iterm getIoType] == "INPUT" && [$iterm getSigType] == "SIGNAL"} {
      set net [$iterm getNet]
      if {$net == "NULL" || ![has_driver $net]} {
        error "metal eco: $inst_name/[[$iterm getMTerm] getName] is open"
      }
    }
  }
  puts $report "cell $inst_name [[[find_inst $inst_name] getMaster] getName]"
}

# WIRES OF TOUCHED NETS
foreach net_name [lsort [dict keys $touched]] {
  set net [$block findNet $net_name]
  set wire [$net getWire]
  if {$wire != "NULL"} {
    odb::dbWire_destroy $wire
  }
  puts $report "net $net_name [llength [$net getITerms]] pins"
}
close $report
puts [format "metal eco: %d cells used, %d nets touched" [dict size $used] [dict size $touched]]

set out [open $eco_dir/touched.txt w]
puts $out [join [lsort [dict keys $touched]] \n]
close $out
write_def $eco_dir/patched.def

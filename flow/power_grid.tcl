source flow/common.tcl
open_stage floorplan $corner_slow

# SUPPLIES
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# GRID
source flow/${layout}_grid.tcl
pdngen

# Rails that reach the die edge come out as supply pins too. Only the strap
# layer named for the pins may carry them.
if {[info exists power_pin_layer]} {
  foreach net {VDD VSS} {
    foreach bterm [[[ord::get_db_block] findNet $net] getBTerms] {
      foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
          if {[[$box getTechLayer] getName] != $power_pin_layer} {
            odb::dbBox_destroy $box
          }
        }
      }
    }
  }
}

check_power_grid -net VDD
check_power_grid -net VSS
save_stage power_grid

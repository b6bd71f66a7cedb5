source flow/common.tcl
open_stage scan_stitch $corner_slow
read_constraints

# REPAIR
estimate_parasitics -placement
repair_design
if {$placement_repair_timing} {
  repair_timing -setup -setup_margin $placement_setup_margin
}

# LEGALISE
# The wire-length pass after legalising pulled two of the lane's output
# registers 21 and 23 um from the pins that global placement had put them
# beside (run r24), so the port registers sit out that pass.
detailed_placement
set held {}
set group [[ord::get_db_block] findGroup port_registers]
if {$group != "NULL"} {
  foreach inst [$group getInsts] {
    if {[$inst getPlacementStatus] == "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
}
improve_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
check_placement -verbose -report_file_name $build_dir/detail_place/check_placement.rpt

report_placed_timing detail_place
save_stage detail_place

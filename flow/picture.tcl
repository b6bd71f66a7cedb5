source flow/platform.tcl

# DESIGN
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
foreach lef [split $::env(BLOCK_LEFS)] {
  read_lef $lef
}
read_def $::env(DEF_FILE)

# IMAGE
# Outside the GUI the display controls do nothing, so the supply wires are
# taken out of this copy to leave the cells and macros in view.
foreach net [[ord::get_db_block] getNets] {
  if {[$net isSpecial]} {
    foreach wire [$net getSWires] {
      odb::dbSWire_destroy $wire
    }
  }
}
# A picture of part of the layout names its corners in um.
if {[info exists ::env(AREA)] && $::env(AREA) ne ""} {
  save_image -area $::env(AREA) -resolution $::env(RESOLUTION) $::env(IMAGE_FILE)
} else {
  save_image -resolution $::env(RESOLUTION) $::env(IMAGE_FILE)
}

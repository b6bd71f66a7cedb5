source flow/common.tcl
source flow/${layout}_floorplan.tcl

# NETLIST
read_kit $corner_slow
read_verilog $::env(NETLIST)
link_design $design
read_constraints

# OUTLINE
lassign [choose_outline] width height
initialize_floorplan -die_area [list 0 0 $width $height] \
  -core_area [list 0 0 $width $height] -site $site
source $platform_dir/openRoad/make_tracks.tcl
set_routing_layers -signal $min_routing_layer-$max_routing_layer

# MACROS AND KEEP-OUTS
place_blocks

# TAPS
tapcell -tapcell_master $tap_cell -endcap_master $tap_cell -distance $tap_distance \
  -halo_width_x $macro_halo -halo_width_y $macro_halo -row_min_width $row_min_width

# PINS
place_ports

save_stage floorplan

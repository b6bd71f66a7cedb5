source flow/rgx_lane_compact_grid.tcl

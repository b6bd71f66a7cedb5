source flow/rgx_top_compact_grid.tcl

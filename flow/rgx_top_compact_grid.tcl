# RELEASE 3.0 TOP GRID
# Release 2.1's top grid: its straps and mesh follow the die and the lanes wherever they stand.
source flow/rgx_top_grid.tcl

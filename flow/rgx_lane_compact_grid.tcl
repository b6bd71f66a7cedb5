# RELEASE 3.0 LANE GRID
# Release 2.1's lane grid: its straps follow the outline and the macros wherever they stand.
source flow/rgx_lane_grid.tcl

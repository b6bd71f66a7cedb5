# RELEASE 3.0 TOP FLOORPLAN
# Release 2.1's top floorplan: columns, rows, die, stations and pins all follow from the lane's
# outline, which the derivative lane's abstract gives (Specification, Release 3.0).
source flow/rgx_top_floorplan.tcl

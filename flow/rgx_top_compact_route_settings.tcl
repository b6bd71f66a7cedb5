# RELEASE 3.0 TOP, AFTER PLACEMENT
# Release 2.1's top settings; what the derivative changes follows them.
source flow/rgx_top_route_settings.tcl

# CLOCK TREE
# The trunk's east split and the taps of columns 2 and 3 stand in feedthrough station 1's region on
# the narrower die, and join its group, so legalising keeps them in the region (run r26).
set trunk_join_regions 1

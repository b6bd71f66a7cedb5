# RELEASE 3.0 TOP, AFTER PLACEMENT
# Release 2.1's top settings; what the derivative changes follows them.
source flow/rgx_top_route_settings.tcl

# CLOCK TREE
# The trunk's east split and the taps of columns 2 and 3 stand in feedthrough station 1's region on
# the narrower die, and join its group, so legalising keeps them in the region (run r26).
set trunk_join_regions 1

# The spine sets take every flop by its nearest column, spare flops in the south and north bands
# included. On the first 4.0 top the tree builder hung a band's spare flop and a relay flop 127 um
# apart on one leaf buffer, whose edge reached 104.9 ps at TT (run r28), and on a 3.0 top of run r30
# a leaf reached 90.6 ps at a drop's flops.
set set_tree_options {-sink_clustering_max_diameter 60}

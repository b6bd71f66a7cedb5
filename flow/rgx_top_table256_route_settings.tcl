source flow/rgx_top_compact_route_settings.tcl

# The spine sets take every flop by its nearest column, spare flops in the south and north bands
# included. On the first 4.0 top the tree builder hung a band's spare flop and a relay flop 127 um
# apart on one leaf buffer, whose edge reached 104.9 ps at TT (run r28).
set set_tree_options {-sink_clustering_max_diameter 60}

# RELEASE 3.0 LANE, AFTER PLACEMENT
# Release 2.1's lane settings; what the derivative changes follows them.
source flow/rgx_lane_route_settings.tcl

# CLOCK TREE
# On the first derivative lane the deepest flops sat behind the design's own
# clock gates: each ICGx1 took 30 ps from a loaded leaf and drove a buffer of
# the tree behind it, and the lane's deepest flop reached 232.7 ps below its pin
# at SS against the Clock section's 220 (run r26). Gates sized to their fanout
# before the tree is built took the tree's spread at SS from 39.7 to 25.0 ps and
# its deepest flop 9.7 ps earlier on the same placement. The routed lane still
# read 223.5 ps: the gates drove leaf clusters of up to 32 registers through a
# buffer. Clusters of 24 cut the deepest flop by another 4.8 ps at the tree
# stage (run r26).
set functional_gate_sizes {8 ICGx2_ASAP7_75t_L 16 ICGx4_ASAP7_75t_L ICGx6p67DC_ASAP7_75t_L}
set clock_tree_options {-sink_clustering_size 24}
# With both, the routed lane's deepest flop still read 220.6 ps. Release 2.1's
# buffer at the lane's clock pin adds about 18 ps inside the lane to save about
# 14 ps at the lane pins (Specification, Release 2.1); the smaller die leaves
# the lane pins the room that the lane's depth lacks, so the derivative lane's
# roots hang from its pin again. Flat timing then read the deepest flop 193.7 ps
# below its pin (run r26).
set clock_port_buffer {}
# The top's taps drive the lane pins with other edges than the constraints'
# driving cell, which took up to 0.7 ps off the macro leads in flat timing with
# the taps in place, so the lane aims 2 ps inside the window.
set sram_lead_slow {22.0 28.0}        ;# ps ahead of the flops' mean at SS
set sram_lead_fast 14.0               ;# ps ahead at FF, at least

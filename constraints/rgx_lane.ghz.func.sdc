# FUNCTIONAL MODE, 1 GHZ GRADE
# The 850 MHz grade's functional mode with the main clock at 1000 ps.
set clock_period    1000.0
set scan_enable     0
set test_enable     0

# 400 ps of each port path lies inside the lane, the rest outside it.
set port_input_max  [expr {$clock_period - 400}]
set port_output_max [expr {$clock_period - 400}]

# out_ready comes from a match-link relay register beside the lane's pins, so 500 ps of it lies inside.
# in_ready drives its drop's whole output stage and out_valid reaches a relay that may stand 200 um
# away, so only 240 ps of those lie inside.
set ready_input_max [expr {$clock_period - 500}]
set handshake_output_max [expr {$clock_period - 240}]

source [file join [file dirname [info script]] rgx_lane.common.sdc]

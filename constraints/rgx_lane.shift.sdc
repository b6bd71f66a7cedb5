# SCAN SHIFT MODE
set clock_period    10000
set scan_enable     1
set test_enable     1
set port_input_max  3000
set port_output_max 3000
set ready_input_max 3000
set handshake_output_max 3000

source [file join [file dirname [info script]] rgx_lane.common.sdc]

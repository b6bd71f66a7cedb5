# FUNCTIONAL MODE, 850 MHZ GRADE
set clock_period             1176.5
set apb_clock_period         10000
set scan_enable              0
set test_enable              0

set page_delay               530
set match_delay              470
set feedthrough_input_delay  640
set feedthrough_output_delay 590
set apb_delay                4000
set other_input_delay        640
set other_output_delay       590

source [file join [file dirname [info script]] rgx_top.common.sdc]

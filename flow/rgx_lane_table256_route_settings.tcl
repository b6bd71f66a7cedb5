source flow/rgx_lane_compact_route_settings.tcl

set sram_masters {fakeram7_256x256 fakeregfile_128x64}
set sram_feed_groups {{^g_bank\[0\]} {^g_bank\[1\]} {^g_bank\[2\]} {^g_bank\[3\]} {^u_table}}  ;# one feed buffer each

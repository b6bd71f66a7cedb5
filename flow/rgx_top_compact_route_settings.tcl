# RELEASE 3.0 TOP, AFTER PLACEMENT
# Release 2.1's top settings; what the derivative changes follows them.
source flow/rgx_top_route_settings.tcl

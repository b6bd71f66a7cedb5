source flow/route_common.tcl
open_route_stage eco

# The clock report that the top aims at is read without the port's driving
# cell, which would add its own delay to every sink inside the block.
set without_port_drivers 1
read_built_constraints
read_spef $build_dir/eco/eco.spef
report_clock_arrivals views clk
file rename -force $build_dir/views/clock_clk.rpt $build_dir/views/clock.rpt

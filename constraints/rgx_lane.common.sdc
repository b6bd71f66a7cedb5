# CLOCK
create_clock -name clk -period $clock_period [get_ports clk]
set_clock_uncertainty -setup 35 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

# TEST CONTROLS
# scan_en and test_mode are static within a mode, both 0 in functional mode and both 1 in scan shift,
# so each mode times only its own paths through the scan muxes and clock gates.
set_case_analysis $scan_enable [get_ports scan_en]
set_case_analysis $test_enable [get_ports test_mode]

# PORT ELECTRICAL
# Timing views of the hardened lane are written with without_port_drivers set, because the driver would
# otherwise be counted into every arc of the view.
if {![info exists without_port_drivers] || !$without_port_drivers} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
}
set_load 5 [all_outputs]

# PORT BUDGETS
# Lane port paths are counted from the mean clock arrival at the lane registers. The same budgets hold
# in all eight placements.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set data_inputs [all_inputs -no_clocks]
set_input_delay {*}$outside -max $port_input_max $data_inputs
set_input_delay {*}$outside -min 0 $data_inputs
set_input_delay {*}$outside -max $ready_input_max [get_ports out_ready]
set_output_delay {*}$outside -max $port_output_max [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]
set_output_delay {*}$outside -max $handshake_output_max [get_ports {in_ready out_valid}]

# DERATES
set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late -cell_delay -net_delay 1.05

# The SRAM macros have a typical view only, so they take 10% in place of 5%.
set sram_cells [get_lib_cells {*/fakeregfile_128x64 */fakeram*_256x*}]
set_timing_derate -early -cell_delay 0.90 $sram_cells
set_timing_derate -late -cell_delay 1.10 $sram_cells

# Their setup and hold checks grow by 10% as well (55 ps of hold in place of 50). OpenSTA takes the
# early check derate for hold, so that one is above 1.
set_timing_derate -early -cell_check 1.10 $sram_cells
set_timing_derate -late -cell_check 1.10 $sram_cells

# CLOCKS
create_clock -name clk -period $clock_period [get_ports clk]
set_clock_uncertainty -setup 35 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

create_clock -name apb_clk -period $apb_clock_period [get_ports apb_clk]
set_clock_uncertainty -setup 35 [get_clocks apb_clk]
set_clock_uncertainty -hold 10 [get_clocks apb_clk]

# TEST CONTROLS
# scan_en and test_mode are static within a mode, both 0 in functional mode and both 1 in scan shift,
# so each mode times only its own paths through the scan muxes and clock gates.
set_case_analysis $scan_enable [get_ports scan_en]
set_case_analysis $test_enable [get_ports test_mode]

# PORT ELECTRICAL
if {![info exists without_port_drivers] || !$without_port_drivers} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
}
set_load 5 [all_outputs]

# Port budgets count from the mean clock arrival at the registers of each clock.
source /opt/signoff/sdc.tcl
set at_clk [at_mean_arrival clk]
set at_apb_clk [at_mean_arrival apb_clk]

# PAGE INPUT
set page_inputs [get_ports {page_valid page_lane* page_data* page_last}]
set_input_delay {*}$at_clk -max $page_delay $page_inputs
set_input_delay {*}$at_clk -min 0 $page_inputs
set_output_delay {*}$at_clk -max $page_delay [get_ports page_ready*]
set_output_delay {*}$at_clk -min 0 [get_ports page_ready*]

# MATCH OUTPUT
set_input_delay {*}$at_clk -max $match_delay [get_ports match_ready]
set_input_delay {*}$at_clk -min 0 [get_ports match_ready]
set_output_delay {*}$at_clk -max $match_delay [get_ports {match_valid match_data*}]
set_output_delay {*}$at_clk -min 0 [get_ports {match_valid match_data*}]

# FEEDTHROUGH
set_input_delay {*}$at_clk -max $feedthrough_input_delay [get_ports ft_in_*]
set_input_delay {*}$at_clk -min 0 [get_ports ft_in_*]
set_output_delay {*}$at_clk -max $feedthrough_output_delay [get_ports ft_out_*]
set_output_delay {*}$at_clk -min 0 [get_ports ft_out_*]

# APB
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}]
set apb_outputs [get_ports {apb_prdata* apb_pready apb_pslverr}]
set_input_delay {*}$at_apb_clk -max $apb_delay $apb_inputs
set_input_delay {*}$at_apb_clk -min 0 $apb_inputs
set_output_delay {*}$at_apb_clk -max $apb_delay $apb_outputs
set_output_delay {*}$at_apb_clk -min 0 $apb_outputs

# SCAN AND TEST
# Chain 19 holds the apb_clk registers, every other chain the clk registers.
set clk_scan_inputs [get_ports {scan_en test_mode scan_in[*]}]
set clk_scan_inputs [delete_from_list $clk_scan_inputs [get_ports {scan_in[19]}]]
set clk_scan_outputs [delete_from_list [get_ports scan_out*] [get_ports {scan_out[19]}]]
set_input_delay {*}$at_clk -max $other_input_delay $clk_scan_inputs
set_input_delay {*}$at_clk -min 0 $clk_scan_inputs
set_output_delay {*}$at_clk -max $other_output_delay $clk_scan_outputs
set_output_delay {*}$at_clk -min 0 $clk_scan_outputs
set_input_delay {*}$at_apb_clk -max $other_input_delay [get_ports {scan_in[19]}]
set_input_delay {*}$at_apb_clk -min 0 [get_ports {scan_in[19]}]
set_output_delay {*}$at_apb_clk -max $other_output_delay [get_ports {scan_out[19]}]
set_output_delay {*}$at_apb_clk -min 0 [get_ports {scan_out[19]}]

# CLOCK DOMAIN CROSSING
# APB accesses cross both ways by a four-phase request and acknowledge through two-flop synchronisers,
# with the request and response fields held stable until the handshake ends. The paths between the
# clocks therefore need a bound, not a cycle relation, and no hold check. One clk period keeps every
# held field ahead of the synchronised request. In shift mode clk runs at 10 ns, and so does the bound.
set_max_delay -ignore_clock_latency -from [get_clocks clk] -to [get_clocks apb_clk] $clock_period
set_max_delay -ignore_clock_latency -from [get_clocks apb_clk] -to [get_clocks clk] $clock_period
set_false_path -hold -from [get_clocks clk] -to [get_clocks apb_clk]
set_false_path -hold -from [get_clocks apb_clk] -to [get_clocks clk]

# DERATES
set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late -cell_delay -net_delay 1.05

# The SRAM macros inside the lanes have a typical view only, so they take 10% in place of 5%.
set sram_cells [get_lib_cells {*/fakeregfile_128x64 */fakeram*_256x*}]
set_timing_derate -early -cell_delay 0.90 $sram_cells
set_timing_derate -late -cell_delay 1.10 $sram_cells

# Their setup and hold checks grow by 10% as well (55 ps of hold in place of 50). OpenSTA takes the
# early check derate for hold, so that one is above 1.
set_timing_derate -early -cell_check 1.10 $sram_cells
set_timing_derate -late -cell_check 1.10 $sram_cells

# ASYNCHRONOUS RESETS
# rst_n and apb_rst_n are asynchronous and reach only the first stage of a reset synchroniser, so the
# path to that stage is bounded and has no hold check. The input delay, which the port budget sets,
# counts from the mean clock arrival, and -ignore_clock_latency drops only the capture side's, so the
# bound adds that arrival back and leaves 400 ps inside the design. mean_clock_arrival is 0 before the
# tree is built, and needs the derates above.
set resets [get_ports {rst_n apb_rst_n}]
set_input_delay {*}$at_clk -max $other_input_delay $resets
set_input_delay {*}$at_clk -min 0 $resets
# A flow session with several corners names the one to take with mean_arrival_corner.
set arrival_corner [expr {[info exists mean_arrival_corner] ? $mean_arrival_corner : {}}]
set_max_delay -ignore_clock_latency -from $resets [expr {$other_input_delay + [mean_clock_arrival clk {*}$arrival_corner] + 400}]
set_false_path -hold -from $resets

# PORTS
# Port buffers on the 514 feedthrough pins crowd the 11.7 um channel between
# columns 2 and 3, and global routing then overflows at its south end. The
# feedthrough data ports reach the stations' flops directly, so they and the
# clocks keep no buffer; ft_in_valid meets logic and keeps one. The test
# controls are held constant, and take a buffer at each lane pin instead.
set buffer_ports 0
set port_buffer_skip {clk apb_clk ft_in_data* ft_out_* scan_en test_mode}
set port_buffer_cell BUFx4_ASAP7_75t_L

# CLOCK TREE
# A trunk of our own reaches the lane clock pins, and the tree builder makes
# the leaves of each set of the top's sinks under it.
set clock_trunk 1
set trunk_buffer BUFx16f_ASAP7_75t_L
set trunk_repeat_distance 135.0       ;# um
set trunk_root_offset 2.0             ;# um east of the clock pin
set chain_buffer BUFx4f_ASAP7_75t_L
set chain_trim_buffers {BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx4f_ASAP7_75t_L BUFx5_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx10_ASAP7_75t_L}
set chain_repeat_distance 60.0        ;# um
set chain_far_distance 80.0          ;# um from the spine
set clock_gate_pattern ICGx*
set tree_root_buffer BUFx12f_ASAP7_75t_L
set lane_tap_buffers {BUFx10_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}
set own_tree_clocks {apb_clk}
# The top's sinks are aimed at the lanes' mean arrival. They led it by 10 ps
# while the far lanes' scan inputs crossed the die, which the stage registers
# of release 2.0 ended. The lead set the top's port reference 10 to 13 ps
# before the flat one, so the feedthrough inputs that met setup at the top
# missed it by up to 8 ps in flat timing (run r24).
set top_sink_lead 0.0                 ;# ps, the specification allows 25
set clock_aim_script clock_aim.tcl   ;# the sink sets, after routing
set clock_aim_tolerance 6.0           ;# ps, a routed set further off the aim is built again
set clock_wire_layer M5
set clock_max_skew 30                 ;# ps
set clock_max_slew 50                 ;# ps at SS
set clock_rule_layers {M5:M7}         ;# double spacing
set clock_trunk_layers M5-M7
set block_clock_pins {clk}            ;# lane clock pins
set clock_port_buffer {}              ;# the trunk's root stands beside the pin
set block_clock_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx10_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}
set report_clocks {clk apb_clk}
set sram_masters {}

# SCAN ORDER
# Scan hops between leaves of the tree took nearly every hold cell.
set scan_leaf_order 1

# REPAIR
set test_ports {scan_en test_mode}     ;# held by case analysis in both modes
set repair_case_ports 1
set test_buffer BUFx4_ASAP7_75t_L
set test_rail_step 80.0                ;# um between repeaters on scan_en and test_mode
set test_rail_buffer BUFx12f_ASAP7_75t_L
set test_driver_size 5                ;# drive of the inverters and buffers on a test control
set cts_setup_margin 10.0
set route_setup_margin 5.0
# On global routes the design repair buffers thousands of nets that cross the
# lanes for edge rate alone (6,485 buffers, and the channel beside lanes 5 and
# 7 then overflowed), so the top leaves it to the stage before.
set route_repair_design 0
set hold_margin 8.0
set eco_hold_margin 2.0               ;# ps, on extracted wires
set eco_setup_guard 20.0              ;# ps, hold cells on paths with less setup come out again
set eco_input aim                     ;# after the sink sets are aimed again on the routed wires
set hold_buffer_prefix hold
set hold_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}

# ROUTING
set signal_layers M2-M7
set layer_adjustments {M2 0.3 M3 0.2 M4 0.1 M5 0.1 M6 0.1 M7 0.1}
set pin_column_margin 0.012
# The lane's rails and the via pads on them reach past its south and north
# edges by 9 nm on M2, 17 nm on M3, 12 nm on M4 and 23 nm on M5, where its
# abstract stops. The pads stand under the lane's M5 straps (flow/rgx_lane_settings.tcl:
# pitch 5.4 um, VDD centred 0.3 um in and VSS 0.192 um east of it; the M3 pads
# are 90 nm wide). On M3 the router keeps 18 nm from the abstract, which would
# let a wire end stand 1 nm from a pad, so M3 is closed over each column for
# 17 + 25 - 18 nm past the edge (the overhang, plus the kit's tip-to-side gap,
# less the router's spacing) and 45 + 7 nm each side of its centre. On M2 the
# row-aligned tracks keep 27 nm from the rails. M4 and M5 are left to the
# router, and their gaps are measured over the whole die (scripts/metal_spacing.drc).
set block_edge_keepout {rgx_lane {layers {M3 0.024} pitch 5.4 centres {0.3 0.492} half_width 0.052}}

# FINISH
set filler_cells {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}

# PORTS
set buffer_ports 1                    ;# a buffer on every switching port
set port_buffer_skip {}               ;# buffer_ports covers every lane port
set port_buffer_cell BUFx4_ASAP7_75t_L

# CLOCK TREE
set clock_wire_layer M5
set clock_max_skew 40                 ;# ps, the lane's sink spread
set clock_max_slew 50                 ;# ps at SS, about 40 at TT
set clock_rule_layers {M5:M6}         ;# double spacing
set clock_trunk_layers M5-M6
set clock_trunk 0
set block_clock_pins {clk wclk rclk}  ;# macro clock pins
set clock_port_buffer BUFx12f_ASAP7_75t_L  ;# drives the whole tree from the clock pin
set report_clocks {clk}
set sram_masters {fakeram_256x128 fakeregfile_128x64}
set sram_lead_slow {20.0 30.0}        ;# ps ahead of the flops' mean at SS
set sram_lead_fast 12.0               ;# ps ahead at FF, at least
set sram_branch_buffer BUFx24_ASAP7_75t_L
set sram_feed_groups {{^g_bank\[0\]} {^g_bank\[1\]} {^g_bank\[2\]} {^g_bank\[3\]} {^g_table}}  ;# one feed buffer each
set sram_clock_buffers {BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx4f_ASAP7_75t_L BUFx5_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx10_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}  ;# slow to fast
set clock_aim_script sram_aim.tcl    ;# the macro feed, after routing
set sram_gate_pattern ICGx*          ;# the cell of each macro clock pin's gate
set sram_gate_cells {ICGx1_ASAP7_75t_L ICGx2_ASAP7_75t_L ICGx2p67DC_ASAP7_75t_L ICGx3_ASAP7_75t_L ICGx4_ASAP7_75t_L ICGx4DC_ASAP7_75t_L ICGx5_ASAP7_75t_L ICGx5p33DC_ASAP7_75t_L ICGx6p67DC_ASAP7_75t_L ICGx8DC_ASAP7_75t_L}

# REPAIR
set test_ports {scan_en test_mode}     ;# held by case analysis in both modes
set repair_case_ports 0
set test_buffer BUFx4_ASAP7_75t_L
set test_rail_step 0
set test_driver_size 5                ;# drive of the inverters and buffers on a test control
set cts_setup_margin 10.0             ;# ps, routing takes some back
set route_setup_margin 5.0
set route_repair_design 1
set hold_margin 8.0                   ;# ps, flat timing reads lane hold a few ps worse
set eco_hold_margin 2.0               ;# ps, on extracted wires
set eco_setup_guard 20.0              ;# ps, hold cells on paths with less setup come out again
set eco_input aim                     ;# after the macro feed is sized again on the routed wires
set hold_buffer_prefix hold
set hold_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}

# ROUTING
set signal_layers M2-M6
set layer_adjustments {M2 0.5 M3 0.4 M4 0.3 M5 0.2 M6 0.2}
set pin_column_margin 0.012           ;# um each side of a macro pin column, blocked on M5

# FINISH
set filler_cells {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}

# VIEWS
set pin_clearance 0.080               ;# um of the abstract left open round each pin (M5 keeps 0.072 to wide metal)

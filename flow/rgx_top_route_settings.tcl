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
# The lanes' clock pins count as sinks with the tree delay inside each lane,
# which its timing view gives, so the top's flops are balanced to the lanes'.
set clock_wire_layer M5
set clock_max_skew 30                 ;# ps
set clock_max_slew 50                 ;# ps at SS
set clock_rule_layers {M5:M7}         ;# double spacing
set clock_trunk_layers M5-M7
set block_clock_pins {clk}            ;# lane clock pins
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
set test_driver_size 5                ;# drive of the inverters and buffers on a test control
set cts_setup_margin 10.0
set route_setup_margin 5.0
# On global routes the design repair buffers thousands of nets that cross the
# lanes for edge rate alone (6,485 buffers, and the channel beside lanes 5 and
# 7 then overflowed), so the top leaves it to the stage before.
set route_repair_design 0
set hold_margin 8.0
set eco_hold_margin 2.0               ;# ps, on extracted wires
set hold_buffer_prefix hold
set hold_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}

# ROUTING
set signal_layers M2-M7
set layer_adjustments {M2 0.3 M3 0.2 M4 0.1 M5 0.1 M6 0.1 M7 0.1}
set pin_column_margin 0.012

# FINISH
set filler_cells {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}

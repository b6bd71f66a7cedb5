# RELEASE 4.0 LANE
# The memory derivative's lane (Specification, Release 4.0): the lane synthesised with the whole
# transition table in one 256x256 macro, on release 3.0's outline at 850 MHz. What differs from
# flow/rgx_lane_compact_settings.tcl is marked 4.0.

# KIT
set macro_lefs [list $platform_dir/lef/fakeram7_256x256.lef $platform_dir/lef/fakeregfile_128x64.lef]  ;# 4.0
set macro_libs [list $lib_dir/fakeram7_256x256.lib $lib_dir/fakeregfile_128x64.lib]                    ;# 4.0

# FLOORPLAN
set utilisation 0.656                 ;# 3.0: cells after the scan swap and macros over the outline below
set aspect_ratio 1.318                ;# 3.0: height over width
set width_step 1.728                  ;# sites, M1 to M7 pitches
set height_step 4.32                  ;# row pairs, M2 to M6 pitches
set frozen_outline {95.040 125.280}   ;# 3.0: um, 55 sites by 29 row pairs, 11,907 um2
set table_master fakeram7_256x256       ;# 4.0
set bank_master fakeregfile_128x64
set history_bank_regexp {u_history}
set copy_share 0.55                   ;# of the width left between the macros: at 0.5 the copy datapath's centre lay 0.1 um east of the state banks (run r30)
set bank_tiers 3                      ;# 3.0: bank pairs stacked in the west columns; the fourth stands on the table
set back_gap 0.864                    ;# between the state banks and the DFA core
set macro_halo 1.08
# At the east edge, state bank 3's pin column would sit under an M5 strap, which then gets no via to
# the bank's supply bars.
set high_bank_inset 0.648             ;# 4.0: um, 12 sites
set high_pair_gap 18.9                ;# 4.0: um between bank pair 3's pin edges, see flow/rgx_lane_table256_floorplan.tcl
set hold_buffers_per_input 5
set pin_reserve_fill 0.5              ;# share of the strip at a macro's pins that hold buffers take
set tap_distance 25
set row_min_width 14

# PINS
set port_edge top                     ;# north, in R0
set pin_layer M5
set pin_min_distance 0.192

# POWER GRID
set rail_width 0.018
set strap_m5_width 0.12
set strap_m5_spacing 0.072
set strap_m5_pitch 5.4
set strap_m5_offset 0.3
set strap_m6_width 0.288
set strap_m6_spacing 0.096
set strap_m6_pitch 5.4
set strap_m6_offset 0.513
set macro_grid_halo 0.5               ;# inside the row keep-out, so rails beside a macro keep their vias
set power_pin_layer M6

# ROUTING
set min_routing_layer M2
set max_routing_layer M6

# PLACEMENT
set place_density 0.62
set placement_repair_timing 1
set placement_setup_margin 0

# VIEWS
set block_names {}
set block_view_dir {}

# SCAN
set scan_chains {clk {0 1}}           ;# clock port, then its scan ports
set scan_band 10.0                    ;# um, height of one pass of the walk
set scan_last_avoid {sync.*meta}      ;# first synchroniser stages
set scan_enable_fanout 24
set scan_enable_buffer BUFx4_ASAP7_75t_L
set scan_enable_span 0                      ;# no bound, the lane is 104 x 143 um

# UNITS
set dfa_core_regexp {^u_dfa\.}
set copy_datapath_regexp {^u_(replay|aligner)\.} ;# reads and writes of the banks

# PORT REGISTERS
set port_logic_depth 3                ;# 4.0: in_valid reaches its slot registers through three gates in this netlist
set port_register_limit 100
# The ready input drives the output register's load enable directly.
set port_register_exclude {clk rst_n scan_en test_mode scan_in* scan_out* out_ready}
set port_band 10.0                    ;# um from the port edge
set port_register_reach 20.0
set port_register_aim 12.0            ;# the flow moves registers past this, to leave margin

# SPARE CELLS
# One group of each kind that logic fixes use, within reach of every logic cell.
set spare_kinds {
  tie_high TIEHIx1_ASAP7_75t_L tie_low TIELOx1_ASAP7_75t_L inv INVx2_ASAP7_75t_L buf BUFx2_ASAP7_75t_L
  nand2 NAND2x1_ASAP7_75t_L nor2 NOR2x1_ASAP7_75t_L aoi21 AOI21x1_ASAP7_75t_L oai21 OAI21x1_ASAP7_75t_L
  aoi22 AOI22x1_ASAP7_75t_L mux AO22x1_ASAP7_75t_L xor2 XOR2x1_ASAP7_75t_L xnor2 XNOR2x1_ASAP7_75t_L
  flop SDFHx1_ASAP7_75t_L
}
set spare_bin 2.0                     ;# um
set spare_reach 13.5                  ;# 3.0: um; the first derivative lane had 23 groups at 16 um (1.44% of its cells, under the 1.5% that the spare report wants), run r26

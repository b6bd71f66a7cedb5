# FLOORPLAN
set utilisation 0.52
set aspect_ratio 1.375                ;# height over width, from 154 by 112 um
set width_step 1.728                  ;# sites, M1 to M7 pitches
set height_step 4.32                  ;# row pairs, M2 to M6 pitches
set frozen_outline {103.680 142.560}  ;# um, from the frozen RTL at 52% (runs r06)
set table_master fakeram_256x128
set bank_master fakeregfile_128x64
set history_bank_regexp {u_history}
set copy_share 0.5                    ;# of the width left between the macros
set back_gap 0.864                    ;# between the state banks and table T0
set macro_halo 1.08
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
# in_valid reaches its buffer's slot, fill and pointer registers through three cells, more than 100
# of them, and the timing repair can put a fourth before in_ready's register. At depth 2 with a limit
# of 100 no register of in_valid was held, and its nearest lay 21.1 um from its pin (run r30).
set port_logic_depth 4                ;# cells between a port and its register
set port_register_limit 200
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
set spare_reach 16.0                  ;# um, 20 less what legalising and the group's width take

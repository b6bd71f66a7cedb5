# RELEASE 3.0 TOP
# The derivative's top (Specification, Release 3.0): release 2.1's netlist round eight
# derivative lanes, laid out at 850 MHz. The west region, spine, channels and margins are
# release 2.1's; the die follows from the lane. What differs from flow/rgx_top_settings.tcl is
# marked 3.0.

# FLOORPLAN
set lane_master rgx_lane
set west_region 37.0                  ;# dispatcher input register, merger, APB bridge, resets
set channel 12.0                      ;# between lane columns
set spine 36.0                        ;# between the lane rows
set edge_margin 5.0                   ;# north, south and east of the lanes
set width_step 0.432                  ;# sites and the M5 pitch, which the lane pins sit on
set height_step 0.54                  ;# row pairs
set macro_halo 1.08
set tap_distance 25
set row_min_width 0
set feedthrough_channel 2             ;# between lane columns 2 and 3
set feedthrough_spread 40.0
set station_reach 60.0                ;# of the feedthrough pins
set station_pattern {^u_ft_station%d\.}
set channel_mouth 25.0                ;# um of the feedthrough channel beside the spine, clear at global placement

# PINS
set port_edge left
set pin_layers_west {M4 M6}
set pin_layer_feedthrough M7
set pin_min_distance 0.128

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
set strap_m7_width 0.544
set strap_m7_spacing 0.128
set strap_m7_pitch 5.4
set strap_m7_offset 1.0
set strap_m7_cut_pitch 0.078          ;# V6 spacing
set mesh_width 2.0                    ;# the widest M8 allows
set mesh_spacing 1.0                     ;# PDN-9521 asks 1.0 um beside wires this long
set mesh_pitch 10.0                   ;# a quarter of the bump pitch
set mesh_offset 5.0
set mesh_cut_pitch 0.114              ;# V8 spacing

# ROUTING
set min_routing_layer M2
set max_routing_layer M7

# PLACEMENT
set place_density 0.55
set placement_repair_timing 1
set placement_setup_margin 0

# VIEWS
set block_names {rgx_lane}
set block_view_dir build/rgx_lane_compact/views  ;# 3.0

# SCAN
set scan_chains {clk {16 17 18 20 21 22} apb_clk {19}}
set scan_band 10.0
set scan_last_avoid {sync.*meta}
set scan_enable_fanout 24
set scan_enable_buffer BUFx4_ASAP7_75t_L
set scan_enable_span 80.0                   ;# um of width plus height; a 2.1 tree buffer with 20 loads over 207 um gave 447 ps of slew
set scan_stage_regexp {^scan_(in|out)_stage\\?\[}  ;# a register at each end of every lane chain
set scan_stage_count 32

# PORT REGISTERS
set port_logic_depth 4                ;# the page valid reaches its registers through the credit logic
set port_register_limit 300
# The stations hold the feedthrough registers, and the ready input drives the
# merger's output register enable directly. The stage registers of the lane
# chains are held in the band with the port registers.
set port_register_exclude {clk apb_clk rst_n apb_rst_n scan_en test_mode scan_in* scan_out* ft_* match_ready}
set port_band 20.0                    ;# um from the west edge, inside the west region
set port_register_reach 30.0
set port_register_aim 25.0            ;# the flow moves registers past this, to leave margin

# SPARE CELLS
set spare_kinds {
  tie_high TIEHIx1_ASAP7_75t_L tie_low TIELOx1_ASAP7_75t_L inv INVx2_ASAP7_75t_L buf BUFx2_ASAP7_75t_L
  nand2 NAND2x1_ASAP7_75t_L nor2 NOR2x1_ASAP7_75t_L aoi21 AOI21x1_ASAP7_75t_L oai21 OAI21x1_ASAP7_75t_L
  aoi22 AOI22x1_ASAP7_75t_L mux AO22x1_ASAP7_75t_L xor2 XOR2x1_ASAP7_75t_L xnor2 XNOR2x1_ASAP7_75t_L
  flop SDFHx1_ASAP7_75t_L
}
set spare_bin 4.0                     ;# um
set spare_reach 33.0                    ;# um, over the logic and the pins
set spare_limit 38.0                  ;# um, every place within this of a group as placed
set spare_row_reach 37.0               ;# um, over every row outside the lanes, where later repairs also put cells
set spare_row_sample 16                ;# rows a sample
set spare_station_keepout 45.0         ;# um from the die's edge, where the end stations' flops lie
set spare_channel_margin 15.0          ;# um either side of the feedthrough channel, kept for its own groups
# A hold buffer of the first layout stood 40.4 um from the nearest group, in front of the
# channel's south mouth, which only the groups beside the channel's zone reach.
set spare_channel_ends 1
set revision_cells {^u_regs\.u_revision\.g_bit\\?\[[0-9]\\?\]\.u_(high|low)$}
set revision_bits 8

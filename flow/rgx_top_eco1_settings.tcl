# FUNCTIONAL ECO 1
# Release 1.1 on the routed 1.0 top: new cells and nets take these prefixes.
set eco_cell_prefix eco1_
set eco_net_prefix eco1_net

# CLOCK LEAF
# The new flops hang from the clk leaf with the most slew headroom among those
# that reach within this distance of the flops.
set eco_leaf_pattern clknet_leaf_*
set eco_leaf_clock clk
set eco_leaf_reach 15.0               ;# um

# PLACEMENT
# The new flops start at the centre of the register block's own cells, and
# each other new cell at the mean of the cells it connects to.
set eco_flop_place_pattern u_regs.*
set eco_place_passes 20

# TIE CELLS
set eco_tie_high TIEHIx1_ASAP7_75t_L
set eco_tie_low TIELOx1_ASAP7_75t_L

# REPAIR
# Every 1.0 cell is held as it is, so only the new cells and the buffers that
# the repair adds change.
set eco_setup_margin 5.0              ;# ps
set eco_hold_margin 2.0               ;# ps, as in the 1.0 ECO stage


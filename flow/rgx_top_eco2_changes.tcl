# RELEASE 1.3 CHANGES
# Pin connections of the metal-only change on the routed 1.2 top. Every row is
# instance, pin and the net it is moved to. A net that does not exist yet is
# created. The nets named _NNNNN_ and netNNNN are those of the 1.2 layout, and
# each of them is checked against its driver before anything moves.

# EXISTING NETS
# Net, driver instance and pin, and what the net carries.
set eco_taps {
  _11185_ _22694_ Y  "a write decided with the engine out of reset"
  _11416_ _22919_ Y  "TBL_DATA selected"
  _11477_ _22980_ Y  "table write allowed"
  _11186_ _22695_ Y  "an ERR_LANES write decided with the engine out of reset"
  _00174_ {u_apb_bridge.access_wdata[8]$_DFFE_PP_} QN "access_wdata[8], inverted"
  net3568 rebuffer3568 Y "main reset released"
  _10980_ _22497_ Y  "ERR_LANES selected"
  _10997_ _22513_ Y  "a read, with the bridge and the engine out of reset"
  _11084_ _22593_ Y  "read data bit 8 of the other registers"
  _11008_ _22523_ Y  "a STATUS read, with the bridge and the engine out of reset"
  _11474_ _22977_ Y  "previous_valid"
  _11424_ _22927_ Y  "previous_address[12]"
  _11420_ _22923_ Y  "previous_address[11]"
  _09181_ {u_regs.previous_address[1]$_DFFE_PP_} QN "previous_address[1], inverted"
  _09180_ {u_regs.previous_address[0]$_DFFE_PP_} QN "previous_address[0], inverted"
  _11089_ _22598_ Y  "read data bit 9 of the other registers"
  spare_9_flop_qn spare_9_flop QN "the spare flop's output"
  spare_22_high spare_22_tie_high H "group 22's high tie"
}

# NEW NETS
# Any other net named below must exist already.
set eco_new_nets {
  table_data_write_n table_refused_set access_wdata8 table_refused_kept table_refused_next
  err_lanes_read_n read_data8_n read_data8
  row_upper_clear row_closed status_row_read_n row_open_read read_data9
}

# TABLE_REFUSED
# Spare group 9 holds the register. The flop keeps its clock leaf, scan chain
# and scan enable, and its inverted output is the register's complement. The
# true access_wdata[8] and the reset net nearest the group reach M6, so the
# XNOR with its low tie inverts the QN of the access_wdata[8] flop instead,
# and a branch of the reset that stays on M4 is tapped.
set eco_connections {
  spare_9_nand2  A   _11185_
  spare_9_nand2  B   _11416_
  spare_9_nand2  Y   table_data_write_n
  spare_9_nor2   A   table_data_write_n
  spare_9_nor2   B   _11477_
  spare_9_nor2   Y   table_refused_set
  spare_9_xnor2  A   _00174_
  spare_9_xnor2  Y   access_wdata8
  spare_9_aoi21  A1  _11186_
  spare_9_aoi21  A2  access_wdata8
  spare_9_aoi21  B   spare_9_flop_qn
  spare_9_aoi21  Y   table_refused_kept
  spare_9_mux    A1  net3568
  spare_9_mux    A2  table_refused_set
  spare_9_mux    B1  net3568
  spare_9_mux    B2  table_refused_kept
  spare_9_mux    Y   table_refused_next
  spare_9_flop   D   table_refused_next
}

# ERR_LANES BIT 8
# The read multiplexer's bit 8 gets the register on an ERR_LANES read. The
# AOI22's second pair stays on the group's low tie.
lappend eco_connections {*}{
  spare_9_aoi22  A1  _10980_
  spare_9_aoi22  A2  _10997_
  spare_9_aoi22  Y   err_lanes_read_n
  spare_9_inv    A   _11084_
  spare_9_inv    Y   read_data8_n
  spare_9_oai21  A1  err_lanes_read_n
  spare_9_oai21  A2  spare_9_flop_qn
  spare_9_oai21  B   read_data8_n
  spare_9_oai21  Y   read_data8
  _22594_        A1  read_data8
}

# STATUS BIT 9
# Spare group 22 decodes the open row from previous_address and adds it to
# bit 9 on a STATUS read. Its high tie drives the unused halves.
lappend eco_connections {*}{
  spare_22_aoi22 A1  _11424_
  spare_22_aoi22 A2  spare_22_high
  spare_22_aoi22 B1  _11420_
  spare_22_aoi22 B2  spare_22_high
  spare_22_aoi22 Y   row_upper_clear
  spare_22_oai21 A1  _09181_
  spare_22_oai21 A2  _09180_
  spare_22_oai21 B   row_upper_clear
  spare_22_oai21 Y   row_closed
  spare_22_nand2 A   _11008_
  spare_22_nand2 B   _11474_
  spare_22_nand2 Y   status_row_read_n
  spare_22_nor2  A   status_row_read_n
  spare_22_nor2  B   row_closed
  spare_22_nor2  Y   row_open_read
  spare_22_mux   A1  row_open_read
  spare_22_mux   A2  spare_22_high
  spare_22_mux   B1  _11089_
  spare_22_mux   B2  spare_22_high
  spare_22_mux   Y   read_data9
  _22599_        A1  read_data9
}

# REVISION 4
# Bits 0 and 1 move from the high tie to the low one, bit 2 the other way.
lappend eco_connections {*}{
  _22505_ B1 _21120_
  _22530_ A1 _21119_
  _22540_ A1 _21113_
}
set eco_revision {
  _22505_ B1 {u_regs.u_revision.g_bit[0].u_high} {u_regs.u_revision.g_bit[0].u_low}
  _22530_ A1 {u_regs.u_revision.g_bit[1].u_high} {u_regs.u_revision.g_bit[1].u_low}
  _22540_ A1 {u_regs.u_revision.g_bit[2].u_low}  {u_regs.u_revision.g_bit[2].u_high}
}

# LAYERS
# Changed nets are routed on M2 to M5, so that M6 and above are the 1.2 masks.
set eco_bottom_layer M2
set eco_top_layer M5

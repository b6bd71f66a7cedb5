.. Written by scripts/rst_table.py from port_groups.tsv; regenerate, do not edit.

.. list-table:: Worst path of each lane port group in all eight lanes, flat, functional mode (run r07)
   :header-rows: 1

   * - group
     - check
     - slack (ps)
     - launch
     - capture
     - top's part (ps)
     - lane's part (ps)
   * - in
     - setup SS
     - 551.7
     - ``g_column[3].u_drop.g_channel[0].u_channel.link_valid``
     - ``u_lane6/u_parser.slot[1][25]``
     - 273.2
     - 253.2
   * - in
     - hold FF
     - 53.7
     - ``g_column[1].u_drop.g_channel[0].u_channel.link_data[5]``
     - ``u_lane2/u_parser.slot[0][5]``
     - 43.0
     - 51.1
   * - ``in_ready``
     - setup SS
     - 270.7
     - ``u_lane2/u_parser.in_ready``
     - ``g_column[1].u_drop.g_channel[0].u_channel.link_data[16]``
     - 641.4
     - 159.2
   * - ``in_ready``
     - hold FF
     - 39.4
     - ``u_lane1/u_parser.in_ready``
     - ``u_return_path.g_lane[1].g_stage[0].held[3]``
     - 21.3
     - 66.4
   * - out
     - setup SS
     - 431.3
     - ``u_lane7/u_reporter.out_valid``
     - ``g_link[7].g_relay[3].u_relay.skid_data[28]``
     - 519.1
     - 121.4
   * - out
     - hold FF
     - 10.9
     - ``u_lane0/u_reporter.out_data[13]``
     - ``g_link[0].g_relay[0].u_relay.skid_data[13]``
     - 16.5
     - 50.5
   * - ``out_ready``
     - setup SS
     - 445.5
     - ``g_link[7].g_relay[3].u_relay.in_ready``
     - ``u_lane7/u_reporter.g_entry[4].u_gate.u_icg``
     - 343.5
     - 193.0
   * - ``out_ready``
     - hold FF
     - 74.6
     - ``g_link[3].g_relay[1].u_relay.in_ready``
     - ``u_lane3/u_reporter.out_valid``
     - 48.6
     - 64.1
   * - tbl
     - setup SS
     - 632.6
     - ``u_table_broadcast.tbl_valid[1]``
     - ``u_lane2/u_dfa.tbl_addr_q[2]``
     - 228.3
     - 227.3
   * - tbl
     - hold FF
     - 67.4
     - ``u_table_broadcast.tbl_data[97]``
     - ``u_lane7/u_dfa.tbl_data_q[1]``
     - 46.4
     - 53.2
   * - sts
     - setup SS
     - 612.3
     - ``u_lane7/sts_idle``
     - ``u_return_path.g_lane[7].g_stage[3].held[2]``
     - 342.9
     - 113.8
   * - sts
     - hold FF
     - 14.7
     - ``u_lane0/u_reporter.page_error``
     - ``u_return_path.g_lane[0].g_stage[0].held[0]``
     - 14.1
     - 46.8
   * - ``scan_in``
     - setup SS
     - 12.0
     - ``scan_in[15]``
     - ``u_lane7/u_replay.position[10]``
     - 265.0
     - 146.2
   * - ``scan_in``
     - hold FF
     - 34.4
     - ``scan_in[2]``
     - ``u_lane1/u_dfa.tbl_data_q[23]``
     - 19.0
     - 55.0
   * - ``scan_out``
     - setup SS
     - 58.9
     - ``u_lane7/u_reporter.g_entry[7].stored[47]``
     - ``scan_out[14]``
     - 292.1
     - 167.8
   * - ``scan_out``
     - hold FF
     - 60.5
     - ``u_lane1/u_dfa.tbl_addr_q[5]``
     - ``scan_out[3]``
     - 46.1
     - 57.7
   * - ``rst_n``
     - setup SS
     - 342.5
     - ``u_reset_stage3.held``
     - ``u_lane6/u_parser.produced[7]``
     - 440.2
     - 302.7
   * - ``rst_n``
     - hold FF
     - 123.6
     - ``u_reset_stage0.held``
     - ``u_lane1/u_reporter.fill[3]``
     - 90.4
     - 63.2

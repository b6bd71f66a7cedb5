.. Written by scripts/rst_table.py from port_groups.tsv; regenerate, do not edit.

.. list-table:: Worst path of each lane port group in all eight lanes, flat, functional mode (run r13)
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
     - 561.8
     - ``g_column[3].u_drop.g_channel[0].u_channel.link_valid``
     - ``u_lane6/u_parser.slot[1][27]``
     - 251.0
     - 265.5
   * - in
     - hold FF
     - 65.2
     - ``g_column[0].u_drop.g_channel[1].u_channel.link_data[22]``
     - ``u_lane1/u_parser.slot[0][22]``
     - 41.8
     - 51.0
   * - ``in_ready``
     - setup SS
     - 296.9
     - ``u_lane1/u_parser.in_ready``
     - ``g_column[0].u_drop.g_channel[1].u_channel.remaining[0]``
     - 659.1
     - 149.8
   * - ``in_ready``
     - hold FF
     - 42.6
     - ``u_lane0/u_parser.in_ready``
     - ``u_return_path.g_lane[0].g_stage[0].held[3]``
     - 24.3
     - 67.4
   * - out
     - setup SS
     - 466.3
     - ``u_lane7/u_reporter.out_valid``
     - ``g_link[7].g_relay[3].u_relay.out_data[41]``
     - 506.5
     - 120.5
   * - out
     - hold FF
     - 15.7
     - ``u_lane3/u_reporter.out_data[12]``
     - ``g_link[3].g_relay[1].u_relay.skid_data[12]``
     - 14.7
     - 51.6
   * - ``out_ready``
     - setup SS
     - 476.6
     - ``g_link[7].g_relay[3].u_relay.in_ready``
     - ``u_lane7/u_replay.credit[3]``
     - 282.7
     - 296.8
   * - ``out_ready``
     - hold FF
     - 74.8
     - ``g_link[3].g_relay[1].u_relay.in_ready``
     - ``u_lane3/u_reporter.page_error``
     - 49.7
     - 51.6
   * - tbl
     - setup SS
     - 612.8
     - ``u_table_broadcast.tbl_valid[1]``
     - ``u_lane3/u_dfa.tbl_data_q[15]``
     - 216.5
     - 235.6
   * - tbl
     - hold FF
     - 67.8
     - ``u_table_broadcast.tbl_data[104]``
     - ``u_lane6/u_dfa.tbl_data_q[8]``
     - 46.4
     - 52.5
   * - sts
     - setup SS
     - 632.1
     - ``u_lane7/sts_idle``
     - ``u_return_path.g_lane[7].g_stage[3].held[2]``
     - 334.2
     - 119.4
   * - sts
     - hold FF
     - 18.3
     - ``u_lane1/u_reporter.page_error``
     - ``u_return_path.g_lane[1].g_stage[0].held[0]``
     - 21.0
     - 46.7
   * - ``scan_in``
     - setup SS
     - 68.5
     - ``scan_in[12]``
     - ``u_lane6/u_dfa.tbl_data_q[23]``
     - 181.4
     - 156.9
   * - ``scan_in``
     - hold FF
     - 27.8
     - ``scan_in[3]``
     - ``u_lane1/u_replay.position[10]``
     - 18.8
     - 59.3
   * - ``scan_out``
     - setup SS
     - 90.7
     - ``u_lane7/u_reporter.g_entry[7].stored[47]``
     - ``scan_out[14]``
     - 264.1
     - 158.5
   * - ``scan_out``
     - hold FF
     - 58.7
     - ``u_lane1/u_dfa.tbl_addr_q[5]``
     - ``scan_out[3]``
     - 43.9
     - 57.1
   * - ``rst_n``
     - setup SS
     - 291.8
     - ``u_reset_stage3.held``
     - ``u_lane6/u_parser.remaining[4]``
     - 460.5
     - 299.6
   * - ``rst_n``
     - hold FF
     - 189.7
     - ``u_reset_stage1.held``
     - ``u_lane3/u_parser.literal_count[1]``
     - 152.8
     - 71.8

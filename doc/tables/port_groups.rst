.. Written by scripts/rst_table.py from port_groups.tsv; regenerate, do not edit.

.. list-table:: Worst path of each lane port group in all eight lanes, flat, functional mode (run r25)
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
     - 451.8
     - ``g_column[3].u_drop.g_channel[1].u_channel.link_valid``
     - ``u_lane7/u_parser.slot[0][1]``
     - 225.7
     - 229.8
   * - in
     - hold FF
     - 41.1
     - ``g_column[0].u_drop.g_channel[0].u_channel.link_data[47]``
     - ``u_lane0/u_parser.slot[1][47]``
     - 42.6
     - 50.5
   * - ``in_ready``
     - setup SS
     - 265.4
     - ``u_lane6/u_parser.in_ready``
     - ``g_column[3].u_drop.g_channel[0].u_channel.link_data[11]``
     - 519.5
     - 120.0
   * - ``in_ready``
     - hold FF
     - 44.8
     - ``u_lane0/u_parser.in_ready``
     - ``u_return_path.g_lane[0].g_stage[0].held[3]``
     - 21.2
     - 50.6
   * - out
     - setup SS
     - 332.2
     - ``u_lane5/u_reporter.out_valid``
     - ``g_link[5].g_relay[2].u_relay.out_data[13]``
     - 445.1
     - 122.7
   * - out
     - hold FF
     - 29.5
     - ``u_lane3/u_reporter.out_data[9]``
     - ``g_link[3].g_relay[1].u_relay.skid_data[9]``
     - 13.2
     - 45.6
   * - ``out_ready``
     - setup SS
     - 247.5
     - ``g_link[6].g_relay[3].u_relay.in_ready``
     - ``u_lane6/u_replay.credit[2]``
     - 277.8
     - 366.1
   * - ``out_ready``
     - hold FF
     - 50.9
     - ``g_link[3].g_relay[1].u_relay.in_ready``
     - ``u_lane3/u_reporter.page_error``
     - 49.8
     - 52.7
   * - tbl
     - setup SS
     - 366.6
     - ``u_table_broadcast.tbl_valid[2]``
     - ``u_lane5/u_dfa.tbl_addr_q[2]``
     - 336.7
     - 201.2
   * - tbl
     - hold FF
     - 49.7
     - ``u_table_broadcast.tbl_addr[45]``
     - ``u_lane6/u_dfa.tbl_addr_q[6]``
     - 46.5
     - 49.4
   * - sts
     - setup SS
     - 395.4
     - ``u_lane6/u_reporter.page_error``
     - ``u_return_path.g_lane[6].g_stage[3].held[0]``
     - 339.7
     - 152.7
   * - sts
     - hold FF
     - 25.6
     - ``u_lane0/u_reporter.page_done``
     - ``u_return_path.g_lane[0].g_stage[0].held[1]``
     - 0.7
     - 53.3
   * - ``scan_in``
     - setup SS
     - 316.5
     - ``scan_in_stage[15]``
     - ``u_lane7/spare_17_flop``
     - 458.3
     - 133.2
   * - ``scan_in``
     - hold FF
     - 45.7
     - ``scan_in_stage[3]``
     - ``u_lane1/spare_17_flop``
     - 45.2
     - 56.1
   * - ``scan_out``
     - setup SS
     - 242.5
     - ``u_lane7/u_dfa.tbl_data_q[22]``
     - ``scan_out_stage[14]``
     - 492.5
     - 157.8
   * - ``scan_out``
     - hold FF
     - 57.2
     - ``u_lane1/u_reporter.out_data[54]``
     - ``scan_out_stage[3]``
     - 24.6
     - 56.2
   * - ``rst_n``
     - setup SS
     - 216.8
     - ``u_reset_stage3.held``
     - ``u_lane7/u_parser.produced[8]``
     - 405.7
     - 283.3
   * - ``rst_n``
     - hold FF
     - 103.2
     - ``u_reset_stage0.held``
     - ``u_lane0/u_parser.literal_count[12]``
     - 87.2
     - 61.9

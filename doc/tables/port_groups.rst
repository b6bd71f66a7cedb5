.. Written by scripts/rst_table.py from port_groups.tsv; regenerate, do not edit.

.. list-table:: Worst path of each lane port group in all eight lanes, flat, functional mode (run r23)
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
     - 427.9
     - ``g_column[3].u_drop.g_channel[1].u_channel.link_valid``
     - ``u_lane7/u_parser.slot[0][64]``
     - 220.9
     - 282.3
   * - in
     - hold FF
     - 40.0
     - ``g_column[3].u_drop.g_channel[1].u_channel.link_data[39]``
     - ``u_lane7/u_parser.slot[0][39]``
     - 42.0
     - 51.8
   * - ``in_ready``
     - setup SS
     - 184.4
     - ``u_lane6/u_parser.in_ready``
     - ``g_column[3].u_drop.g_channel[0].u_channel.link_data[34]``
     - 593.2
     - 115.6
   * - ``in_ready``
     - hold FF
     - 34.6
     - ``u_lane0/u_parser.in_ready``
     - ``u_return_path.g_lane[0].g_stage[0].held[3]``
     - 18.9
     - 48.4
   * - out
     - setup SS
     - 259.2
     - ``u_lane7/u_reporter.out_valid``
     - ``g_link[7].g_relay[3].u_relay.out_data[6]``
     - 507.0
     - 129.8
   * - out
     - hold FF
     - 30.3
     - ``u_lane1/u_reporter.out_data[20]``
     - ``g_link[1].g_relay[0].u_relay.skid_data[20]``
     - 15.2
     - 48.3
   * - ``out_ready``
     - setup SS
     - 228.4
     - ``g_link[6].g_relay[3].u_relay.in_ready``
     - ``u_lane6/u_replay.credit[3]``
     - 300.0
     - 378.0
   * - ``out_ready``
     - hold FF
     - 68.4
     - ``g_link[3].g_relay[1].u_relay.in_ready``
     - ``u_lane3/u_reporter.page_error``
     - 51.2
     - 69.3
   * - tbl
     - setup SS
     - 426.0
     - ``u_table_broadcast.tbl_valid[2]``
     - ``u_lane5/u_dfa.tbl_data_q[19]``
     - 220.9
     - 262.8
   * - tbl
     - hold FF
     - 48.1
     - ``u_table_broadcast.tbl_data[100]``
     - ``u_lane6/u_dfa.tbl_data_q[4]``
     - 48.4
     - 53.7
   * - sts
     - setup SS
     - 299.3
     - ``u_lane7/sts_idle``
     - ``u_return_path.g_lane[7].g_stage[3].held[2]``
     - 475.9
     - 114.1
   * - sts
     - hold FF
     - 19.0
     - ``u_lane0/u_reporter.page_done``
     - ``u_return_path.g_lane[0].g_stage[0].held[1]``
     - 1.0
     - 50.5
   * - ``scan_in``
     - setup SS
     - 215.9
     - ``scan_in_stage[12]``
     - ``u_lane6/spare_15_flop``
     - 523.2
     - 166.5
   * - ``scan_in``
     - hold FF
     - 56.9
     - ``scan_in_stage[3]``
     - ``u_lane1/spare_27_flop``
     - 47.0
     - 62.9
   * - ``scan_out``
     - setup SS
     - 288.3
     - ``u_lane7/u_dfa.tbl_data_q[22]``
     - ``scan_out_stage[14]``
     - 425.8
     - 164.1
   * - ``scan_out``
     - hold FF
     - 45.7
     - ``u_lane0/u_reporter.page_error``
     - ``scan_out_stage[1]``
     - 27.3
     - 47.4
   * - ``rst_n``
     - setup SS
     - 229.5
     - ``u_reset_stage3.held``
     - ``u_lane7/u_replay.copy_left[8]``
     - 400.3
     - 285.0
   * - ``rst_n``
     - hold FF
     - 121.5
     - ``u_reset_stage1.held``
     - ``u_lane2/u_replay.copy_source[2]``
     - 102.9
     - 67.7

.. Written by scripts/rst_table.py from port_groups.tsv; regenerate, do not edit.

.. list-table:: Worst path of each lane port group in all eight lanes, flat, functional mode (run r33)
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
     - 379.8
     - ``g_column[3].u_drop.g_channel[1].u_channel.link_valid``
     - ``u_lane7/u_parser.slot[1][32]``
     - 264.8
     - 274.6
   * - in
     - hold FF
     - 38.5
     - ``g_column[1].u_drop.g_channel[0].u_channel.link_data[31]``
     - ``u_lane2/u_parser.slot[0][31]``
     - 42.9
     - 43.6
   * - ``in_ready``
     - setup SS
     - 81.9
     - ``u_lane7/u_parser.in_ready``
     - ``g_column[3].u_drop.g_channel[1].u_channel.link_data[32]``
     - 716.4
     - 131.6
   * - ``in_ready``
     - hold FF
     - 40.0
     - ``u_lane0/u_parser.in_ready``
     - ``u_return_path.g_lane[0].g_stage[0].held[3]``
     - 21.7
     - 52.4
   * - out
     - setup SS
     - 200.0
     - ``u_lane4/u_reporter.out_valid``
     - ``g_link[4].g_relay[2].u_relay.out_data[35]``
     - 589.0
     - 114.4
   * - out
     - hold FF
     - 27.0
     - ``u_lane3/u_reporter.out_data[23]``
     - ``g_link[3].g_relay[1].u_relay.skid_data[23]``
     - 13.7
     - 50.2
   * - ``out_ready``
     - setup SS
     - 184.0
     - ``g_link[6].g_relay[3].u_relay.in_ready``
     - ``u_lane6/u_replay.credit[3]``
     - 316.0
     - 390.0
   * - ``out_ready``
     - hold FF
     - 51.3
     - ``g_link[3].g_relay[1].u_relay.in_ready``
     - ``u_lane3/u_reporter.page_error``
     - 48.5
     - 50.3
   * - tbl
     - setup SS
     - 473.3
     - ``u_table_broadcast.tbl_valid[2]``
     - ``u_lane5/u_dfa.tbl_addr_q[4]``
     - 236.2
     - 187.1
   * - tbl
     - hold FF
     - 55.7
     - ``u_table_broadcast.tbl_data[10]``
     - ``u_lane0/u_dfa.tbl_data_q[10]``
     - 50.8
     - 51.8
   * - sts
     - setup SS
     - 429.4
     - ``u_lane6/u_reporter.page_error``
     - ``u_return_path.g_lane[6].g_stage[3].held[0]``
     - 326.1
     - 135.2
   * - sts
     - hold FF
     - 21.1
     - ``u_lane1/u_reporter.page_done``
     - ``u_return_path.g_lane[1].g_stage[0].held[1]``
     - 2.1
     - 54.0
   * - ``scan_in``
     - setup SS
     - 309.7
     - ``scan_in_stage[12]``
     - ``u_lane6/u_reporter.out_data[62]``
     - 459.9
     - 127.8
   * - ``scan_in``
     - hold FF
     - 49.7
     - ``scan_in_stage[3]``
     - ``u_lane1/spare_28_flop``
     - 48.0
     - 53.5
   * - ``scan_out``
     - setup SS
     - 268.2
     - ``u_lane6/spare_14_flop``
     - ``scan_out_stage[13]``
     - 498.7
     - 126.3
   * - ``scan_out``
     - hold FF
     - 50.1
     - ``u_lane0/u_reporter.out_data[57]``
     - ``scan_out_stage[0]``
     - 28.0
     - 53.7
   * - ``rst_n``
     - setup SS
     - 162.7
     - ``u_reset_stage3.held``
     - ``u_lane6/u_aligner.low_bank[3]``
     - 468.5
     - 252.6
   * - ``rst_n``
     - hold FF
     - 121.1
     - ``u_reset_stage1.held``
     - ``u_lane2/u_parser.literal_count[1]``
     - 104.4
     - 61.1

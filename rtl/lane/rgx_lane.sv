// Search lane: decompresses one page at a time and runs the DFA over its text.
module rgx_lane #(
  parameter int REPLAY_WIDTH = 8
) (
  input  logic        clk,
  input  logic        rst_n,

  // PAGE LINK
  input  logic        in_valid,
  output logic        in_ready,
  input  logic [63:0] in_data,
  input  logic        in_last,

  // MATCH LINK
  output logic        out_valid,
  input  logic        out_ready,
  output logic [63:0] out_data,

  // TABLE WRITES
  input  logic        tbl_valid,
  input  logic [12:0] tbl_addr,
  input  logic [31:0] tbl_data,

  // STATUS
  output logic        sts_idle,
  output logic        sts_page_done,
  output logic        sts_page_error,

  // SCAN
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [1:0]  scan_in,
  output logic [1:0]  scan_out
);

  localparam int RECORD_INDEX = 3;   // record FIFO of 8 entries

  // RESET
  // test_mode holds the lane's reset inactive, so the lane shifts alone as it
  // does inside the top. The reset is not registered here: the top's reset
  // pipeline already is, and a register would lose a table write in the first
  // cycle after the reset ends.
  logic lane_rst_n;

  assign lane_rst_n = rst_n | test_mode;

  // PARSER
  logic        op_valid;
  logic        op_pop;
  logic [2:0]  op_kind;
  logic        op_first;
  logic        op_pair;
  logic [15:0] op_value;
  logic [11:0] op_offset;
  logic [11:0] op_source;
  logic [12:0] op_length;
  logic [2:0]  op_code;
  logic        parser_busy;

  rgx_token_parser u_parser (
    .clk       (clk),
    .rst_n     (lane_rst_n),
    .scan_en   (scan_en),
    .in_valid  (in_valid),
    .in_ready  (in_ready),
    .in_data   (in_data),
    .in_last   (in_last),
    .op_valid  (op_valid),
    .op_pop    (op_pop),
    .op_kind   (op_kind),
    .op_first  (op_first),
    .op_pair   (op_pair),
    .op_value  (op_value),
    .op_offset (op_offset),
    .op_source (op_source),
    .op_length (op_length),
    .op_code   (op_code),
    .busy      (parser_busy)
  );

  // REPLAY UNIT
  logic [1:0]        record_return;
  logic              sync_hit;
  logic              sync_tag;
  logic [3:0]        read_enable;
  logic [3:0][6:0]   read_address;
  logic [3:0][63:0]  history_read_data;
  logic [3:0][63:0]  state_read_data;
  logic              b_valid;
  logic [2:0]        b_kind;
  logic              b_first;
  logic              b_last;
  logic              b_error;
  logic [12:0]       b_position;
  logic [3:0]        b_count;
  logic [7:0]        b_step_byte;
  logic [7:0]        b_recorded;
  logic              b_copy;
  logic              b_near;
  logic              b_tag;
  logic              b_load;
  logic [15:0]       b_value;
  logic [12:0]       b_length;
  logic [2:0]        b_code;
  logic [15:0][7:0]  b_window_bytes;
  logic [15:0][7:0]  b_window_states;
  logic              issue_step;
  logic              issue_step_copy;
  logic [7:0]        issue_byte;
  logic              replay_busy;

  logic              c_valid;
  logic [2:0]        c_kind;
  logic              c_first;
  logic              c_last;
  logic              c_error;
  logic [12:0]       c_position;
  logic [7:0]        c_byte;
  logic [15:0]       c_value;
  logic [12:0]       c_length;
  logic [2:0]        c_code;
  logic [7:0]        state;

  logic              p_valid;
  logic [2:0]        p_kind;
  logic              p_last;
  logic              p_error;
  logic [9:0]        p_word;
  logic [2:0]        p_start;
  logic [3:0]        p_count;
  logic [15:0]       p_mask;
  logic [15:0][7:0]  p_bytes;
  logic [15:0][7:0]  p_states;
  logic [12:0]       p_length;
  logic [2:0]        p_code;
  logic              cache_valid;
  logic [1:0][9:0]   cache_word;
  logic [1:0][63:0]  cache_bytes;
  logic [1:0][63:0]  cache_states;

  rgx_replay_unit #(
    .REPLAY_WIDTH (REPLAY_WIDTH),
    .RECORD_DEPTH (1 << RECORD_INDEX)
  ) u_replay (
    .clk                   (clk),
    .rst_n                 (lane_rst_n),
    .op_valid              (op_valid),
    .op_pop                (op_pop),
    .op_kind               (op_kind),
    .op_first              (op_first),
    .op_pair               (op_pair),
    .op_value              (op_value),
    .op_offset             (op_offset),
    .op_source             (op_source),
    .op_length             (op_length),
    .op_code               (op_code),
    .record_return         (record_return),
    .sync_hit              (sync_hit),
    .sync_tag              (sync_tag),
    .read_enable           (read_enable),
    .read_address          (read_address),
    .history_data          (history_read_data),
    .state_data            (state_read_data),
    .step_forward_valid    (c_valid & (c_kind == 3'd1)),
    .step_forward_position (c_position),
    .step_forward_byte     (c_byte),
    .write_forward_valid   (p_valid),
    .write_forward_word    (p_word),
    .write_forward_mask    (p_mask),
    .write_forward_bytes   (p_bytes),
    .write_forward_states  (p_states),
    .cache_valid           (cache_valid),
    .cache_word            (cache_word),
    .cache_bytes           (cache_bytes),
    .cache_states          (cache_states),
    .b_valid               (b_valid),
    .b_kind                (b_kind),
    .b_first               (b_first),
    .b_last                (b_last),
    .b_error               (b_error),
    .b_position            (b_position),
    .b_count               (b_count),
    .b_step_byte           (b_step_byte),
    .b_recorded            (b_recorded),
    .b_copy                (b_copy),
    .b_near                (b_near),
    .b_tag                 (b_tag),
    .b_load                (b_load),
    .b_value               (b_value),
    .b_length              (b_length),
    .b_code                (b_code),
    .b_window_bytes        (b_window_bytes),
    .b_window_states       (b_window_states),
    .issue_step            (issue_step),
    .issue_step_copy       (issue_step_copy),
    .issue_byte            (issue_byte),
    .busy                  (replay_busy)
  );

  // DFA ENGINE
  logic               load_valid;
  logic [7:0]         load_state;
`ifdef RGX_TABLE256
  logic               table_enable;
  logic               table_write;
  logic               table_half;
  logic [7:0]         table_address;
  logic [127:0]       table_write_data;
  logic [255:0]       table_read_data;
`else
  logic [1:0]         table_enable;
  logic [1:0]         table_write;
  logic [7:0]         table_address;
  logic [127:0]       table_write_data;
  logic [1:0][127:0]  table_read_data;
`endif
  logic [255:0]       accept;

  rgx_dfa_engine u_dfa (
    .clk              (clk),
    .rst_n            (lane_rst_n),
    .scan_en          (scan_en),
    .tbl_valid        (tbl_valid),
    .tbl_addr         (tbl_addr),
    .tbl_data         (tbl_data),
    .b_valid          (b_valid),
    .b_kind           (b_kind),
    .b_first          (b_first),
    .b_last           (b_last),
    .b_error          (b_error),
    .b_position       (b_position),
    .b_step_byte      (b_step_byte),
    .b_recorded       (b_recorded),
    .b_copy           (b_copy),
    .b_near           (b_near),
    .b_tag            (b_tag),
    .b_value          (b_value),
    .b_length         (b_length),
    .b_code           (b_code),
    .issue_step       (issue_step),
    .issue_step_copy  (issue_step_copy),
    .issue_byte       (issue_byte),
    .load_valid       (load_valid),
    .load_state       (load_state),
    .table_enable     (table_enable),
    .table_write      (table_write),
`ifdef RGX_TABLE256
    .table_half       (table_half),
`endif
    .table_address    (table_address),
    .table_write_data (table_write_data),
    .table_read_data  (table_read_data),
    .c_valid          (c_valid),
    .c_kind           (c_kind),
    .c_first          (c_first),
    .c_last           (c_last),
    .c_error          (c_error),
    .c_position       (c_position),
    .c_byte           (c_byte),
    .c_value          (c_value),
    .c_length         (c_length),
    .c_code           (c_code),
    .state            (state),
    .sync_hit         (sync_hit),
    .sync_tag         (sync_tag),
    .accept           (accept)
  );

`ifdef RGX_TABLE256
  // Release 4.0: the whole transition table in one 256x256 macro.
  rgx_table_ram u_table (
    .clk          (clk),
    .scan_en      (scan_en),
    .enable       (table_enable),
    .write_enable (table_write),
    .write_half   (table_half),
    .addr         (table_address),
    .write_data   (table_write_data),
    .read_data    (table_read_data)
  );

`else
  for (genvar half = 0; half < 2; half++) begin : g_table
    rgx_table_ram u_table (
      .clk          (clk),
      .scan_en      (scan_en),
      .enable       (table_enable[half]),
      .write_enable (table_write[half]),
      .addr         (table_address),
      .write_data   (table_write_data),
      .read_data    (table_read_data[half])
    );
  end
`endif

  // WRITE ALIGNER
  logic [3:0]        write_enable;
  logic [3:0][6:0]   write_address;
  logic [3:0][63:0]  write_mask;
  logic [3:0][63:0]  history_write_data;
  logic [3:0][63:0]  state_write_data;

  rgx_write_aligner u_aligner (
    .clk                (clk),
    .rst_n              (lane_rst_n),
    .scan_en            (scan_en),
    .c_valid            (c_valid),
    .c_kind             (c_kind),
    .c_first            (c_first),
    .c_last             (c_last),
    .c_error            (c_error),
    .c_position         (c_position),
    .c_byte             (c_byte),
    .c_length           (c_length),
    .c_code             (c_code),
    .state              (state),
    .b_valid            (b_valid),
    .b_kind             (b_kind),
    .b_position         (b_position),
    .b_count            (b_count),
    .b_load             (b_load),
    .b_window_bytes     (b_window_bytes),
    .b_window_states    (b_window_states),
    .p_valid            (p_valid),
    .p_kind             (p_kind),
    .p_last             (p_last),
    .p_error            (p_error),
    .p_word             (p_word),
    .p_start            (p_start),
    .p_count            (p_count),
    .p_mask             (p_mask),
    .p_bytes            (p_bytes),
    .p_states           (p_states),
    .p_length           (p_length),
    .p_code             (p_code),
    .load_valid         (load_valid),
    .load_state         (load_state),
    .cache_valid        (cache_valid),
    .cache_word         (cache_word),
    .cache_bytes        (cache_bytes),
    .cache_states       (cache_states),
    .write_enable       (write_enable),
    .write_address      (write_address),
    .write_mask         (write_mask),
    .history_write_data (history_write_data),
    .state_write_data   (state_write_data)
  );

  // HISTORY AND STATE BANKS
  // Word w of a page sits in bank w mod 4 at address w div 4.
  for (genvar bank = 0; bank < 4; bank++) begin : g_bank
    rgx_regfile_ram u_history (
      .clk          (clk),
      .scan_en      (scan_en),
      .read_enable  (read_enable[bank]),
      .read_addr    (read_address[bank]),
      .read_data    (history_read_data[bank]),
      .write_enable (write_enable[bank]),
      .write_addr   (write_address[bank]),
      .write_data   (history_write_data[bank]),
      .write_mask   (write_mask[bank])
    );

    rgx_regfile_ram u_state (
      .clk          (clk),
      .scan_en      (scan_en),
      .read_enable  (read_enable[bank]),
      .read_addr    (read_address[bank]),
      .read_data    (state_read_data[bank]),
      .write_enable (write_enable[bank]),
      .write_addr   (write_address[bank]),
      .write_data   (state_write_data[bank]),
      .write_mask   (write_mask[bank])
    );
  end

  // MATCH REPORTER
  logic page_done;
  logic page_error;

  rgx_match_reporter #(
    .REPLAY_WIDTH (REPLAY_WIDTH),
    .RECORD_INDEX (RECORD_INDEX)
  ) u_reporter (
    .clk            (clk),
    .rst_n          (lane_rst_n),
    .scan_en        (scan_en),
    .c_valid        (c_valid),
    .c_first        (c_first),
    .c_value        (c_value),
    .p_valid        (p_valid),
    .p_kind         (p_kind),
    .p_last         (p_last),
    .p_error        (p_error),
    .p_word         (p_word[8:0]),
    .p_start        (p_start),
    .p_count        (p_count),
    .p_states       (p_states),
    .p_length       (p_length),
    .p_code         (p_code),
    .accept         (accept),
    .record_return  (record_return),
    .out_valid      (out_valid),
    .out_ready      (out_ready),
    .out_data       (out_data),
    .page_done      (page_done),
    .page_error     (page_error)
  );

  // STATUS
  always_ff @(posedge clk) begin
    if (!lane_rst_n) begin
      sts_idle <= 1'b0;
    end else begin
      sts_idle <= ~(parser_busy | replay_busy | c_valid | p_valid);
    end
  end

  assign sts_page_done  = page_done;
  assign sts_page_error = page_error;

  // SCAN
  // Chains are stitched after synthesis.
  logic unused_scan;

  assign unused_scan = ^scan_in;
  assign scan_out    = '0;

endmodule

// Counts of each lane macro clock pin's edges and of the accesses that need them.
module rgx_macro_activity (
  input logic                clk,

  // REGISTER FILE PINS, HISTORY BANKS 0 TO 3 THEN STATE BANKS 0 TO 3
  input logic [7:0]          read_clock,
  input logic [7:0]          write_clock,

  // TABLE MACRO PINS
  input logic [1:0]          table_clock,

  // SELECT STAGE
  input logic                b_valid,
  input logic [2:0]          b_kind,
  input logic                b_copy,
  input logic [12:0]         b_source,
  input logic [7:0]          b_step_byte,
  input logic [255:0][4:0]   class_map,

  // WRITE STAGE
  input logic                p_valid,
  input logic [2:0]          p_kind,
  input logic [9:0]          p_word,
  input logic [2:0]          p_start,
  input logic [3:0]          p_count,

  // TABLE WRITE PORT
  input logic                tbl_valid,
  input logic [12:0]         tbl_addr
);

  localparam logic [2:0] K_STEP   = 3'd1;
  localparam logic [2:0] K_WINDOW = 3'd2;

  // COUNTS
  longint cycles = 0;
  longint read_cycles [4];         // per bank, for its history and state macros alike
  longint write_cycles [4];
  longint step_reads [4];
  longint window_reads [4];
  longint step_writes [4];
  longint window_writes [4];
  longint read_edges [8];
  longint write_edges [8];
  longint literal_reads [2];
  longint copy_reads [2];
  longint class_write_reads [2];   // literal steps that read this table only for a class-map write
  longint table_writes [2];
  longint table_cycles [2];        // cycles with any of the above
  longint table_edges [2];

  initial begin
    for (int bank = 0; bank < 4; bank++) begin
      read_cycles[bank] = 0;
      write_cycles[bank] = 0;
      step_reads[bank] = 0;
      window_reads[bank] = 0;
      step_writes[bank] = 0;
      window_writes[bank] = 0;
    end
    for (int port = 0; port < 8; port++) begin
      read_edges[port] = 0;
      write_edges[port] = 0;
    end
    for (int half = 0; half < 2; half++) begin
      literal_reads[half] = 0;
      copy_reads[half] = 0;
      class_write_reads[half] = 0;
      table_writes[half] = 0;
      table_cycles[half] = 0;
      table_edges[half] = 0;
    end
  end

  // CLOCK PINS
  for (genvar port = 0; port < 8; port++) begin : g_port
    always @(posedge read_clock[port])
      read_edges[port]++;
    always @(posedge write_clock[port])
      write_edges[port]++;
  end

  for (genvar half = 0; half < 2; half++) begin : g_half
    always @(posedge table_clock[half])
      table_edges[half]++;
  end

  // REGISTER FILE ACCESSES
  // A copy step reads the bank of its source word and a window the banks of both source
  // words, in the cycle before the select stage holds it. A write fills the bank of the
  // write stage's word, and the next bank as well when its positions run past lane 7.
  always @(posedge clk) begin
    logic [3:0] read;
    logic [3:0] write;
    logic [1:0] bank;

    read = 4'b0000;
    write = 4'b0000;
    bank = b_source[4:3];
    if (b_valid === 1'b1 && b_kind === K_STEP && b_copy === 1'b1) begin
      read[bank] = 1'b1;
      step_reads[bank]++;
    end
    if (b_valid === 1'b1 && b_kind === K_WINDOW) begin
      read[bank] = 1'b1;
      read[bank + 2'd1] = 1'b1;
      window_reads[bank]++;
      window_reads[bank + 2'd1]++;
    end

    bank = p_word[1:0];
    if (p_valid === 1'b1 && p_kind === K_STEP) begin
      write[bank] = 1'b1;
      step_writes[bank]++;
    end
    if (p_valid === 1'b1 && p_kind === K_WINDOW) begin
      write[bank] = 1'b1;
      window_writes[bank]++;
      if (int'(p_start) + int'(p_count) > 8) begin
        write[bank + 2'd1] = 1'b1;
        window_writes[bank + 2'd1]++;
      end
    end

    for (int index = 0; index < 4; index++) begin
      if (read[index])
        read_cycles[index]++;
      if (write[index])
        write_cycles[index]++;
    end
  end

  // TABLE ACCESSES
  // The lane registers a table word a cycle before it decodes it, so a row's fourth word
  // is stored one edge after it was taken, and a class-map word is written in the cycle
  // after it was taken. A step in the select stage was issued the cycle before, so the
  // class-map write that meets its issue was taken two edges before its read.
  logic row_word_taken = 1'b0;
  logic row_word_half = 1'b0;
  logic class_word_taken = 1'b0;
  logic class_word_written = 1'b0;

  always @(posedge clk) begin
    logic [1:0] read;
    logic [1:0] write;
    logic       high;

    cycles++;
    read = 2'b00;
    write = 2'b00;
    if (b_valid === 1'b1 && b_kind === K_STEP) begin
      if (b_copy === 1'b1) begin
        read = 2'b11;
        copy_reads[0]++;
        copy_reads[1]++;
      end else begin
        high = class_map[b_step_byte][4];
        read[high] = 1'b1;
        literal_reads[high]++;
        if (class_word_written) begin
          read[!high] = 1'b1;
          class_write_reads[!high]++;
        end
      end
    end
    if (row_word_taken) begin
      write[row_word_half] = 1'b1;
      table_writes[row_word_half]++;
    end
    for (int half = 0; half < 2; half++) begin
      if (read[half] || write[half])
        table_cycles[half]++;
    end

    class_word_written <= class_word_taken;
    class_word_taken   <= tbl_valid === 1'b1 && tbl_addr[12:6] == 7'h20;
    row_word_taken     <= tbl_valid === 1'b1 && tbl_addr[12:11] == 2'b00 && tbl_addr[1:0] == 2'd3;
    row_word_half      <= tbl_addr[2];
  end

  // NAMES
  function automatic string port_name(input int port);
    if (port < 4)
      return $sformatf("g_bank[%0d].u_history", port);
    return $sformatf("g_bank[%0d].u_state", port - 4);
  endfunction

  function automatic string share(input longint count);
    return $sformatf("%6.2f%%", cycles == 0 ? 0.0 : 100.0 * real'(count) / real'(cycles));
  endfunction

  function automatic string pad(input string text, input int width);
    string result;
    result = text;
    while (result.len() < width)
      result = {result, " "};
    return result;
  endfunction

  function automatic void row(input string macro, input string port, input longint count,
                              input longint edges);
    string share_text;
    string edge_text;
    share_text = share(count);
    edge_text = edges < 0 ? "" : $sformatf("%0d", edges);
    $display("  %s %s %9d %8s %9s", pad(macro, 20), pad(port, 10), count, share_text, edge_text);
  endfunction

  // ACTIVITY TABLE
  function automatic void report();
    string macro;
    $display("MACRO ACTIVITY over %0d clk cycles", cycles);
    $display("  %s %s %9s %8s %9s", pad("macro", 20), pad("port", 10), "cycles", "share", "edges");
    for (int port = 0; port < 8; port++) begin
      macro = port_name(port);
      row(macro, "read", read_cycles[port % 4], read_edges[port]);
      row(macro, "write", write_cycles[port % 4], write_edges[port]);
    end
    for (int half = 0; half < 2; half++) begin
      macro = $sformatf("g_table[%0d]", half);
      row(macro, "literal", literal_reads[half], -1);
      row(macro, "copy", copy_reads[half], -1);
      row(macro, "map write", class_write_reads[half], -1);
      row(macro, "write", table_writes[half], -1);
      row(macro, "any", table_cycles[half], table_edges[half]);
    end
  endfunction

  final begin
    if ($test$plusargs("macro_activity"))
      report();
  end

endmodule

bind rgx_lane rgx_macro_activity u_macro_activity (
  .clk          (clk),
  .read_clock   ({g_bank[3].u_state.u_macro.rclk, g_bank[2].u_state.u_macro.rclk,
                  g_bank[1].u_state.u_macro.rclk, g_bank[0].u_state.u_macro.rclk,
                  g_bank[3].u_history.u_macro.rclk, g_bank[2].u_history.u_macro.rclk,
                  g_bank[1].u_history.u_macro.rclk, g_bank[0].u_history.u_macro.rclk}),
  .write_clock  ({g_bank[3].u_state.u_macro.wclk, g_bank[2].u_state.u_macro.wclk,
                  g_bank[1].u_state.u_macro.wclk, g_bank[0].u_state.u_macro.wclk,
                  g_bank[3].u_history.u_macro.wclk, g_bank[2].u_history.u_macro.wclk,
                  g_bank[1].u_history.u_macro.wclk, g_bank[0].u_history.u_macro.wclk}),
  .table_clock  ({g_table[1].u_table.u_macro.clk, g_table[0].u_table.u_macro.clk}),
  .b_valid      (b_valid),
  .b_kind       (b_kind),
  .b_copy       (b_copy),
  .b_source     (u_replay.b_source),
  .b_step_byte  (b_step_byte),
  .class_map    (u_dfa.class_map),
  .p_valid      (p_valid),
  .p_kind       (p_kind),
  .p_word       (p_word),
  .p_start      (p_start),
  .p_count      (p_count),
  .tbl_valid    (tbl_valid),
  .tbl_addr     (tbl_addr)
);

// Lane pages with one long copy each, checked for records and for the copy's cycle cost.
`timescale 1ns/1ps

module rgx_resync_tb;

  import rgx_tb_pkg::*;

  // BENCH LIMITS
  localparam real DRIVE_SKEW_NS = 0.1;
  localparam int  RESET_CYCLES  = 34;
  localparam int  LATENCY_LIMIT = 8;       // literal match latency in cycles
  localparam int  PAGE_LIMIT    = 20000;   // cycles a page may stay open before the run stops
  localparam int  DRAIN_CYCLES  = 50;

  // A page is allowed the match latency once for its trip from the port to the output,
  // and once more for the copy's handover from DFA steps to replay windows.
  localparam int  PIPELINE_CYCLES = 2 * LATENCY_LIMIT;

  // RUN SETTINGS
  string       test_name = "resync";
  int unsigned seed = 1;
  real         period_ns = 1.1765;

  // CLOCK
  logic   clk = 1'b0;
  longint cycle = 0;

  // DUT PORTS
  logic        rst_n = 1'b0;
  logic        in_valid = 1'b0;
  logic        in_ready;
  logic [63:0] in_data = '0;
  logic        in_last = 1'b0;
  logic        out_valid;
  logic        out_ready = 1'b0;
  logic [63:0] out_data;
  logic        tbl_valid = 1'b0;
  logic [12:0] tbl_addr = '0;
  logic [31:0] tbl_data = '0;
  logic        sts_idle;
  logic        sts_page_done;
  logic        sts_page_error;
  logic [1:0]  scan_out;

  rgx_lane dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .in_valid       (in_valid),
    .in_ready       (in_ready),
    .in_data        (in_data),
    .in_last        (in_last),
    .out_valid      (out_valid),
    .out_ready      (out_ready),
    .out_data       (out_data),
    .tbl_valid      (tbl_valid),
    .tbl_addr       (tbl_addr),
    .tbl_data       (tbl_data),
    .sts_idle       (sts_idle),
    .sts_page_done  (sts_page_done),
    .sts_page_error (sts_page_error),
    .scan_en        (1'b0),
    .test_mode      (1'b0),
    .scan_in        (2'b00),
    .scan_out       (scan_out)
  );

  // FAILURES
  int fail_count = 0;

  function automatic void fail(input string message);
    fail_count++;
    $display("BENCH FAIL cycle %0d (%0t): %s", cycle, $time, message);
  endfunction

  function automatic void note(input string message);
    $display("cycle %0d (%0t): %s", cycle, $time, message);
  endfunction

  // CLOCK
  task automatic run_clk();
    forever begin
      #(period_ns / 2.0);
      cycle++;
      clk = 1'b1;
      #(period_ns / 2.0);
      clk = 1'b0;
    end
  endtask

  // SEARCH TABLES
  // A substring search for "abcab": state k is the longest prefix of the pattern that
  // ends the text, and every byte outside the pattern has class 0.
  bit [7:0] pattern [$] = '{8'h61, 8'h62, 8'h63, 8'h61, 8'h62};

  function automatic int prefix_after(input int state, input bit [7:0] value);
    bit [7:0] text [$];
    bit       same;
    for (int index = 0; index < state; index++)
      text.push_back(pattern[index]);
    text.push_back(value);
    for (int length = state + 1 < pattern.size() ? state + 1 : pattern.size(); length > 0; length--) begin
      same = 1'b1;
      for (int index = 0; index < length; index++) begin
        if (text[text.size() - length + index] != pattern[index])
          same = 1'b0;
      end
      if (same)
        return length;
    end
    return 0;
  endfunction

  function automatic void build_tables();
    bit [4:0] byte_class;
    int       target;
    int       address;
    table_clear();
    foreach (pattern[index]) begin
      byte_class = 5'(index + 1);
      for (int earlier = 0; earlier < index; earlier++) begin
        if (pattern[earlier] == pattern[index])
          byte_class = 5'(earlier + 1);
      end
      table_image[CLASS_BASE + pattern[index] / 4][8 * (pattern[index] % 4) +: 8] = 8'(byte_class);
    end
    for (int state = 0; state <= pattern.size(); state++) begin
      for (int value = 0; value < 256; value++) begin
        byte_class = class_of(8'(value));
        target = prefix_after(state, 8'(value));
        address = 8 * state + int'(byte_class) / 4;
        table_image[address][8 * (byte_class % 4) +: 8] = 8'(target);
      end
    end
    table_image[ACCEPT_BASE][pattern.size()] = 1'b1;
  endfunction

  task automatic load_tables();
    for (int address = 0; address < TABLE_WORDS; address++) begin
      tbl_valid = 1'b1;
      tbl_addr = 13'(address);
      tbl_data = table_image[address];
      @(posedge clk);
      #(DRIVE_SKEW_NS);
    end
    tbl_valid = 1'b0;
  endtask

  // PAGES
  // One sequence of literals and a copy, closed by a token with no literals, because a
  // page that ends right after a copy is malformed.
  function automatic void copy_body(input bit [7:0] literals [$], input int offset, input int length,
                                    ref bit [7:0] body [$]);
    int rest;
    body.delete();
    body.push_back(8'(((literals.size() < 15 ? literals.size() : 15) << 4) | (length < 19 ? length - 4 : 15)));
    if (literals.size() >= 15) begin
      for (rest = literals.size() - 15; rest >= 255; rest -= 255)
        body.push_back(8'hFF);
      body.push_back(8'(rest));
    end
    foreach (literals[index])
      body.push_back(literals[index]);
    body.push_back(8'(offset));
    body.push_back(8'(offset >> 8));
    if (length >= 19) begin
      for (rest = length - 19; rest >= 255; rest -= 255)
        body.push_back(8'hFF);
      body.push_back(8'(rest));
    end
    body.push_back(8'h00);
  endfunction

  // Steps the copy takes before its state equals the recorded one. An equal pair in the
  // compare ahead of the first step counts as none.
  function automatic int resync_steps(input bit [7:0] text [$], input int start, input int offset,
                                      input int length);
    bit [7:0] states [$];
    bit [7:0] state;
    int       source;
    state = 8'd0;
    foreach (text[position]) begin
      state = next_state(state, class_of(text[position]));
      states.push_back(state);
    end
    source = start - offset;
    if (states[start - 1] == (source == 0 ? 8'd0 : states[source - 1]))
      return 0;
    for (int step = 0; step < length; step++) begin
      if (states[start + step] == states[source + step])
        return step + 1;
    end
    return length;
  endfunction

  function automatic void text_of(input string value, ref bit [7:0] text [$]);
    text.delete();
    for (int index = 0; index < value.len(); index++)
      text.push_back(value[index]);
  endfunction

  // Feeds one page with out_ready high, checks its records and times it from the
  // descriptor's transfer to the cycle its page-end record is offered.
  task automatic run_page(input bit [15:0] tag, input bit [7:0] literals [$], input int offset,
                          input int length);
    bit [7:0]  body [$];
    bit [7:0]  text [$];
    bit [67:0] link [$];
    bit [63:0] records [$];
    string     fault;
    int        resync;
    int        cost;
    int        budget;
    int        next_beat;
    int        match_count;
    longint    first;
    longint    last;
    longint    opened;

    copy_body(literals, offset, length, body);
    text = literals;
    for (int step = 0; step < length; step++)
      text.push_back(text[text.size() - offset]);
    resync = resync_steps(text, literals.size(), offset, length);
    link_beats(tag, body, link);
    search_text(tag, text, records);
    fault = expect_page(0, body, body.size(), records);
    if (fault != "") begin
      fail(fault);
      return;
    end

    // The copy may take the Throughput section's r + ceil((n - r) / 8) cycles, and the rest
    // of the page one cycle a compressed byte, which produces each literal as it is read.
    cost = resync + (length - resync + 7) / 8;
    budget = body.size() + cost + PIPELINE_CYCLES;

    next_beat = 0;
    match_count = 0;
    first = -1;
    last = -1;
    opened = cycle;
    while (last < 0 && cycle - opened < PAGE_LIMIT) begin
      @(posedge clk);
      #(DRIVE_SKEW_NS);
      if (out_valid === 1'b1) begin
        fault = expect_take(0, out_data);
        if (fault != "")
          fail(fault);
        if (out_data[63:62] == KIND_MATCH)
          match_count++;
        else
          last = cycle;
      end
      if (next_beat < link.size()) begin
        in_valid = 1'b1;
        in_data = link[next_beat][63:0];
        in_last = link[next_beat][64];
        if (in_ready === 1'b1) begin
          if (next_beat == 0)
            first = cycle;
          next_beat++;
        end
      end else begin
        in_valid = 1'b0;
        in_data = '0;
        in_last = 1'b0;
      end
    end

    if (last < 0) begin
      fail($sformatf("page %h: no page-end record %0d cycles after it was opened, %0d of %0d beats taken",
                     tag, PAGE_LIMIT, next_beat, link.size()));
      return;
    end
    note($sformatf("page %h: %0d literals, copy of %0d at offset %0d, %0d steps to resync, %0d match records, %0d cycles, allowed %0d (copy %0d)",
                   tag, literals.size(), length, offset, resync, match_count, last - first, budget, cost));
    if (last - first > budget)
      fail($sformatf("page %h: %0d cycles from descriptor to page-end record, allowed %0d for a copy of %0d at offset %0d with %0d steps to resync",
                     tag, last - first, budget, length, offset, resync));
  endtask

  // RUN
  task automatic run_test();
    bit [7:0] literals [$];

    build_tables();
    rst_n = 1'b0;
    repeat (RESET_CYCLES) @(posedge clk);
    #(DRIVE_SKEW_NS);
    rst_n = 1'b1;
    load_tables();
    out_ready = 1'b1;

    // Near copy, compare ahead of the first step, bank reads, and later resyncs.
    text_of("a", literals);
    run_page(16'hC001, literals, 1, 4095);
    text_of("abcabx", literals);
    run_page(16'hC002, literals, 6, 2048);
    text_of("abcabc", literals);
    run_page(16'hC003, literals, 2, 1500);
    text_of("bcabcaab", literals);
    run_page(16'hC004, literals, 7, 1900);
    literals.delete();
    for (int index = 0; index < 1100; index++)
      literals.push_back(index % 97 < 5 ? pattern[index % 97] : 8'h61 + 8'(random_below(4)));
    run_page(16'hC005, literals, 1000, 2900);

    repeat (DRAIN_CYCLES) @(posedge clk);
    #(DRIVE_SKEW_NS);
    if (expect_left(0) != 0)
      fail($sformatf("%0d records or pages never arrived, next %s", expect_left(0), record_text(expect_head(0))));
    if (out_valid !== 1'b0)
      fail($sformatf("out_valid is %b after the last page-end record", out_valid));
    if (sts_idle !== 1'b1)
      fail($sformatf("sts_idle is %b after the last page", sts_idle));
    if (fail_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %s: %0d failures", test_name, fail_count);
    $finish;
  endtask

  // START
  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", period_ns));
    random_seed(seed);
    expect_clear(0);
    note($sformatf("test %s seed %0d clk period %0.4f ns", test_name, seed, period_ns));
    fork
      run_clk();
      run_test();
    join_none
  end

endmodule

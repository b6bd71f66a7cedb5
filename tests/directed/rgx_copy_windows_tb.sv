// Lane pages of short overlapping copies in sync, timed against the same pages at offset 30.
`timescale 1ns/1ps

module rgx_copy_windows_tb;

  import rgx_tb_pkg::*;

  // BENCH LIMITS
  localparam real DRIVE_SKEW_NS = 0.1;
  localparam int  RESET_CYCLES  = 34;
  localparam int  LATENCY_LIMIT = 8;       // literal match latency in cycles
  localparam int  PAGE_LIMIT    = 20000;   // cycles a page may stay open before the run stops
  localparam int  IDLE_LIMIT    = 200;     // cycles for sts_idle after a page-end record
  localparam int  PAGE_GAP      = 8;       // idle cycles between pages, so every page starts alike
  localparam int  DRAIN_CYCLES  = 50;

  // PAGE SHAPE
  localparam int  LEAD_LITERALS = 32;
  localparam int  LEAD_COPY     = 4;
  localparam int  PAGE_BYTES    = 4096;
  localparam int  FAR_OFFSET    = 30;      // the reference offset, past the forwarding window's newest words

  // BYTES AND CLASSES
  // Each byte's class is its DFA state, so a state names the byte before it. The byte b
  // keeps state 0, and a, c and d lead to states 1 to 3.
  localparam bit [7:0] BYTE_A = 8'h61;
  localparam bit [7:0] BYTE_B = 8'h62;
  localparam bit [7:0] BYTE_C = 8'h63;
  localparam bit [7:0] BYTE_D = 8'h64;

  // RUN SETTINGS
  string       test_name = "windows";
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
  // The windows run accepts state 1 alone, so only the positions of a accept. The accepts
  // run accepts every state, so every position gives an accept and every group a record.
  function automatic void build_tables(input bit accept_all);
    bit [7:0] bytes [4] = '{BYTE_B, BYTE_A, BYTE_C, BYTE_D};
    table_clear();
    for (int byte_class = 1; byte_class < 4; byte_class++)
      table_image[CLASS_BASE + bytes[byte_class] / 4][8 * (bytes[byte_class] % 4) +: 8] = 8'(byte_class);
    for (int state = 0; state < 4; state++)
      table_image[8 * state] = 32'h0302_0100;
    table_image[ACCEPT_BASE] = accept_all ? 32'h0000_000F : 32'h0000_0002;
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
  // 32 literals of a periodic text and a copy of 4 at its period, then copies of one length
  // at one offset with no literals until the page is nearly full, and a closing token.
  function automatic int copy_count(input int length);
    return (PAGE_BYTES - LEAD_LITERALS - LEAD_COPY) / length;
  endfunction

  function automatic void push_token(ref bit [7:0] body [$], input int literals, input int length);
    body.push_back({4'(literals < 15 ? literals : 15), 4'(length < 19 ? length - 4 : 15)});
    if (literals >= 15)
      body.push_back(8'(literals - 15));
  endfunction

  function automatic void push_offset(ref bit [7:0] body [$], input int offset, input int length);
    body.push_back(8'(offset));
    body.push_back(8'(offset >> 8));
    if (length >= 19)
      body.push_back(8'(length - 19));
  endfunction

  function automatic void copy_page(input bit [7:0] unit [$], input int offset, input int length,
                                    ref bit [7:0] body [$], ref bit [7:0] text [$]);
    body.delete();
    text.delete();
    for (int index = 0; index < LEAD_LITERALS; index++)
      text.push_back(unit[index % unit.size()]);
    push_token(body, LEAD_LITERALS, LEAD_COPY);
    foreach (text[index])
      body.push_back(text[index]);
    push_offset(body, unit.size(), LEAD_COPY);
    for (int step = 0; step < LEAD_COPY; step++)
      text.push_back(text[text.size() - unit.size()]);

    repeat (copy_count(length)) begin
      push_token(body, 0, length);
      push_offset(body, offset, length);
      for (int step = 0; step < length; step++)
        text.push_back(text[text.size() - offset]);
    end
    body.push_back(8'h00);
  endfunction

  function automatic void unit_of(input string value, ref bit [7:0] unit [$]);
    unit.delete();
    for (int index = 0; index < value.len(); index++)
      unit.push_back(value[index]);
  endfunction

  // Every copy must find the running state equal to the recorded one in the compare
  // ahead of its first step, or the page would not time what it claims to.
  function automatic string sync_fault(input bit [7:0] body [$], input bit [7:0] text [$],
                                       input int period, input int offset, input int length);
    bit [7:0] decoded [$];
    int       source [$];
    bit       literal [$];
    bit [7:0] states [$];
    bit [7:0] state;
    int       start;

    decode_page(body, body.size(), decoded, source, literal);
    if (decoded != text)
      return $sformatf("the page decodes to %0d bytes that differ from the %0d planned", decoded.size(),
                       text.size());
    state = 8'd0;
    foreach (text[position]) begin
      state = next_state(state, class_of(text[position]));
      states.push_back(state);
    end
    if (states[LEAD_LITERALS - 1] != states[LEAD_LITERALS - 1 - period])
      return $sformatf("the lead copy at offset %0d is not in sync", period);
    for (int copy = 0; copy < copy_count(length); copy++) begin
      start = LEAD_LITERALS + LEAD_COPY + copy * length;
      if (states[start - 1] != states[start - 1 - offset])
        return $sformatf("the copy at position %0d is not in sync: state %0d, recorded %0d", start,
                         states[start - 1], states[start - 1 - offset]);
    end
    return "";
  endfunction

  // A lane that never replays is as slow at offset 30 as at offset 1, so every page also
  // has an absolute budget: a cycle a compressed byte, ceil(n / 8) for each copy in sync
  // and the match latency for its handover to replay, and the latency once more for the
  // trip from the port to the output.
  function automatic int page_budget(input int compressed, input int length);
    return compressed + (LEAD_COPY + 7) / 8 + copy_count(length) * ((length + 7) / 8)
           + (copy_count(length) + 2) * LATENCY_LIMIT;
  endfunction

  // Feeds one page with out_ready high, checks its records and times it from the
  // descriptor's transfer to the cycle its page-end record is offered.
  task automatic run_page(input bit [15:0] tag, input bit [7:0] body [$], input bit [7:0] text [$],
                          input int length, output longint cycles);
    bit [67:0] link [$];
    bit [63:0] records [$];
    string     fault;
    int        budget;
    int        next_beat;
    int        match_count;
    longint    first;
    longint    last;
    longint    opened;

    cycles = -1;
    link_beats(tag, body, link);
    search_text(tag, text, records);
    fault = expect_page(0, body, body.size(), records);
    if (fault != "") begin
      fail(fault);
      return;
    end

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
    cycles = last - first;
    budget = page_budget(body.size(), length);
    note($sformatf("page %h: %0d bytes from %0d compressed, %0d match records, %0d cycles, allowed %0d", tag,
                   text.size(), body.size(), match_count, cycles, budget));
    if (cycles > budget)
      fail($sformatf("page %h: %0d cycles from descriptor to page-end record, allowed %0d for %0d copies of %0d in sync",
                     tag, cycles, budget, copy_count(length), length));

    // Every page starts from an idle lane and the same gap.
    opened = cycle;
    while (sts_idle !== 1'b1 && cycle - opened < IDLE_LIMIT) begin
      @(posedge clk);
      #(DRIVE_SKEW_NS);
    end
    if (sts_idle !== 1'b1)
      fail($sformatf("page %h: sts_idle is %b %0d cycles after its page-end record", tag, sts_idle, IDLE_LIMIT));
    repeat (PAGE_GAP) @(posedge clk);
    #(DRIVE_SKEW_NS);
  endtask

  // One length over one text: the page at offset 30 first, then at each near offset. The
  // far page's text has period 30, so its copies are in sync from their first step too.
  int page_number = 0;

  task automatic compare_offsets(input string name, input string near_unit, input string far_unit,
                                 input int offsets [$], input int length);
    bit [7:0] unit [$];
    bit [7:0] body [$];
    bit [7:0] text [$];
    string    fault;
    longint   far_cycles;
    longint   near_cycles;
    int       copies;

    copies = copy_count(length);
    unit_of(far_unit, unit);
    copy_page(unit, FAR_OFFSET, length, body, text);
    fault = sync_fault(body, text, unit.size(), FAR_OFFSET, length);
    if (fault != "") begin
      fail($sformatf("%s, copies of %0d at offset %0d: %s", name, length, FAR_OFFSET, fault));
      return;
    end
    page_number++;
    run_page(16'hC000 | 16'(page_number), body, text, length, far_cycles);
    if (far_cycles < 0)
      return;

    foreach (offsets[index]) begin
      unit_of(near_unit, unit);
      copy_page(unit, offsets[index], length, body, text);
      fault = sync_fault(body, text, unit.size(), offsets[index], length);
      if (fault != "") begin
        fail($sformatf("%s, copies of %0d at offset %0d: %s", name, length, offsets[index], fault));
        continue;
      end
      page_number++;
      run_page(16'hC000 | 16'(page_number), body, text, length, near_cycles);
      if (near_cycles < 0)
        continue;
      $display("FIGURE %s, %0d copies of %0d: %0d cycles at offset %0d, %0d at offset %0d, %0.2f a copy more",
               name, copies, length, near_cycles, offsets[index], far_cycles, FAR_OFFSET,
               real'(near_cycles - far_cycles) / real'(copies));
      if (near_cycles > far_cycles)
        fail($sformatf("page %h: %s, %0d copies of %0d at offset %0d took %0d cycles from descriptor to page-end record, the same page at offset %0d took %0d",
                       16'hC000 | 16'(page_number), name, copies, length, offsets[index], near_cycles,
                       FAR_OFFSET, far_cycles));
    end
  endtask

  // RUN
  task automatic run_test();
    int lengths [3] = '{16, 64, 120};

    if (test_name != "windows" && test_name != "accepts") begin
      fail($sformatf("unknown test %s", test_name));
      $display("BENCH FAIL %s: %0d failures", test_name, fail_count);
      $finish;
    end
    build_tables(test_name == "accepts");
    rst_n = 1'b0;
    repeat (RESET_CYCLES) @(posedge clk);
    #(DRIVE_SKEW_NS);
    rst_n = 1'b1;
    load_tables();
    out_ready = 1'b1;
    repeat (PAGE_GAP) @(posedge clk);
    #(DRIVE_SKEW_NS);

    // The 4-byte text has no period that divides 30, so its far page repeats a 30-byte
    // text of the same four bytes.
    foreach (lengths[index]) begin
      compare_offsets("text b", "b", "b", '{1, 2, 4}, lengths[index]);
      compare_offsets("text ab", "ab", "ab", '{2, 4}, lengths[index]);
      compare_offsets("text abcd", "abcd", "abcdabcdabcdabcdabcdabcdabcdab", '{4}, lengths[index]);
    end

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

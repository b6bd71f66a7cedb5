// Lane pages of literals back to back, some after a copy, each timed from the page-end record before it.
`timescale 1ns/1ps

module rgx_page_start_tb;

  import rgx_tb_pkg::*;

  // BENCH LIMITS
  // A page's descriptor, token and length extension take up to six parser cycles, so a page
  // of n literals may cost n + 6 cycles where the queue holds none of the page before. An
  // extension inside a page, after a copy, may cost nothing.
  localparam real DRIVE_SKEW_NS = 0.1;
  localparam int  RESET_CYCLES  = 34;
  localparam int  START_LIMIT   = 6;       // cycles a page may cost beyond one a literal
  localparam int  RUN_LIMIT     = 400000;  // cycles the whole stream may take
  localparam int  DRAIN_CYCLES  = 50;
  localparam int  LEAD_LITERALS = 4096;    // the page before each group, so the input is ahead

  // RUN SETTINGS
  string       test_name = "starts";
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
  // All zero: every byte keeps state 0, which does not accept, so each page gives its
  // page-end record alone.
  task automatic load_tables();
    table_clear();
    for (int address = 0; address < TABLE_WORDS; address++) begin
      tbl_valid = 1'b1;
      tbl_addr = 13'(address);
      tbl_data = table_image[address];
      @(posedge clk);
      #(DRIVE_SKEW_NS);
    end
    tbl_valid = 1'b0;
  endtask

  // PAGE STREAM
  // Every page ends with one sequence of random literals: its token, the length extension
  // as 255s and a last byte, and the literals. A copy page starts with a sequence of one
  // literal and a copy of 4 at offset 1, so that its extension comes inside the page. The
  // groups follow one another with no gap.
  localparam int COPY_REFERENCE = 14;      // the copy pages' last run with no extension

  bit [67:0] link [$];
  int        page_literals [$];
  string     page_group [$];
  bit        page_judged [$];
  bit        page_shown [$];
  bit        page_copy [$];

  task automatic add_page(input string group, input int literals, input bit judged, input bit shown,
                          input bit copy = 1'b0);
    bit [7:0]  text [$];
    bit [7:0]  tail [$];
    bit [7:0]  first;
    bit [7:0]  body [$];
    bit [63:0] records [$];
    bit [15:0] tag;
    string     fault;

    tag = 16'hA000 | 16'(page_literals.size());
    for (int index = 0; index < literals; index++)
      text.push_back(8'(random_next()));
    literal_page(text, body);
    if (copy) begin
      first = text[0];
      tail = body;
      body = {8'h10, first, 8'h01, 8'h00};
      foreach (tail[index])
        body.push_back(tail[index]);
      repeat (5)
        text.push_front(first);
    end
    search_text(tag, text, records);
    fault = expect_page(0, body, body.size(), records);
    if (fault != "")
      fail(fault);
    link_beats(tag, body, link);
    page_literals.push_back(literals);
    page_group.push_back(group);
    page_judged.push_back(judged);
    page_shown.push_back(shown);
    page_copy.push_back(copy);
  endtask

  // A group: the lead page, the pages that set the queue's state, then the pages timed. All
  // but the lead are held to the limit; the timed pages print their cost.
  task automatic add_group(input string group, input int leading [$], input int timed [$]);
    add_page(group, LEAD_LITERALS, 1'b0, 1'b0);
    foreach (leading[index])
      add_page(group, leading[index], 1'b1, 1'b0);
    foreach (timed[index])
      add_page(group, timed[index], 1'b1, 1'b1);
  endtask

  // A copy group times copy pages, each after the pages that set the queue's state.
  task automatic add_copy_group(input string group, input int leading [$], input int timed [$]);
    add_page(group, LEAD_LITERALS, 1'b0, 1'b0);
    foreach (timed[index]) begin
      foreach (leading[lead])
        add_page(group, leading[lead], 1'b1, 1'b0);
      add_page(group, timed[index], 1'b1, 1'b1, 1'b1);
    end
  endtask

  // The first three groups repeat each page three times; a page of 2 literals leaves the
  // queue with one literal, and eight pages of 1 literal leave it empty.
  task automatic build_stream();
    int none [$];
    int ones [$];
    int after_pair [$];
    int after_ones [$];
    none = {};
    ones = {1, 1, 1, 1, 1, 1, 1, 1};
    after_pair = {1545, 1600, 1700, 1799, 3584, 3839, 1800};
    after_ones = {1545, 1799, 3584, 3839, 1800, 16, 4096};
    add_group("pairs read", none, '{1545, 1545, 1545, 1799, 1799, 1799});
    add_group("ending inside a half", none, '{3584, 3584, 3584, 3839, 3839, 3839});
    add_group("whole halves", none, '{3, 3, 3, 15, 15, 15, 270, 270, 270, 1600, 1600, 1600, 1700, 1700, 1700,
                                       1800, 1800, 1800, 3840, 3840, 3840, 4096, 4096, 4096});
    foreach (after_pair[index])
      add_group("after a page of 2", '{2}, '{after_pair[index]});
    foreach (after_ones[index])
      add_group("after 8 pages of 1", ones, '{after_ones[index]});
    add_copy_group("a copy first", none, '{COPY_REFERENCE, 1545, COPY_REFERENCE, 1799, COPY_REFERENCE, 1800,
                                           COPY_REFERENCE, 3584, COPY_REFERENCE});
    add_copy_group("a copy first, after 8 pages of 1", ones, '{COPY_REFERENCE, 1545, 1799, 1800, 3584,
                                                               COPY_REFERENCE});
  endtask

  // RUN
  task automatic run_test();
    longint ends [$];
    longint cost;
    int     next_beat;
    int     most;
    int     most_page;
    longint reference [string];
    string  shape;
    string  fault;

    if (test_name != "starts") begin
      fail($sformatf("unknown test %s", test_name));
      $display("BENCH FAIL %s: %0d failures", test_name, fail_count);
      $finish;
    end
    build_stream();
    rst_n = 1'b0;
    repeat (RESET_CYCLES) @(posedge clk);
    #(DRIVE_SKEW_NS);
    rst_n = 1'b1;
    load_tables();
    out_ready = 1'b1;
    repeat (8) @(posedge clk);
    #(DRIVE_SKEW_NS);

    next_beat = 0;
    while (ends.size() < page_literals.size() && cycle < RUN_LIMIT) begin
      @(posedge clk);
      #(DRIVE_SKEW_NS);
      if (out_valid === 1'b1) begin
        fault = expect_take(0, out_data);
        if (fault != "")
          fail(fault);
        if (out_data[63:62] != KIND_MATCH)
          ends.push_back(cycle);
      end
      if (next_beat < link.size()) begin
        in_valid = 1'b1;
        in_data = link[next_beat][63:0];
        in_last = link[next_beat][64];
        if (in_ready === 1'b1)
          next_beat++;
      end else begin
        in_valid = 1'b0;
        in_data = '0;
        in_last = 1'b0;
      end
    end
    in_valid = 1'b0;
    if (ends.size() < page_literals.size())
      fail($sformatf("%0d of %0d page-end records after %0d cycles", ends.size(), page_literals.size(), RUN_LIMIT));

    // Each page's cost runs from the page-end record before it to its own. A copy page's
    // cost beyond its last run's literals is held to the most that a copy page of the same
    // group with no extension costs, so an extension inside a page must cost nothing.
    reference.delete();
    for (int page = 1; page < ends.size(); page++) begin
      if (page_copy[page] && page_literals[page] == COPY_REFERENCE) begin
        cost = ends[page] - ends[page - 1] - COPY_REFERENCE;
        if (!reference.exists(page_group[page]) || cost > reference[page_group[page]])
          reference[page_group[page]] = cost;
      end
    end
    most = -1;
    most_page = -1;
    for (int page = 1; page < ends.size(); page++) begin
      if (!page_judged[page])
        continue;
      cost = ends[page] - ends[page - 1];
      shape = page_copy[page] ? " after one literal and a copy of 4" : "";
      if (page_shown[page])
        $display("FIGURE %s: %0d literals%s cost %0d cycles, %0d more", page_group[page], page_literals[page],
                 shape, cost, cost - page_literals[page]);
      if (page_copy[page]) begin
        if (cost - page_literals[page] > reference[page_group[page]])
          fail($sformatf("page %h, %s: one literal, a copy of 4 and %0d literals cost %0d cycles, above %0d + %0d",
                         16'hA000 | 16'(page), page_group[page], page_literals[page], cost, page_literals[page],
                         reference[page_group[page]]));
        continue;
      end
      if (cost - page_literals[page] > most) begin
        most = int'(cost - page_literals[page]);
        most_page = page;
      end
      if (cost > page_literals[page] + START_LIMIT)
        fail($sformatf("page %h, %s: %0d literals cost %0d cycles, above %0d + %0d", 16'hA000 | 16'(page),
                       page_group[page], page_literals[page], cost, page_literals[page], START_LIMIT));
    end
    if (most_page >= 0)
      $display("FIGURE most cycles beyond one a literal: %0d, page %h, %s, %0d literals", most,
               16'hA000 | 16'(most_page), page_group[most_page], page_literals[most_page]);

    repeat (DRAIN_CYCLES) @(posedge clk);
    #(DRIVE_SKEW_NS);
    if (expect_left(0) != 0)
      fail($sformatf("%0d records never arrived, next %s", expect_left(0), record_text(expect_head(0))));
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

// Lane table stores whose fourth word meets a page's end entry in the class stage.
`timescale 1ns/1ps

module rgx_end_write_tb;

  import rgx_tb_pkg::*;

  // BENCH LIMITS
  localparam real DRIVE_SKEW_NS = 0.1;
  localparam int  RESET_CYCLES  = 34;
  localparam int  PAGE_LIMIT    = 2000;    // cycles a page may stay open before the run stops
  localparam int  IDLE_LIMIT    = 200;     // cycles for sts_idle after a page-end record
  localparam int  PAGE_GAP      = 8;
  localparam int  DRAIN_CYCLES  = 50;

  localparam bit [2:0] K_STEP = 3'd1;

  // BYTES AND STATES
  // a leads from state 0 to 1 and c from 1 to the stored state, so "ac" enters it. No other row
  // holds the stored state. Its own row leads only to the accepting states 3 to 7, whose rows lead
  // back to 0, and rows 0 and 1 lead only to states 0 to 2. A store that reaches another row, or
  // keeps another row's half, therefore changes what the probes find.
  localparam bit [7:0] BYTE_Q = 8'h71;   // class 0
  localparam bit [7:0] BYTE_A = 8'h61;   // class 1
  localparam bit [7:0] BYTE_B = 8'h62;   // class 2
  localparam bit [7:0] BYTE_C = 8'h63;   // class 3
  localparam bit [7:0] BYTE_Z = 8'h7A;   // class 17
  localparam bit [7:0] BYTE_Y = 8'h79;   // class 18
  localparam int       STORED = 2;
  localparam int       FIRST_ACCEPTING = 3;
  localparam int       LAST_ACCEPTING  = 7;

  // RUN SETTINGS
  string       test_name = "end_write";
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

  task automatic next_cycle();
    @(posedge clk);
    #(DRIVE_SKEW_NS);
  endtask

  // SEARCH TABLES
  function automatic void set_target(input int state, input int byte_class, input int target);
    table_image[8 * state + byte_class / 4][8 * (byte_class % 4) +: 8] = 8'(target);
  endfunction

  function automatic int accepting_target();
    return random_range(FIRST_ACCEPTING, LAST_ACCEPTING);
  endfunction

  function automatic void build_tables();
    bit [7:0] bytes [6] = '{BYTE_Q, BYTE_A, BYTE_B, BYTE_C, BYTE_Z, BYTE_Y};
    int       classes [6] = '{0, 1, 2, 3, 17, 18};

    table_clear();
    foreach (bytes[index])
      table_image[CLASS_BASE + bytes[index] / 4][8 * (bytes[index] % 4) +: 8] = 8'(classes[index]);
    set_target(0, 1, 1);
    set_target(0, 17, 1);
    set_target(1, 1, 1);
    set_target(1, 3, STORED);
    for (int byte_class = 0; byte_class < 32; byte_class++)
      set_target(STORED, byte_class, accepting_target());
    for (int state = FIRST_ACCEPTING; state <= LAST_ACCEPTING; state++)
      table_image[ACCEPT_BASE][state] = 1'b1;
  endfunction

  task automatic write_word(input int address, input bit [31:0] data);
    tbl_valid = 1'b1;
    tbl_addr = 13'(address);
    tbl_data = data;
    next_cycle();
    tbl_valid = 1'b0;
  endtask

  task automatic load_tables();
    for (int address = 0; address < TABLE_WORDS; address++)
      write_word(address, table_image[address]);
  endtask

  // PAGES
  // A page of eight b and a copy of 16 at offset 1 ends with a token of its own, and a
  // descriptor-only page is its own end. A page whose second copy has offset 0 ends in an
  // error. None of the three takes a step in the entry that ends it.
  typedef enum {END_COPY, END_EMPTY, END_ERROR} ending_t;

  function automatic string ending_name(input ending_t ending);
    case (ending)
      END_COPY:  return "copy";
      END_EMPTY: return "empty";
      default:   return "error";
    endcase
  endfunction

  function automatic bit [63:0] error_record(input bit [15:0] tag, input int position, input int code);
    bit [63:0] record;
    record = '0;
    record[15:0] = tag;
    record[18:16] = code[2:0];
    record[32:20] = position[12:0];
    record[63:62] = KIND_ERROR;
    return record;
  endfunction

  function automatic void ending_page(input ending_t ending, input bit [15:0] tag, ref bit [7:0] body [$],
                                      ref bit [63:0] records [$]);
    bit [7:0] text [$];

    body.delete();
    records.delete();
    if (ending == END_EMPTY) begin
      records.push_back(end_record(tag, 0));
      return;
    end
    body.push_back(8'h8C);
    repeat (8) begin
      body.push_back(BYTE_B);
      text.push_back(BYTE_B);
    end
    body.push_back(8'h01);
    body.push_back(8'h00);
    repeat (16)
      text.push_back(BYTE_B);
    body.push_back(8'h00);
    if (ending == END_ERROR) begin
      body.push_back(8'h00);
      body.push_back(8'h00);
      search_text(tag, text, records);
      void'(records.pop_back());
      records.push_back(error_record(tag, text.size(), 1));
    end else begin
      search_text(tag, text, records);
    end
  endfunction

  // One group a probed byte: "ac", the byte and five b, so each group's record holds the stored
  // row's target of that byte.
  function automatic void probe_page(input bit [15:0] tag, ref bit [7:0] body [$], ref bit [63:0] records [$]);
    bit [7:0] probes [6] = '{BYTE_Q, BYTE_A, BYTE_B, BYTE_C, BYTE_Z, BYTE_Y};
    bit [7:0] text [$];

    records.delete();
    foreach (probes[index]) begin
      text.push_back(BYTE_A);
      text.push_back(BYTE_C);
      text.push_back(probes[index]);
      repeat (5)
        text.push_back(BYTE_B);
    end
    literal_page(text, body);
    search_text(tag, text, records);
  endfunction

  // Feeds one page with out_ready high and checks its records. With a store pending, the
  // fourth word is driven in the cycle that the page's last entry stands in the select stage,
  // so that its row write meets that entry in the class stage, and the meeting is checked.
  task automatic run_page(input string context_text, input bit [15:0] tag, input bit [7:0] body [$],
                          input bit [63:0] records [$], input bit store, input int address,
                          input bit [31:0] data);
    bit [67:0] link [$];
    string     fault;
    int        next_beat;
    longint    last;
    longint    opened;
    longint    stored;

    link_beats(tag, body, link);
    fault = expect_page(0, body, body.size(), records);
    if (fault != "") begin
      fail(fault);
      return;
    end

    next_beat = 0;
    last = -1;
    stored = -1;
    opened = cycle;
    while (last < 0 && cycle - opened < PAGE_LIMIT) begin
      next_cycle();
      tbl_valid = 1'b0;
      if (stored >= 0 && cycle == stored + 1) begin
        if (dut.u_dfa.row_write !== 1'b1 || dut.c_valid !== 1'b1 || dut.c_last !== 1'b1 || dut.c_kind === K_STEP)
          fail($sformatf("%s: the row write of the fourth word at %h found c_valid %b, c_kind %0d, c_last %b",
                         context_text, address, dut.c_valid, dut.c_kind, dut.c_last));
      end
      if (store && stored < 0 && dut.b_valid === 1'b1 && dut.b_last === 1'b1 && dut.b_kind !== K_STEP) begin
        tbl_valid = 1'b1;
        tbl_addr = 13'(address);
        tbl_data = data;
        stored = cycle;
      end
      if (out_valid === 1'b1) begin
        fault = expect_take(0, out_data);
        if (fault != "")
          fail($sformatf("%s: %s", context_text, fault));
        if (out_data[63:62] != KIND_MATCH)
          last = cycle;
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
    tbl_valid = 1'b0;

    if (last < 0)
      fail($sformatf("%s: no page-end record %0d cycles after page %h was opened, %0d of %0d beats taken",
                     context_text, PAGE_LIMIT, tag, next_beat, link.size()));
    if (store && stored < 0)
      fail($sformatf("%s: page %h never had an end entry without a step in the select stage", context_text, tag));

    // A page that failed leaves its own records behind, not the next page's.
    if (expect_left(0) != 0)
      fail($sformatf("%s: %0d records never arrived, next %s", context_text, expect_left(0),
                     record_text(expect_head(0))));
    expect_clear(0);

    opened = cycle;
    while (sts_idle !== 1'b1 && cycle - opened < IDLE_LIMIT)
      next_cycle();
    if (sts_idle !== 1'b1)
      fail($sformatf("%s: sts_idle is %b %0d cycles after the page-end record of page %h", context_text, sts_idle,
                     IDLE_LIMIT, tag));
    repeat (PAGE_GAP) next_cycle();
  endtask

  // ROUNDS
  // Each round stores one half of the stored state's row with new targets, every one of them
  // different from the old, and its fourth word meets the end of one page. Words 0 to 2 go in
  // while the lane is idle. Probe pages then read every probed class of both halves.
  int page_number = 0;

  task automatic run_round(input int round, input ending_t ending, input int half);
    bit [7:0]  body [$];
    bit [63:0] records [$];
    bit [31:0] words [4];
    string     context_text;
    string     half_name;
    int        base;
    int        target;

    base = 8 * STORED + 4 * half;
    for (int word = 0; word < 4; word++) begin
      words[word] = table_image[base + word];
      for (int entry = 0; entry < 4; entry++) begin
        do
          target = accepting_target();
        while (target == int'(words[word][8 * entry +: 8]));
        words[word][8 * entry +: 8] = 8'(target);
      end
    end
    half_name = "low";
    if (half == 1)
      half_name = "high";
    context_text = $sformatf("round %0d (%s end, %s half)", round, ending_name(ending), half_name);
    note($sformatf("%s: words %h to %h, %h %h %h %h", context_text, base, base + 3, words[0], words[1],
                   words[2], words[3]));

    for (int word = 0; word < 3; word++)
      write_word(base + word, words[word]);
    repeat (PAGE_GAP) next_cycle();

    page_number++;
    ending_page(ending, 16'hE000 | 16'(page_number), body, records);
    run_page({context_text, ", page"}, 16'hE000 | 16'(page_number), body, records, 1'b1, base + 3, words[3]);
    for (int word = 0; word < 4; word++)
      table_image[base + word] = words[word];

    page_number++;
    probe_page(16'hE000 | 16'(page_number), body, records);
    run_page({context_text, ", probe"}, 16'hE000 | 16'(page_number), body, records, 1'b0, 0, '0);
  endtask

  // RUN
  task automatic run_test();
    ending_t endings [3] = '{END_COPY, END_EMPTY, END_ERROR};
    int      round;

    if (test_name != "end_write") begin
      fail($sformatf("unknown test %s", test_name));
      $display("BENCH FAIL %s: %0d failures", test_name, fail_count);
      $finish;
    end
    build_tables();
    rst_n = 1'b0;
    repeat (RESET_CYCLES) @(posedge clk);
    #(DRIVE_SKEW_NS);
    rst_n = 1'b1;
    load_tables();
    out_ready = 1'b1;
    repeat (PAGE_GAP) next_cycle();

    round = 0;
    for (int pass = 0; pass < 2; pass++) begin
      foreach (endings[index]) begin
        for (int half = 0; half < 2; half++) begin
          round++;
          run_round(round, endings[index], half);
        end
      end
    end

    repeat (DRAIN_CYCLES) next_cycle();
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

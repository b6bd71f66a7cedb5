// Lane pages and table loads with each macro clock pin's edges checked against its accesses.
`timescale 1ns/1ps

module rgx_macro_clock_tb;

  import rgx_tb_pkg::*;

  // BENCH LIMITS
  localparam real DRIVE_SKEW_NS = 0.1;
  localparam int  RESET_CYCLES  = 32;
  localparam int  STALL_LIMIT   = 20000;   // cycles without a beat or record before the run stops
  localparam int  IDLE_LIMIT    = 200;
  localparam int  DRAIN_CYCLES  = 20;
  localparam int  FAIL_LINES    = 40;
  localparam int  COPY_PAGES    = 6;
  localparam int  SEQUENCES     = 8;       // literal runs and copies a copy page

  // RUN SETTINGS
  string       test_name = "macro_clocks";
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
  bit finishing = 1'b0;

  function automatic void fail(input string message);
    fail_count++;
    if (fail_count <= FAIL_LINES)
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

  // TRAFFIC STATE
  bit [67:0] beats [$];
  int        next_beat = 0;
  bit        feeding = 1'b0;
  bit        started = 1'b0;
  bit        stalling = 1'b0;
  int        ready_percent = 100;
  int        ready_run = 0;
  longint    records_checked = 0;
  longint    last_progress = 0;

  // PER-CYCLE WORK
  task automatic run_cycles();
    forever begin
      @(posedge clk);
      #(DRIVE_SKEW_NS);
      if (started) begin
        drive_output();
        drive_input();
      end
    end
  endtask

  // Runs of 16 to 200 cycles, each with its own chance of out_ready.
  function automatic bit choose_ready();
    if (!stalling)
      return 1'b1;
    if (ready_run == 0) begin
      ready_run = random_range(16, 200);
      case (random_below(5))
        0: ready_percent = 0;
        1: ready_percent = 10;
        2: ready_percent = 50;
        3: ready_percent = 90;
        default: ready_percent = 100;
      endcase
    end
    ready_run--;
    return random_chance(ready_percent);
  endfunction

  function automatic void drive_output();
    bit    ready;
    string fault;
    ready = choose_ready();
    out_ready = ready;
    if (out_valid !== 1'b1 || !ready)
      return;
    last_progress = cycle;
    records_checked++;
    if ($isunknown(out_data)) begin
      fail($sformatf("record %0d has unknown bits: %h", records_checked - 1, out_data));
      return;
    end
    fault = expect_take(0, out_data);
    if (fault != "")
      fail(fault);
  endfunction

  function automatic void drive_input();
    bit [67:0] beat;
    if (!feeding || next_beat >= beats.size() || random_chance(10)) begin
      in_valid = 1'b0;
      in_data = random_next();
      in_last = 1'(random_next());
      return;
    end
    beat = beats[next_beat];
    in_valid = 1'b1;
    in_data = beat[63:0];
    in_last = beat[64];
    if (in_ready !== 1'b1)
      return;
    next_beat++;
    last_progress = cycle;
  endfunction

  // TABLE LOAD
  // Every word in order, with random idle cycles between them. The lane must be idle.
  bit [35:0] table_file [0:TABLE_WORDS-1];

  task automatic load_tables(input string path, input int idle_percent);
    for (int address = 0; address < TABLE_WORDS; address++)
      table_file[address] = 36'hF_0000_0000;
    $readmemh(path, table_file);
    for (int address = 0; address < TABLE_WORDS; address++) begin
      if (table_file[address][35:32] != 0) begin
        fail($sformatf("%s has no word for address %h", path, address));
        return;
      end
      table_image[address] = table_file[address][31:0];
    end
    note($sformatf("loading %s", path));

    for (int address = 0; address < TABLE_WORDS; address++) begin
      while (random_chance(idle_percent)) begin
        tbl_valid = 1'b0;
        tbl_addr = 13'(random_next());
        tbl_data = 32'(random_next());
        @(posedge clk);
        #(DRIVE_SKEW_NS);
      end
      tbl_valid = 1'b1;
      tbl_addr = 13'(address);
      tbl_data = table_image[address];
      @(posedge clk);
      #(DRIVE_SKEW_NS);
    end
    tbl_valid = 1'b0;
    tbl_addr = 13'(random_next());
    tbl_data = 32'(random_next());
  endtask

  // CLASS-MAP REWRITES
  // The top refuses table writes against a running search, so a lane never meets a
  // class-map write with a step in flight in normal use. This run writes class-map words
  // with the values they already hold while pages run, which leaves the search as it is
  // and lets the lane's rule for a step issued in such a cycle be counted.
  bit rewriting = 1'b0;
  bit rewriting_run = 1'b0;

  task automatic rewrite_classes();
    int word;
    while (rewriting) begin
      repeat (random_range(1, 8)) begin
        word = random_below(64);
        tbl_valid = 1'b1;
        tbl_addr = 13'(CLASS_BASE + word);
        tbl_data = table_image[CLASS_BASE + word];
        @(posedge clk);
        #(DRIVE_SKEW_NS);
      end
      tbl_valid = 1'b0;
      tbl_addr = 13'(random_next());
      tbl_data = 32'(random_next());
      repeat (random_range(0, 12)) begin
        @(posedge clk);
        #(DRIVE_SKEW_NS);
      end
    end
  endtask

  // PAGE BUILDING
  int copy_offsets [] = '{1, 2, 3, 4, 5, 7, 8, 9, 12, 15, 16, 17, 23, 24, 31, 33, 64, 100, 255,
                          256, 700};
  int copy_lengths [] = '{4, 5, 6, 7, 8, 9, 11, 15, 16, 18, 19, 20, 23, 33, 64, 100, 270};

  function automatic void add_length(ref bit [7:0] body [$], input int rest);
    while (rest >= 255) begin
      body.push_back(8'hFF);
      rest -= 255;
    end
    body.push_back(8'(rest));
  endfunction

  // One token, its literals and, with a length of 4 or more, its copy.
  function automatic void add_sequence(ref bit [7:0] body [$], input bit [7:0] literals [$],
                                       input int offset, input int length);
    body.push_back(8'(((literals.size() < 15 ? literals.size() : 15) << 4)
                      | (length < 19 ? (length < 4 ? 0 : length - 4) : 15)));
    if (literals.size() >= 15)
      add_length(body, literals.size() - 15);
    foreach (literals[index])
      body.push_back(literals[index]);
    if (length < 4)
      return;
    body.push_back(8'(offset));
    body.push_back(8'(offset >> 8));
    if (length >= 19)
      add_length(body, length - 19);
  endfunction

  function automatic void random_bytes(input int count, ref bit [7:0] bytes [$]);
    bytes.delete();
    repeat (count)
      bytes.push_back(8'(random_next()));
  endfunction

  // Queues a page and its records, searched by the bench with the table image.
  function automatic void add_page(input bit [15:0] tag, input bit [7:0] body [$]);
    bit [7:0]  text [$];
    int        source [$];
    bit        literal [$];
    bit [67:0] link [$];
    bit [63:0] records [$];
    string     fault;
    decode_page(body, body.size(), text, source, literal);
    search_text(tag, text, records);
    fault = expect_page(0, body, body.size(), records);
    if (fault != "") begin
      fail(fault);
      return;
    end
    link_beats(tag, body, link);
    foreach (link[index])
      beats.push_back(link[index]);
  endfunction

  // A literal page, then pages of literal runs and copies, which walk through the
  // offsets and lengths above. An offset beyond the text so far is cut to the text.
  function automatic void add_pages(input bit [15:0] base);
    bit [7:0] body [$];
    bit [7:0] literals [$];
    int       produced;
    int       offset;
    int       length;
    int       pick;

    random_bytes(300, literals);
    body.delete();
    add_sequence(body, literals, 0, 0);
    add_page(base, body);

    for (int page = 0; page < COPY_PAGES; page++) begin
      body.delete();
      produced = 0;
      for (int sequence_index = 0; sequence_index < SEQUENCES; sequence_index++) begin
        pick = page * SEQUENCES + sequence_index;
        random_bytes(sequence_index == 0 ? random_range(1, 20) : random_range(0, 20), literals);
        produced += literals.size();
        offset = copy_offsets[pick % copy_offsets.size()];
        if (offset > produced)
          offset = produced;
        length = copy_lengths[(3 * pick + page) % copy_lengths.size()];
        add_sequence(body, literals, offset, length);
        produced += length;
      end
      random_bytes(random_range(1, 12), literals);
      add_sequence(body, literals, 0, 0);
      add_page(base + 16'(page + 1), body);
    end
  endfunction

  // Feeds every queued page under random out_ready stalls and waits for its records.
  task automatic run_pages();
    feeding = 1'b1;
    stalling = 1'b1;
    last_progress = cycle;
    while ((next_beat < beats.size() || expect_left(0) > 0) && fail_count == 0) begin
      @(posedge clk);
      if (cycle - last_progress > STALL_LIMIT) begin
        fail($sformatf("no beat or record moved for %0d cycles: beat %0d of %0d, %0d records checked, next expected %s",
                       STALL_LIMIT, next_beat, beats.size(), records_checked, record_text(expect_head(0))));
      end
    end
    feeding = 1'b0;
    stalling = 1'b0;
  endtask

  task automatic wait_idle();
    int waited;
    waited = 0;
    while (sts_idle !== 1'b1 && waited < IDLE_LIMIT) begin
      @(posedge clk);
      waited++;
    end
    if (sts_idle !== 1'b1)
      fail($sformatf("sts_idle is %b %0d cycles after the last record", sts_idle, IDLE_LIMIT));
    @(posedge clk);
    #(DRIVE_SKEW_NS);
  endtask

  // CLOCK PIN CHECK
  // Each macro clock pin must see exactly one rising edge for each clk edge that ends a
  // cycle with an access on its port. The probe finds register file accesses from the
  // copy steps and windows issued and the words in the write stage, and table accesses
  // from the steps in the select stage and the table writes, never from the enables.
  function automatic void check_pin(input string pin, input longint edges, input longint accesses,
                                    input string detail);
    $display("PIN %s: %0d edges, %0d predicted%s", pin, edges, accesses, detail);
    if (edges != accesses)
      fail($sformatf("%s: %0d rising edges, %0d predicted%s", pin, edges, accesses, detail));
  endfunction

  function automatic void check_clocks();
    string pin;
    string bank;
    string detail;
    int    index;
    for (int port = 0; port < 8; port++) begin
      index = port % 4;
      if (port < 4)
        bank = $sformatf("g_bank[%0d].u_history", index);
      else
        bank = $sformatf("g_bank[%0d].u_state", index);
      detail = $sformatf(" (copy steps %0d, windows %0d)", dut.u_macro_activity.step_reads[index],
                         dut.u_macro_activity.window_reads[index]);
      check_pin({bank, ".u_macro.rclk"}, dut.u_macro_activity.read_edges[port],
                dut.u_macro_activity.read_cycles[index], detail);
      detail = $sformatf(" (steps %0d, windows %0d)", dut.u_macro_activity.step_writes[index],
                         dut.u_macro_activity.window_writes[index]);
      check_pin({bank, ".u_macro.wclk"}, dut.u_macro_activity.write_edges[port],
                dut.u_macro_activity.write_cycles[index], detail);
      if (dut.u_macro_activity.step_reads[index] == 0 || dut.u_macro_activity.window_reads[index] == 0
          || dut.u_macro_activity.step_writes[index] == 0 || dut.u_macro_activity.window_writes[index] == 0)
        fail($sformatf("%s missed a copy step or window read, or a step or window write", bank));
    end
    for (int half = 0; half < 2; half++) begin
      pin = $sformatf("g_table[%0d].u_table.u_macro.clk", half);
      detail = $sformatf(" (literal steps %0d, copy steps %0d, steps issued with a class-map write %0d, row writes %0d)",
                         dut.u_macro_activity.literal_reads[half], dut.u_macro_activity.copy_reads[half],
                         dut.u_macro_activity.class_write_reads[half], dut.u_macro_activity.table_writes[half]);
      check_pin(pin, dut.u_macro_activity.table_edges[half], dut.u_macro_activity.table_cycles[half],
                detail);
      if (dut.u_macro_activity.literal_reads[half] == 0 || dut.u_macro_activity.copy_reads[half] == 0
          || dut.u_macro_activity.table_writes[half] == 0)
        fail($sformatf("g_table[%0d] missed a literal step, a copy step or a row write", half));
      if (rewriting_run && dut.u_macro_activity.class_write_reads[half] == 0)
        fail($sformatf("g_table[%0d] met no step issued with a class-map write", half));
    end
    $display("PIN %0d clk cycles", dut.u_macro_activity.cycles);
  endfunction

  // RUN
  task automatic run_test();
    if (test_name != "macro_clocks" && test_name != "map_writes") begin
      fail($sformatf("unknown test %s", test_name));
      finish_run();
    end
    rewriting_run = test_name == "map_writes";

    rst_n = 1'b0;
    repeat (RESET_CYCLES) @(posedge clk);
    #(DRIVE_SKEW_NS);
    rst_n = 1'b1;
    started = 1'b1;

    // First table set, every class in use
    load_tables("tests/cases/tables/tables.hex", 10);
    add_pages(16'hA000);
    run_pages();
    wait_idle();

    // Second table set over the first, and the same traffic again
    load_tables("tests/cases/tables/tables2.hex", 10);
    add_pages(16'hB000);
    if (rewriting_run) begin
      rewriting = 1'b1;
      fork
        rewrite_classes();
      join_none
    end
    run_pages();
    rewriting = 1'b0;
    wait_idle();

    repeat (DRAIN_CYCLES) @(posedge clk);
    #(DRIVE_SKEW_NS);
    if (expect_left(0) != 0)
      fail($sformatf("%0d records or pages never arrived, next %s", expect_left(0), record_text(expect_head(0))));
    if (out_valid !== 1'b0)
      fail($sformatf("out_valid is %b after the last page-end record", out_valid));
    note($sformatf("%s seed %0d: %0d of %0d beats sent, %0d records checked", test_name, seed,
                   next_beat, beats.size(), records_checked));
    if (next_beat == 0 || records_checked == 0)
      fail("the run moved no link beat or no record");
    check_clocks();
    finish_run();
  endtask

  task automatic finish_run();
    if (finishing)
      return;
    finishing = 1'b1;
    if (fail_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %s: %0d failures", test_name, fail_count);
    $finish;
  endtask

  task automatic run_watchdog();
    forever begin
      @(posedge clk);
      if (fail_count > 0) begin
        repeat (32) @(posedge clk);
        finish_run();
      end
    end
  endtask

  // START
  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", period_ns));
    random_seed(seed);
    table_clear();
    expect_clear(0);
    note($sformatf("test %s seed %0d clk period %0.4f ns", test_name, seed, period_ns));
    fork
      run_clk();
      run_cycles();
      run_watchdog();
      run_test();
    join_none
  end

endmodule

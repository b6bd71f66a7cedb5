// Pages of random literals on all eight lanes at once, timed for the block's text rate.
`timescale 1ns/1ps

module rgx_incompressible_tb;

  import rgx_tb_pkg::*;

  // REGISTER MAP
  localparam bit [11:0] REG_CTRL      = 12'h000;
  localparam bit [11:0] REG_STATUS    = 12'h004;
  localparam bit [11:0] REG_TBL_ADDR  = 12'h008;
  localparam bit [11:0] REG_TBL_DATA  = 12'h00C;
  localparam bit [11:0] REG_PAGES     = 12'h010;
  localparam bit [11:0] REG_ERRORS    = 12'h014;
  localparam bit [11:0] REG_ID        = 12'h018;
  localparam bit [11:0] REG_ERR_LANES = 12'h01C;
  localparam bit [31:0] DESIGN_ID     = 32'h5247_5804;
  localparam bit [31:0] ALL_IDLE      = 32'h0000_01FF;

  // BENCH LIMITS
  localparam real    DRIVE_SKEW_NS     = 0.1;
  localparam real    RESET_SKEW_NS     = 0.3;
  localparam real    APB_SKEW_NS       = 1.0;
  localparam int     MAIN_RESET_CYCLES = 34;       // the longer minimum of the two grades
  localparam int     APB_RESET_CYCLES  = 4;
  localparam int     APB_WAIT_LIMIT    = 300;      // apb_clk cycles for one access
  localparam int     STATUS_POLLS      = 200;
  localparam int     STALL_LIMIT       = 20000;    // clk cycles with no beat or record moved while work is left
  localparam longint CYCLE_LIMIT       = 1_000_000;

  // TRAFFIC
  localparam int     LANES          = 8;
  localparam int     PAGES_PER_LANE = 8;
  localparam int     PAGE_TEXT      = 4096;
  localparam int     PAGE_BEATS     = 259;       // descriptor and 4,114 compressed bytes
  localparam int     PAGE_CYCLES    = 4096;      // a lane's share of 8 bytes a cycle
  localparam real    BLOCK_BYTES    = 8.0;       // 6.8 GB/s at 850 MHz

  // SEARCH TABLES
  // Bytes 00 to 0F lead to state 1 and bytes 10 to 1F from state 1 to state 2, which
  // accepts: about 16 accepting positions on a page of random bytes.
  localparam bit [7:0] LOW_LAST   = 8'h0F;
  localparam bit [7:0] HIGH_LAST  = 8'h1F;

  // RUN SETTINGS
  string       test_name = "incompressible";
  int unsigned seed = 1;
  real         period_ns = 1.1765;

  // CLOCKS
  real     apb_period_ns = 10.0;
  real     apb_phase_ns = 0.0;
  logic    clk = 1'b0;
  logic    apb_clk = 1'b0;
  longint  cycle = 0;

  // DUT PORTS
  logic         rst_n = 1'b0;
  logic         apb_rst_n = 1'b0;
  logic         page_valid = 1'b0;
  logic [7:0]   page_ready;
  logic [2:0]   page_lane = '0;
  logic [127:0] page_data = '0;
  logic         page_last = 1'b0;
  logic         match_valid;
  logic         match_ready = 1'b1;
  logic [63:0]  match_data;
  logic         apb_psel = 1'b0;
  logic         apb_penable = 1'b0;
  logic         apb_pwrite = 1'b0;
  logic [11:0]  apb_paddr = '0;
  logic [31:0]  apb_pwdata = '0;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic [255:0] ft_out_data;
  logic         ft_out_valid;
  logic [22:0]  scan_out;

  rgx_top dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .apb_clk      (apb_clk),
    .apb_rst_n    (apb_rst_n),
    .page_valid   (page_valid),
    .page_ready   (page_ready),
    .page_lane    (page_lane),
    .page_data    (page_data),
    .page_last    (page_last),
    .match_valid  (match_valid),
    .match_ready  (match_ready),
    .match_data   (match_data),
    .apb_psel     (apb_psel),
    .apb_penable  (apb_penable),
    .apb_pwrite   (apb_pwrite),
    .apb_paddr    (apb_paddr),
    .apb_pwdata   (apb_pwdata),
    .apb_prdata   (apb_prdata),
    .apb_pready   (apb_pready),
    .apb_pslverr  (apb_pslverr),
    .ft_in_valid  (1'b0),
    .ft_in_data   (256'h0),
    .ft_out_valid (ft_out_valid),
    .ft_out_data  (ft_out_data),
    .scan_en      (1'b0),
    .test_mode    (1'b0),
    .scan_in      (23'h0),
    .scan_out     (scan_out)
  );

  // LANE PAGE ENDS
  // Pages are timed where their page-end records leave the lanes. At the block output the
  // merger's round-robin moves a record by up to a few cycles, which would blur a lane that
  // ends a page every 4,096 cycles exactly.
  logic [7:0] lane_page_done;

  assign lane_page_done = {dut.u_lane7.sts_page_done, dut.u_lane6.sts_page_done, dut.u_lane5.sts_page_done,
                           dut.u_lane4.sts_page_done, dut.u_lane3.sts_page_done, dut.u_lane2.sts_page_done,
                           dut.u_lane1.sts_page_done, dut.u_lane0.sts_page_done};

  // FAILURES
  int fail_count = 0;

  function automatic void fail(input string message);
    fail_count++;
    $display("BENCH FAIL cycle %0d (%0t): %s", cycle, $time, message);
  endfunction

  function automatic void note(input string message);
    $display("cycle %0d (%0t): %s", cycle, $time, message);
  endfunction

  // CLOCK GENERATORS
  task automatic run_clk();
    forever begin
      #(period_ns / 2.0);
      cycle++;
      clk = 1'b1;
      #(period_ns / 2.0);
      clk = 1'b0;
    end
  endtask

  task automatic run_apb_clk();
    #(apb_phase_ns);
    forever begin
      #(apb_period_ns / 2.0);
      apb_clk = 1'b1;
      #(apb_period_ns / 2.0);
      apb_clk = 1'b0;
    end
  endtask

  // PAGES AND RECORDS
  bit [135:0] pending_beats [LANES][$];
  longint     lane_ends [LANES][$];      // cycles of sts_page_done
  longint     output_ends [LANES][$];    // cycles of page-end records at the block output
  int         round_robin = 0;
  longint     last_progress = 0;
  longint     match_count = 0;

  task automatic run_cycles();
    forever begin
      @(posedge clk);
      #(DRIVE_SKEW_NS);
      watch_lanes();
      take_record();
      drive_pages();
    end
  endtask

  function automatic void watch_lanes();
    if (rst_n !== 1'b1)
      return;
    for (int lane = 0; lane < LANES; lane++) begin
      if (lane_page_done[lane] === 1'b1)
        lane_ends[lane].push_back(cycle);
    end
  endfunction

  function automatic void take_record();
    string fault;
    int    lane;
    if (match_valid !== 1'b1)
      return;
    if ($isunknown(match_data)) begin
      fail($sformatf("record with unknown bits: %h", match_data));
      return;
    end
    last_progress = cycle;
    lane = int'(match_data[61:59]);
    if (match_data[63:62] == KIND_MATCH)
      match_count++;
    if (match_data[63:62] == KIND_END)
      output_ends[lane].push_back(cycle);
    fault = expect_take(lane, match_data);
    if (fault != "")
      fail(fault);
  endfunction

  // Every lane with credit is fed in turn, one beat a cycle, as the workload run feeds
  // them. A beat offered while its ready is high is transferred at the next edge.
  function automatic void drive_pages();
    int lane;
    page_valid = 1'b0;
    page_lane = 3'(random_next());
    page_data = {random_next(), random_next()};
    page_last = 1'(random_next());
    if (rst_n !== 1'b1)
      return;
    for (int step = 1; step <= LANES; step++) begin
      lane = (round_robin + step) % LANES;
      if (pending_beats[lane].size() > 0 && page_ready[lane] === 1'b1) begin
        round_robin = lane;
        page_valid = 1'b1;
        page_lane = lane[2:0];
        page_data = pending_beats[lane][0][127:0];
        page_last = pending_beats[lane][0][132];
        void'(pending_beats[lane].pop_front());
        last_progress = cycle;
        return;
      end
    end
  endfunction

  function automatic bit work_left();
    for (int lane = 0; lane < LANES; lane++) begin
      if (pending_beats[lane].size() > 0 || expect_left(lane) > 0)
        return 1'b1;
    end
    return 1'b0;
  endfunction

  function automatic int records_left();
    int count;
    count = 0;
    for (int lane = 0; lane < LANES; lane++)
      count += expect_left(lane);
    return count;
  endfunction

  // APB MASTER
  realtime apb_free_time = -1.0;

  task automatic apb_access(input bit write, input bit [11:0] address, input bit [31:0] write_data,
                            output logic [31:0] read_data, output bit answered, output bit refused);
    int waited;
    if ($realtime != apb_free_time) begin
      @(posedge apb_clk);
      #(APB_SKEW_NS);
    end
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = write ? write_data : 32'(random_next());
    @(posedge apb_clk);
    #(APB_SKEW_NS);
    apb_penable = 1'b1;
    waited = 0;
    answered = 1'b0;
    refused = 1'b0;
    read_data = 'x;
    while (apb_pready !== 1'b1 && waited < APB_WAIT_LIMIT) begin
      @(posedge apb_clk);
      #(APB_SKEW_NS);
      waited++;
    end
    if (apb_pready === 1'b1) begin
      answered = 1'b1;
      refused = apb_pslverr !== 1'b0;
      read_data = apb_prdata;
      @(posedge apb_clk);
      #(APB_SKEW_NS);
    end
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = 12'(random_next());
    apb_free_time = $realtime;
  endtask

  task automatic apb_write(input bit [11:0] address, input bit [31:0] value);
    logic [31:0] unused;
    bit answered;
    bit refused;
    apb_access(1'b1, address, value, unused, answered, refused);
    if (!answered)
      fail($sformatf("APB write to %h not answered in %0d apb_clk cycles", address, APB_WAIT_LIMIT));
    else if (refused)
      fail($sformatf("APB write of %h to %h returned apb_pslverr", value, address));
  endtask

  task automatic apb_expect(input bit [11:0] address, input bit [31:0] value, input string what);
    logic [31:0] actual;
    bit answered;
    bit refused;
    apb_access(1'b0, address, 32'h0, actual, answered, refused);
    if (!answered || refused)
      fail($sformatf("the read of %s was %s", what, answered ? "refused" : "not answered"));
    else if (actual !== value)
      fail($sformatf("%s reads %h, expected %h", what, actual, value));
  endtask

  task automatic wait_status_idle(input string what);
    logic [31:0] value;
    bit answered;
    bit refused;
    for (int poll = 0; poll < STATUS_POLLS; poll++) begin
      apb_access(1'b0, REG_STATUS, 32'h0, value, answered, refused);
      if (answered && !refused && value === ALL_IDLE)
        return;
    end
    fail($sformatf("STATUS still reads %h %s after %0d reads", value, what, STATUS_POLLS));
  endtask

  // START-UP
  task automatic start_up();
    rst_n = 1'b0;
    apb_rst_n = 1'b0;
    repeat (2 * MAIN_RESET_CYCLES) @(posedge clk);
    repeat (2 * APB_RESET_CYCLES) @(posedge apb_clk);
    #(RESET_SKEW_NS);
    apb_rst_n = 1'b1;
    @(posedge clk);
    #(RESET_SKEW_NS);
    rst_n = 1'b1;
    apb_expect(REG_ID, DESIGN_ID, "ID");
    wait_status_idle("after start-up");
  endtask

  // TABLES
  function automatic void build_tables();
    bit [4:0] byte_class;
    table_clear();
    for (int value = 0; value <= HIGH_LAST; value++) begin
      byte_class = value <= LOW_LAST ? 5'd1 : 5'd2;
      table_image[CLASS_BASE + value / 4][8 * (value % 4) +: 8] = 8'(byte_class);
    end
    table_image[8 * 0] = 32'h0000_0100;
    table_image[8 * 1] = 32'h0002_0100;
    table_image[8 * 2] = 32'h0000_0100;
    table_image[ACCEPT_BASE] = 32'h0000_0004;
  endfunction

  // Needed words in ascending order, each row of four whole.
  task automatic load_tables();
    int next_address;
    int words;
    words = table_mark_needed();
    next_address = -1;
    for (int address = 0; address < TABLE_WORDS && fail_count == 0; address++) begin
      if (!table_needed[address])
        continue;
      if (address != next_address)
        apb_write(REG_TBL_ADDR, 32'(address));
      apb_write(REG_TBL_DATA, table_image[address]);
      next_address = address + 1;
    end
    apb_expect(REG_TBL_ADDR, 32'(next_address), "TBL_ADDR after the table load");
    note($sformatf("loaded %0d table words", words));
  endtask

  // PAGES
  // Token F0, sixteen extension bytes FF and one 01 make L = 4,096, then the literals.
  function automatic void queue_pages();
    bit [7:0]   text [$];
    bit [7:0]   body [$];
    bit [63:0]  records [$];
    bit [135:0] beats [$];
    bit [15:0]  tag;
    string      fault;

    for (int page = 0; page < PAGES_PER_LANE; page++) begin
      for (int lane = 0; lane < LANES; lane++) begin
        tag = 16'hE000 | 16'(lane << 8) | 16'(page);
        text.delete();
        repeat (PAGE_TEXT)
          text.push_back(8'(random_next()));
        literal_page(text, body);
        records.delete();
        search_text(tag, text, records);
        foreach (records[index])
          records[index] = with_lane(records[index], lane);
        fault = expect_page(lane, body, body.size(), records);
        if (fault != "")
          fail(fault);
        beats.delete();
        top_beats(lane, tag, body, beats);
        if (beats.size() != PAGE_BEATS)
          fail($sformatf("page %h has %0d beats, expected %0d", tag, beats.size(), PAGE_BEATS));
        foreach (beats[index])
          pending_beats[lane].push_back(beats[index]);
      end
    end
  endfunction

  // STEADY STATE
  // The window runs from the last lane's first page end to the first lane's last page end,
  // so every lane holds a page throughout. Each lane's rate comes from its page ends inside
  // the window, and the block's rate is their sum.
  task automatic judge_rate();
    longint window_start;
    longint window_end;
    longint first;
    longint last;
    longint longest;
    int     intervals;
    real    lane_cycles;
    real    block_bytes;

    for (int lane = 0; lane < LANES; lane++) begin
      if (lane_ends[lane].size() != PAGES_PER_LANE || output_ends[lane].size() != PAGES_PER_LANE) begin
        fail($sformatf("lane %0d ended %0d pages at its port and %0d at the output, expected %0d", lane,
                       lane_ends[lane].size(), output_ends[lane].size(), PAGES_PER_LANE));
        return;
      end
    end
    window_start = lane_ends[0][0];
    window_end = lane_ends[0][PAGES_PER_LANE - 1];
    for (int lane = 1; lane < LANES; lane++) begin
      if (lane_ends[lane][0] > window_start)
        window_start = lane_ends[lane][0];
      if (lane_ends[lane][PAGES_PER_LANE - 1] < window_end)
        window_end = lane_ends[lane][PAGES_PER_LANE - 1];
    end
    $display("FIGURE window cycles %0d to %0d", window_start, window_end);

    block_bytes = 0.0;
    for (int lane = 0; lane < LANES; lane++) begin
      first = -1;
      last = -1;
      intervals = -1;
      longest = 0;
      for (int page = 0; page < PAGES_PER_LANE; page++) begin
        if (page > 0 && lane_ends[lane][page] - lane_ends[lane][page - 1] > longest)
          longest = lane_ends[lane][page] - lane_ends[lane][page - 1];
        if (lane_ends[lane][page] < window_start || lane_ends[lane][page] > window_end)
          continue;
        if (first < 0)
          first = lane_ends[lane][page];
        last = lane_ends[lane][page];
        intervals++;
      end
      if (intervals < 2) begin
        fail($sformatf("lane %0d ended only %0d pages while all eight lanes were busy", lane, intervals + 1));
        return;
      end
      lane_cycles = real'(last - first) / real'(intervals);
      block_bytes += real'(PAGE_TEXT) / lane_cycles;
      $display("FIGURE lane %0d cycles_per_page %0.1f over %0d pages, longest %0d", lane, lane_cycles, intervals,
               longest);
      if (lane_cycles > real'(PAGE_CYCLES))
        fail($sformatf("lane %0d took %0.1f cycles a page over %0d pages while all eight lanes were busy, above %0d",
                       lane, lane_cycles, intervals, PAGE_CYCLES));
    end
    $display("FIGURE block bytes_per_cycle %0.3f", block_bytes);
    if (block_bytes < BLOCK_BYTES)
      fail($sformatf("the block searched %0.3f bytes a cycle while all eight lanes were busy, below %0.1f",
                     block_bytes, BLOCK_BYTES));
  endtask

  // RUN
  task automatic run_incompressible();
    // The pages come first, so that their bytes do not depend on the clock period.
    build_tables();
    queue_pages();
    start_up();
    load_tables();
    apb_write(REG_CTRL, 32'h1);

    last_progress = cycle;
    while (work_left() && fail_count == 0) begin
      @(posedge clk);
      if (cycle - last_progress > STALL_LIMIT)
        fail($sformatf("no page beat or record moved for %0d cycles, %0d records or pages awaited", STALL_LIMIT,
                       records_left()));
    end
    if (fail_count > 0)
      return;
    note($sformatf("%0d pages and %0d match records checked", LANES * PAGES_PER_LANE, match_count));
    judge_rate();

    wait_status_idle("after the pages");
    apb_expect(REG_PAGES, 32'(LANES * PAGES_PER_LANE), "PAGES");
    apb_expect(REG_ERRORS, 32'h0, "ERRORS");
    apb_expect(REG_ERR_LANES, 32'h0, "ERR_LANES");
    if (match_count == 0)
      fail("the pages gave no match record, so no record was judged");
  endtask

  task automatic run_test();
    case (test_name)
      "incompressible": run_incompressible();
      default:          fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  endtask

  task automatic finish_run();
    note($sformatf("%s seed %0d at %0.4f ns: %0d failures", test_name, seed, period_ns, fail_count));
    if (fail_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %s: %0d failures", test_name, fail_count);
    $finish;
  endtask

  task automatic run_watchdog();
    wait (cycle > CYCLE_LIMIT);
    fail($sformatf("watchdog: the run passed %0d clk cycles", CYCLE_LIMIT));
    finish_run();
  endtask

  // START
  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", period_ns));
    random_seed(seed);
    // An odd picosecond keeps every apb_clk edge off the clk edges.
    apb_phase_ns = real'(random_below(1000)) / 100.0 + 0.001;
    for (int lane = 0; lane < LANES; lane++)
      expect_clear(lane);
    note($sformatf("test %s seed %0d clk period %0.4f ns", test_name, seed, period_ns));
    fork
      run_clk();
      run_apb_clk();
      run_cycles();
      run_watchdog();
      run_test();
    join_none
  end

endmodule

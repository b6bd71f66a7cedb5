// Table loads and search starts at the top, with the release 4.0 lane's table stores timed at every lane.
`timescale 1ns/1ps

module rgx_table256_top_tb;

  import rgx_tb_pkg::*;

  // REGISTER MAP
  localparam bit [11:0] REG_CTRL      = 12'h000;
  localparam bit [11:0] REG_STATUS    = 12'h004;
  localparam bit [11:0] REG_TBL_ADDR  = 12'h008;
  localparam bit [11:0] REG_TBL_DATA  = 12'h00C;
  localparam bit [11:0] REG_ID        = 12'h018;
  localparam bit [31:0] DESIGN_ID     = 32'h5247_5804;
  localparam bit [31:0] ALL_IDLE      = 32'h0000_01FF;

  // BENCH LIMITS
  localparam real    DRIVE_SKEW_NS     = 0.1;
  localparam real    RESET_SKEW_NS     = 0.3;
  localparam real    APB_SKEW_NS       = 1.0;
  localparam int     MAIN_RESET_CYCLES = 34;
  localparam int     APB_RESET_CYCLES  = 4;
  localparam int     APB_WAIT_LIMIT    = 300;
  localparam int     STATUS_POLLS      = 200;
  localparam int     SEARCH_LIMIT      = 20000;
  localparam longint CYCLE_LIMIT       = 2_000_000;
  localparam int     ROUNDS            = 3;
  localparam int     HALF_STATES       = 32;   // states with one half rewritten in a round
  localparam int     STATES            = 64;   // rows loaded, all that the search can reach
  localparam bit [31:0] STATE_MASK     = 32'h3F3F_3F3F;

  // OUTCOMES OF AN APB ACCESS
  localparam int APB_OKAY    = 0;
  localparam int APB_ERROR   = 1;
  localparam int APB_TIMEOUT = 3;

  // RUN SETTINGS
  string       test_name = "spacing";
  int unsigned seed = 1;
  real         period_ns = 1.1765;

  // CLOCKS
  // apb_clk at 10 ns, as in every bench, which is its fastest against clk.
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

  // FAILURES
  int fail_count = 0;
  bit finishing = 1'b0;

  function automatic void fail(input string message);
    fail_count++;
    if (fail_count <= 40)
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
  bit [135:0] pending_beats [8][$];
  longint     records_taken = 0;
  int         round_robin = 0;

  task automatic run_cycles();
    forever begin
      @(posedge clk);
      #(DRIVE_SKEW_NS);
      take_record();
      drive_pages();
    end
  endtask

  function automatic void take_record();
    string fault;
    if (match_valid !== 1'b1)
      return;
    records_taken++;
    if ($isunknown(match_data)) begin
      fail($sformatf("record with unknown bits: %h", match_data));
      return;
    end
    fault = expect_take(int'(match_data[61:59]), match_data);
    if (fault != "")
      fail(fault);
  endfunction

  function automatic void drive_pages();
    int lane;
    page_valid = 1'b0;
    page_lane = '0;
    page_data = '0;
    page_last = 1'b0;
    if (!rst_n)
      return;
    for (int step = 1; step <= 8; step++) begin
      lane = (round_robin + step) % 8;
      if (pending_beats[lane].size() > 0 && page_ready[lane] === 1'b1) begin
        round_robin = lane;
        page_valid = 1'b1;
        page_lane = lane[2:0];
        page_data = pending_beats[lane][0][127:0];
        page_last = pending_beats[lane][0][132];
        void'(pending_beats[lane].pop_front());
        return;
      end
    end
  endfunction

  // APB MASTER
  realtime apb_free_time = -1.0;
  longint  setup_cycle = 0;

  // One access. The bus is left idle a skew after the edge that ends it, so the next
  // access can start its setup phase in that same cycle.
  task automatic apb_access(input bit write, input bit [11:0] address, input bit [31:0] write_data,
                            output logic [31:0] read_data, output int outcome);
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
    setup_cycle = cycle;
    @(posedge apb_clk);
    #(APB_SKEW_NS);
    apb_penable = 1'b1;
    waited = 0;
    outcome = APB_TIMEOUT;
    read_data = 'x;
    forever begin
      if (apb_pready === 1'b1) begin
        read_data = apb_prdata;
        if (apb_pslverr === 1'b1)
          outcome = APB_ERROR;
        else if (apb_pslverr === 1'b0)
          outcome = APB_OKAY;
        else
          fail($sformatf("apb_pslverr is unknown at the end of an access to %h", address));
        @(posedge apb_clk);
        #(APB_SKEW_NS);
        break;
      end
      if (apb_pready !== 1'b0)
        fail($sformatf("apb_pready is unknown during an access to %h", address));
      waited++;
      if (waited > APB_WAIT_LIMIT) begin
        fail($sformatf("APB access to %h not answered in %0d apb_clk cycles", address, APB_WAIT_LIMIT));
        break;
      end
      @(posedge apb_clk);
      #(APB_SKEW_NS);
    end
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = 12'(random_next());
    apb_free_time = $realtime;
  endtask

  task automatic apb_write(input bit [11:0] address, input bit [31:0] value, input bit refused = 1'b0);
    logic [31:0] unused;
    int outcome;
    apb_access(1'b1, address, value, unused, outcome);
    if (outcome == APB_OKAY && refused)
      fail($sformatf("APB write of %h to %h was taken, expected apb_pslverr", value, address));
    if (outcome == APB_ERROR && !refused)
      fail($sformatf("APB write of %h to %h returned apb_pslverr", value, address));
  endtask

  task automatic apb_read(input bit [11:0] address, output logic [31:0] value);
    int outcome;
    apb_access(1'b0, address, 32'h0, value, outcome);
    if (outcome == APB_ERROR)
      fail($sformatf("APB read of %h returned apb_pslverr", address));
    if (outcome == APB_OKAY && $isunknown(value))
      fail($sformatf("APB read of %h returned unknown bits %h", address, value));
  endtask

  task automatic apb_expect(input bit [11:0] address, input bit [31:0] value, input string what);
    logic [31:0] actual;
    apb_read(address, actual);
    if (actual !== value)
      fail($sformatf("%s reads %h, expected %h", what, actual, value));
  endtask

  task automatic wait_status_idle(input string what);
    logic [31:0] value;
    for (int poll = 0; poll < STATUS_POLLS; poll++) begin
      apb_read(REG_STATUS, value);
      if (value == ALL_IDLE)
        return;
    end
    fail($sformatf("STATUS still reads %h %s after %0d reads", value, what, STATUS_POLLS));
  endtask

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

  // MACRO ROWS OF EVERY LANE
  function automatic logic [255:0] lane_row(input int lane, input int state);
    case (lane)
      0: return dut.u_lane0.u_table.u_macro.mem[state];
      1: return dut.u_lane1.u_table.u_macro.mem[state];
      2: return dut.u_lane2.u_table.u_macro.mem[state];
      3: return dut.u_lane3.u_table.u_macro.mem[state];
      4: return dut.u_lane4.u_table.u_macro.mem[state];
      5: return dut.u_lane5.u_table.u_macro.mem[state];
      6: return dut.u_lane6.u_table.u_macro.mem[state];
      default: return dut.u_lane7.u_table.u_macro.mem[state];
    endcase
  endfunction

  function automatic void check_rows(input string what);
    logic [255:0] row;
    bit [255:0] expected;
    for (int lane = 0; lane < 8; lane++) begin
      for (int state = 0; state < STATES; state++) begin
        for (int word = 0; word < 8; word++)
          expected[32 * word +: 32] = table_image[8 * state + word];
        row = lane_row(lane, state);
        if (row !== expected) begin
          fail($sformatf("lane %0d row %0d %s reads %h, expected %h", lane, state, what, row, expected));
          return;
        end
      end
    end
  endfunction

  // LANE MONITORS
  // The least spacings over the eight lanes, and their faults.
  longint word_spacing;
  longint fourth_spacing;
  longint step_spacing;
  longint monitor_faults;
  longint conflicts;
  longint store_writes;

  function automatic void least(ref longint figure, input longint value);
    if (value >= 0 && (figure < 0 || value < figure))
      figure = value;
  endfunction

  `define RGX_TABLE256_GATHER(lane) \
    least(word_spacing, dut.lane.u_table256_monitor.word_spacing); \
    least(fourth_spacing, dut.lane.u_table256_monitor.fourth_spacing); \
    least(step_spacing, dut.lane.u_table256_monitor.step_spacing); \
    monitor_faults += dut.lane.u_table256_monitor.faults; \
    conflicts += dut.lane.u_table256_monitor.conflicts; \
    store_writes += dut.lane.u_table256_monitor.store_writes;

  function automatic void gather();
    word_spacing = -1;
    fourth_spacing = -1;
    step_spacing = -1;
    monitor_faults = 0;
    conflicts = 0;
    store_writes = 0;
    `RGX_TABLE256_GATHER(u_lane0)
    `RGX_TABLE256_GATHER(u_lane1)
    `RGX_TABLE256_GATHER(u_lane2)
    `RGX_TABLE256_GATHER(u_lane3)
    `RGX_TABLE256_GATHER(u_lane4)
    `RGX_TABLE256_GATHER(u_lane5)
    `RGX_TABLE256_GATHER(u_lane6)
    `RGX_TABLE256_GATHER(u_lane7)
  endfunction

  `undef RGX_TABLE256_GATHER

  // TABLES
  // Class c for every byte whose low five bits are c, every state accepting, and random
  // rows of states 0 to 63 that lead only to those states.
  task automatic load_all();
    bit [31:0] value;
    apb_write(REG_TBL_ADDR, 32'(CLASS_BASE));
    for (int word = 0; word < 64; word++) begin
      for (int slot = 0; slot < 4; slot++)
        value[8 * slot +: 8] = 8'((4 * word + slot) % 32);
      table_image[CLASS_BASE + word] = value;
      apb_write(REG_TBL_DATA, value);
    end
    for (int word = 0; word < 8; word++) begin
      table_image[ACCEPT_BASE + word] = 32'hFFFF_FFFF;
      apb_write(REG_TBL_DATA, 32'hFFFF_FFFF);
    end
    apb_write(REG_TBL_ADDR, 32'h0);
    for (int address = 0; address < 8 * STATES && fail_count == 0; address++) begin
      table_image[address] = 32'(random_next()) & STATE_MASK;
      apb_write(REG_TBL_DATA, table_image[address]);
    end
  endtask

  // One half of each of a set of states, the low or the high one, alone.
  task automatic rewrite_halves(input int count);
    int state;
    int half;
    for (int index = 0; index < count && fail_count == 0; index++) begin
      state = random_below(STATES);
      half = random_below(2);
      apb_write(REG_TBL_ADDR, 32'(8 * state + 4 * half));
      for (int word = 0; word < 4; word++) begin
        table_image[8 * state + 4 * half + word] = 32'(random_next()) & STATE_MASK;
        apb_write(REG_TBL_DATA, table_image[8 * state + 4 * half + word]);
      end
    end
  endtask

  // SEARCH
  // A page for every lane is queued while the tables load, so that the dispatcher takes
  // them as soon as CTRL.enable is written right after the last table word.
  task automatic queue_pages(input int round);
    bit [7:0]   text [$];
    bit [7:0]   body [$];
    bit [135:0] beats [$];
    bit [63:0]  records [$];
    bit [15:0]  tag;
    string      fault;
    for (int lane = 0; lane < 8; lane++) begin
      tag = 16'(256 * round + lane);
      text.delete();
      repeat (random_range(40, 200))
        text.push_back(8'(random_next()));
      literal_page(text, body);
      beats.delete();
      top_beats(lane, tag, body, beats);
      foreach (beats[index])
        pending_beats[lane].push_back(beats[index]);
      records.delete();
      search_text(tag, text, records);
      foreach (records[index])
        records[index] = with_lane(records[index], lane);
      fault = expect_page(lane, body, body.size(), records);
      if (fault != "")
        fail(fault);
    end
  endtask

  task automatic search(input int round);
    int waited;
    bit busy;
    apb_write(REG_CTRL, 32'h1);
    waited = 0;
    do begin
      @(posedge clk);
      waited++;
      busy = 1'b0;
      for (int lane = 0; lane < 8; lane++)
        busy |= pending_beats[lane].size() > 0 || expect_left(lane) > 0;
    end while (busy && waited < SEARCH_LIMIT && fail_count == 0);
    apb_write(REG_CTRL, 32'h0);
    for (int lane = 0; lane < 8; lane++) begin
      if (pending_beats[lane].size() > 0 || expect_left(lane) > 0)
        fail($sformatf("round %0d: lane %0d left %0d beats unsent and %0d records unseen after %0d cycles",
                       round, lane, pending_beats[lane].size(), expect_left(lane), waited));
    end
    wait_status_idle($sformatf("after round %0d", round));
  endtask

  // RUN
  task automatic run_test();
    if (test_name != "spacing") begin
      fail($sformatf("unknown test %s", test_name));
      finish_run();
    end
    start_up();
    load_all();
    check_rows("after the full load");
    for (int round = 0; round < ROUNDS && fail_count == 0; round++) begin
      rewrite_halves(HALF_STATES);
      check_rows($sformatf("after the half rows of round %0d", round));
      queue_pages(round);
      search(round);
    end
    finish_run();
  endtask

  task automatic finish_run();
    if (finishing)
      return;
    finishing = 1'b1;
    gather();
    note($sformatf("%s seed %0d at %0.4f ns, apb_clk %0.1f ns: %0d records, %0d stores over the lanes",
                   test_name, seed, period_ns, apb_period_ns, records_taken, store_writes));
    if (store_writes == 0 || records_taken == 0)
      fail("the run made no store or took no record");
    $display("FIGURE top_word_spacing %0d", word_spacing);
    $display("FIGURE top_fourth_word_spacing %0d", fourth_spacing);
    $display("FIGURE top_word_to_step %0d", step_spacing);
    $display("FIGURE top_store_conflicts %0d", conflicts);
    fail_count += int'(monitor_faults);
    if (fail_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %s: %0d failures", test_name, fail_count);
    $finish;
  endtask

  task automatic run_watchdog();
    forever begin
      @(posedge clk);
      if (cycle > CYCLE_LIMIT)
        fail($sformatf("watchdog: the run passed %0d clk cycles", CYCLE_LIMIT));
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
    for (int lane = 0; lane < 8; lane++)
      expect_clear(lane);
    // An odd picosecond keeps every apb_clk edge off the clk edges.
    apb_phase_ns = real'(random_below(1000)) / 100.0 + 0.001;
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

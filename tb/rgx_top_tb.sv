`timescale 1ns/1ps

module rgx_top_tb;

  import rgx_tb_pkg::*;

  // REGISTER MAP
  localparam bit [11:0] REG_CTRL     = 12'h000;
  localparam bit [11:0] REG_STATUS   = 12'h004;
  localparam bit [11:0] REG_TBL_ADDR = 12'h008;
  localparam bit [11:0] REG_TBL_DATA = 12'h00C;
  localparam bit [11:0] REG_PAGES    = 12'h010;
  localparam bit [11:0] REG_ERRORS   = 12'h014;
  localparam bit [11:0] REG_ID       = 12'h018;
  localparam bit [11:0] REG_ERR_LANES = 12'h01C;
  localparam bit [31:0] DESIGN_ID    = 32'h5247_5804;
  localparam bit [31:0] ALL_IDLE     = 32'h0000_01FF;

  // BENCH LIMITS
  localparam int  MAX_BEATS         = 65536;
  localparam int  MAX_RECORDS       = 65536;
  localparam real DRIVE_SKEW_NS     = 0.1;
  localparam real RESET_SKEW_NS     = 0.3;
  localparam real APB_SKEW_NS       = 1.0;
  localparam int  MAIN_RESET_CYCLES = 32;      // minimum rst_n length in clk cycles
  localparam int  APB_RESET_CYCLES  = 4;       // minimum apb_rst_n length in apb_clk cycles
  localparam int  RESET_GRACE       = 8;       // clk cycles for rst_n to reach the ports
  localparam int  APB_RESET_GRACE   = 4;       // apb_clk cycles for apb_rst_n to reach the ports
  localparam int  APB_WAIT_LIMIT    = 300;     // apb_clk cycles for one access
  localparam int  STATUS_POLLS      = 200;
  localparam int  STALL_LIMIT       = 40000;   // clk cycles with no transfer while work is left
  localparam int  FAIL_LINES        = 8;
  localparam real MIN_TEXT_GBPS     = 6.8;     // decompressed text searched by the eight lanes
  localparam int  DRAIN_LIMIT       = 64;      // clk cycles for a lane's records after STATUS shows it idle

  // OUTCOMES OF AN APB ACCESS
  localparam int APB_OKAY    = 0;
  localparam int APB_ERROR   = 1;
  localparam int APB_ABORTED = 2;
  localparam int APB_TIMEOUT = 3;

  // FEED AND READY POLICIES
  localparam int FEED_IDLE        = 0;
  localparam int FEED_ROUND_ROBIN = 1;
  localparam int FEED_RANDOM      = 2;
  localparam int FEED_FOCUS       = 3;

  localparam int READY_HIGH   = 0;
  localparam int READY_RANDOM = 1;
  localparam int READY_HELD   = 2;
  localparam int READY_PHASES = 3;
  localparam int READY_BURSTS = 4;

  // RUN SETTINGS
  string       test_name = "workload";
  int unsigned seed = 1;
  string       case_root = "tests/cases";
  longint      cycle_limit = 3_000_000;

  // CLOCKS
  real     period_ns = 1.1765;
  real     apb_period_ns = 10.0;
  real     apb_phase_ns = 0.0;
  realtime clk_edge_time = 0.0;
  realtime apb_edge_time = 0.0;
  logic    clk = 1'b0;
  logic    apb_clk = 1'b0;
  longint  cycle = 0;
  longint  apb_cycle = 0;
  bit      clocks_held = 1'b0;
  bit      clk_parked = 1'b0;
  bit      apb_parked = 1'b0;

  // DUT PORTS
  logic         rst_n = 1'b0;
  logic         apb_rst_n = 1'b0;
  logic         page_valid = 1'b0;
  logic [7:0]   page_ready;
  logic [2:0]   page_lane = '0;
  logic [127:0] page_data = '0;
  logic         page_last = 1'b0;
  logic         match_valid;
  logic         match_ready = 1'b0;
  logic [63:0]  match_data;
  logic         apb_psel = 1'b0;
  logic         apb_penable = 1'b0;
  logic         apb_pwrite = 1'b0;
  logic [11:0]  apb_paddr = '0;
  logic [31:0]  apb_pwdata = '0;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic         ft_in_valid = 1'b0;
  logic [255:0] ft_in_data = '0;
  logic         ft_out_valid;
  logic [255:0] ft_out_data;
  logic         scan_en = 1'b0;
  logic         test_mode = 1'b0;
  logic [22:0]  scan_in = '0;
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
    .ft_in_valid  (ft_in_valid),
    .ft_in_data   (ft_in_data),
    .ft_out_valid (ft_out_valid),
    .ft_out_data  (ft_out_data),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // FAILURES
  int  fail_count = 0;
  bit  finishing = 1'b0;

  function automatic void fail(input string message);
    fail_count++;
    if (fail_count <= FAIL_LINES)
      $display("BENCH FAIL cycle %0d (%0t): %s", cycle, $time, message);
  endfunction

  function automatic void note(input string message);
    $display("cycle %0d (%0t): %s", cycle, $time, message);
  endfunction

  // CASE FILES
  bit [135:0] beat_file [0:MAX_BEATS];
  bit [63:0]  record_file [0:MAX_RECORDS];
  bit [35:0]  table_file [0:TABLE_WORDS-1];

  function automatic bit file_present(input string path);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0) begin
      fail($sformatf("cannot open the case file %s", path));
      return 1'b0;
    end
    $fclose(handle);
    return 1'b1;
  endfunction

  // TRAFFIC STATE
  bit [135:0] pending_beats [8][$];
  bit [135:0] case_beats [8][$];   // beats and records of the case being loaded
  bit [63:0]  case_records [8][$];
  bit         page_open [8];
  int         feed_mode = FEED_IDLE;
  int         ready_mode = READY_HIGH;
  int         ready_percent = 100;
  int         focus_lane = 0;
  int         round_robin = 0;
  int         ready_run = 0;
  bit         ready_level = 1'b1;
  int         hold_cycles = 0;
  bit         enable_maybe = 1'b0;
  bit         records_void = 1'b0;
  longint     last_progress = 0;
  longint     beats_taken = 0;
  longint     records_taken = 0;
  longint     pages_ended = 0;
  longint     pages_errored = 0;
  bit [7:0]   lanes_errored = '0;    // lanes with an error record since the last main reset or clear
  longint     text_bytes = 0;
  bit         first_beat_seen = 1'b0;
  longint     first_beat_cycle = 0;
  longint     last_record_cycle = 0;
  realtime    first_beat_time = 0.0;
  realtime    last_record_time = 0.0;

  // RESET STATE
  longint     rst_low_cycle = 0;
  longint     apb_rst_low_cycle = 0;
  bit         started = 1'b0;
  bit         apb_started = 1'b0;

  // FEEDTHROUGH STATE
  bit           ft_traffic = 1'b0;
  bit           ft_valid_log [4];
  logic [255:0] ft_data_log [4];
  logic [255:0] ft_expected_data = '0;
  bit           ft_data_known = 1'b0;
  longint       ft_beats = 0;

  // APB STATE
  int      apb_setups = 0;
  longint  apb_setup_cycle = 0;
  longint  apb_access_cycles = 0;
  realtime apb_free_time = -1.0;

  // TABLE WRITE STATE
  // What the register file should hold after the accesses answered so far.
  bit [12:0] table_address_model = '0;
  bit        row_open_expected = 1'b0;
  bit        table_refused_expected = 1'b0;
  int        main_resets = 0;

  // CLOCK GENERATORS
  task automatic run_clk();
    forever begin
      #(period_ns / 2.0);
      clk_edge_time = $realtime;
      cycle++;
      clk = 1'b1;
      #(period_ns / 2.0);
      clk = 1'b0;
      if (clocks_held) begin
        clk_parked = 1'b1;
        wait (!clocks_held);
        clk_parked = 1'b0;
      end
    end
  endtask

  task automatic run_apb_clk();
    #(apb_phase_ns);
    forever begin
      #(apb_period_ns / 2.0);
      apb_edge_time = $realtime;
      apb_cycle++;
      apb_clk = 1'b1;
      #(apb_period_ns / 2.0);
      apb_clk = 1'b0;
      if (clocks_held) begin
        apb_parked = 1'b1;
        wait (!clocks_held);
        apb_parked = 1'b0;
        #(apb_phase_ns);
      end
    end
  endtask

  // Both clocks stop low and start again at one instant with the phase they had at
  // time zero, so whatever follows repeats to the cycle in both domains.
  task automatic realign_clocks();
    clocks_held = 1'b1;
    wait (clk_parked && apb_parked);
    #(apb_period_ns);
    clocks_held = 1'b0;
  endtask

  // REGISTERED OUTPUTS
  // Every output must change only at an edge of its own clock. Inputs change a skew
  // after the edge, so an output that follows an input combinationally is caught.
  always @(page_ready or match_valid or match_data or ft_out_valid or ft_out_data) begin
    if (started && $realtime != clk_edge_time)
      fail("a clk-domain output changed between clk edges (page_ready, match or ft_out)");
  end

  always @(apb_prdata or apb_pready or apb_pslverr) begin
    if (apb_started && $realtime != apb_edge_time)
      fail("an APB output changed between apb_clk edges");
  end

  // PER-CYCLE WORK
  task automatic run_cycles();
    forever begin
      @(posedge clk);
      #(DRIVE_SKEW_NS);
      check_reset_rules();
      check_feedthrough();
      drive_match();
      drive_pages();
      drive_feedthrough();
    end
  endtask

  function automatic bit main_reset_settled();
    return !rst_n && cycle - rst_low_cycle >= RESET_GRACE;
  endfunction

  function automatic void check_reset_rules();
    if (!started)
      return;
    if (main_reset_settled()) begin
      if (page_ready !== 8'h00)
        fail($sformatf("page_ready is %b while rst_n is asserted", page_ready));
      if (match_valid !== 1'b0)
        fail($sformatf("match_valid is %b while rst_n is asserted", match_valid));
      return;
    end
    if (!rst_n)
      return;
    if ($isunknown(page_ready))
      fail($sformatf("page_ready is unknown (%b)", page_ready));
    if ($isunknown(match_valid))
      fail("match_valid is unknown");
    for (int lane = 0; lane < 8; lane++) begin
      if (page_ready[lane] === 1'b1 && !enable_maybe && !page_open[lane])
        fail($sformatf("page_ready[%0d] is high with CTRL.enable at 0 and no started page", lane));
    end
  endfunction

  // MATCH OUTPUT
  function automatic bit choose_match_ready();
    case (ready_mode)
      READY_RANDOM: return random_chance(ready_percent);
      READY_HELD:   return first_beat_seen && cycle >= first_beat_cycle + hold_cycles;
      READY_PHASES: begin
        if (ready_run == 0) begin
          ready_run = random_range(64, 400);
          case (random_below(6))
            0: ready_percent = 0;
            1: ready_percent = 10;
            2: ready_percent = 50;
            3: ready_percent = 90;
            default: ready_percent = 100;
          endcase
        end
        ready_run--;
        return random_chance(ready_percent);
      end
      READY_BURSTS: begin
        if (ready_run == 0) begin
          ready_level = !ready_level;
          ready_run = ready_level ? random_range(4, 80) : random_range(200, 1200);
        end
        ready_run--;
        return ready_level;
      end
      default: return 1'b1;
    endcase
  endfunction

  // Nothing is judged before the first reset has acted.
  function automatic void drive_match();
    bit ready;
    ready = choose_match_ready();
    match_ready = ready;
    if (started && match_valid === 1'b1 && ready)
      take_record(match_data);
  endfunction

  function automatic void take_record(input logic [63:0] record);
    int lane;
    string fault;
    last_progress = cycle;
    if (records_void)
      return;
    if ($isunknown(record)) begin
      fail($sformatf("record with unknown bits: %h", record));
      return;
    end
    lane = record[61:59];
    records_taken++;
    last_record_cycle = cycle;
    last_record_time = clk_edge_time;
    if (record[63:62] == KIND_END)
      pages_ended++;
    if (record[63:62] == KIND_ERROR) begin
      pages_errored++;
      lanes_errored[lane] = 1'b1;
    end
    fault = expect_take(lane, record);
    if (fault != "")
      fail(fault);
  endfunction

  // PAGE INPUT
  function automatic int pick_ready_lane();
    int lane;
    for (int step = 1; step <= 8; step++) begin
      lane = (round_robin + step) % 8;
      if (pending_beats[lane].size() > 0 && page_ready[lane] === 1'b1) begin
        round_robin = lane;
        return lane;
      end
    end
    return -1;
  endfunction

  function automatic int pick_any_lane();
    int lane;
    int start;
    start = random_below(8);
    for (int step = 0; step < 8; step++) begin
      lane = (start + step) % 8;
      if (pending_beats[lane].size() > 0)
        return lane;
    end
    return -1;
  endfunction

  function automatic void drive_pages();
    int lane;
    bit [135:0] beat;
    lane = -1;
    case (feed_mode)
      FEED_ROUND_ROBIN: lane = pick_ready_lane();
      FEED_RANDOM: begin
        if (random_chance(85))
          lane = random_chance(70) ? pick_ready_lane() : pick_any_lane();
      end
      FEED_FOCUS: begin
        if (pending_beats[focus_lane].size() > 0)
          lane = focus_lane;
        else
          lane = pick_ready_lane();
      end
      default: lane = -1;
    endcase

    if (lane < 0) begin
      page_valid = 1'b0;
      page_lane = 3'(random_next());
      page_data = {random_next(), random_next()};
      page_last = 1'(random_next());
      return;
    end

    // A beat offered while its ready is low is not taken, so it is offered again.
    beat = pending_beats[lane][0];
    page_valid = 1'b1;
    page_lane = lane[2:0];
    page_data = beat[127:0];
    page_last = beat[132];
    if (page_ready[lane] === 1'b1 && rst_n)
      take_beat(lane, beat);
  endfunction

  function automatic void take_beat(input int lane, input bit [135:0] beat);
    void'(pending_beats[lane].pop_front());
    beats_taken++;
    last_progress = cycle;
    if (!first_beat_seen) begin
      first_beat_seen = 1'b1;
      first_beat_cycle = cycle;
      first_beat_time = clk_edge_time;
    end
    if (!page_open[lane]) begin
      if (!enable_maybe)
        fail($sformatf("lane %0d took the descriptor of page %h with CTRL.enable at 0", lane,
                       beat[15:0]));
      page_open[lane] = !beat[132];
    end else if (beat[132]) begin
      page_open[lane] = 1'b0;
    end
  endfunction

  function automatic bit work_left();
    for (int lane = 0; lane < 8; lane++) begin
      if (pending_beats[lane].size() > 0 || expect_left(lane) > 0)
        return 1'b1;
    end
    return 1'b0;
  endfunction

  function automatic void forget_traffic();
    for (int lane = 0; lane < 8; lane++) begin
      pending_beats[lane].delete();
      expect_clear(lane);
      page_open[lane] = 1'b0;
    end
  endfunction

  // FEEDTHROUGH
  function automatic void check_feedthrough();
    int slot;
    if (cycle < 3)
      return;
    slot = int'((cycle - 3) % 4);
    if (ft_out_valid !== ft_valid_log[slot]) begin
      fail($sformatf("ft_out_valid is %b, ft_in_valid three cycles earlier was %b", ft_out_valid,
                     ft_valid_log[slot]));
      return;
    end
    if (ft_valid_log[slot]) begin
      ft_expected_data = ft_data_log[slot];
      ft_data_known = 1'b1;
      ft_beats++;
    end
    if (ft_data_known && ft_out_data !== ft_expected_data)
      fail($sformatf("ft_out_data is %h, expected %h", ft_out_data, ft_expected_data));
  endfunction

  function automatic void drive_feedthrough();
    int slot;
    slot = int'(cycle % 4);
    ft_in_valid = ft_traffic && random_chance(70);
    ft_in_data = random_wide();
    ft_valid_log[slot] = ft_in_valid;
    ft_data_log[slot] = ft_in_data;
  endfunction

  // APB MASTER
  task automatic apb_align();
    if ($realtime != apb_free_time) begin
      @(posedge apb_clk);
      #(APB_SKEW_NS);
    end
  endtask

  // One access. The bus is left idle a skew after the edge that ends it, so the next
  // access can start its setup phase in that same cycle.
  task automatic apb_access(input bit write, input bit [11:0] address, input bit [31:0] write_data,
                            output logic [31:0] read_data, output int outcome);
    int waited;
    int resets_at_setup;
    bit live_at_setup;
    apb_align();
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = write ? write_data : 32'(random_next());
    apb_setup_cycle = cycle;
    apb_setups++;
    resets_at_setup = main_resets;
    live_at_setup = rst_n;
    @(posedge apb_clk);
    #(APB_SKEW_NS);
    apb_penable = 1'b1;
    waited = 0;
    outcome = APB_TIMEOUT;
    read_data = 'x;
    forever begin
      // The access stays on the bus through an APB reset and is dropped once it ends.
      if (!apb_rst_n) begin
        while (!apb_rst_n) begin
          @(posedge apb_clk);
          #(APB_SKEW_NS);
        end
        outcome = APB_ABORTED;
        break;
      end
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
        fail($sformatf("APB access to %h not answered in %0d apb_clk cycles", address,
                       APB_WAIT_LIMIT));
        break;
      end
      @(posedge apb_clk);
      #(APB_SKEW_NS);
    end
    apb_access_cycles = cycle - apb_setup_cycle;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = 12'(random_next());
    apb_free_time = $realtime;

    // A main reset asserted during the access undoes or refuses it, and one in progress
    // at its setup has the bridge refuse it, so neither access is recorded.
    if (write && live_at_setup && main_resets == resets_at_setup)
      model_write(address, write_data, outcome);
  endtask

  // A TBL_DATA write refused while the engine is live was refused by the register
  // file, which sets ERR_LANES bit 8. The bench starts no table write in the first
  // cycles after a main reset, when the bridge may still refuse one.
  function automatic void model_write(input bit [11:0] address, input bit [31:0] value, input int outcome);
    if (address == REG_TBL_ADDR && outcome == APB_OKAY)
      table_address_model = value[12:0];
    if (address == REG_TBL_DATA && outcome == APB_OKAY) begin
      row_open_expected = table_address_model < CLASS_BASE && table_address_model[1:0] != 2'd3;
      table_address_model++;
    end
    if (address == REG_TBL_DATA && outcome == APB_ERROR)
      table_refused_expected = 1'b1;
    if (address == REG_ERR_LANES && outcome == APB_OKAY && value[8])
      table_refused_expected = 1'b0;
  endfunction

  function automatic void model_reset();
    main_resets++;
    table_address_model = '0;
    row_open_expected = 1'b0;
    table_refused_expected = 1'b0;
  endfunction

  function automatic bit [31:0] status_idle_value();
    return ALL_IDLE | {22'h0, row_open_expected, 9'h0};
  endfunction

  function automatic bit [31:0] err_lanes_value();
    return {23'h0, table_refused_expected, lanes_errored};
  endfunction

  task automatic apb_write(input bit [11:0] address, input bit [31:0] value,
                           input bit refused = 1'b0);
    logic [31:0] unused;
    int outcome;
    apb_access(1'b1, address, value, unused, outcome);
    if (outcome == APB_OKAY && refused)
      fail($sformatf("APB write of %h to %h was taken, expected apb_pslverr", value, address));
    if (outcome == APB_ERROR && !refused)
      fail($sformatf("APB write of %h to %h returned apb_pslverr", value, address));
    if (outcome == APB_ABORTED)
      fail($sformatf("APB write to %h cut off by apb_rst_n", address));
  endtask

  task automatic apb_read(input bit [11:0] address, output logic [31:0] value,
                          input bit refused = 1'b0);
    int outcome;
    apb_access(1'b0, address, 32'h0, value, outcome);
    if (outcome == APB_OKAY && refused)
      fail($sformatf("APB read of %h was answered, expected apb_pslverr", address));
    if (outcome == APB_ERROR && !refused)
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

  task automatic apb_cycles(input int count);
    repeat (count) @(posedge apb_clk);
    #(APB_SKEW_NS);
    apb_free_time = $realtime;
  endtask

  // Bit 9 is judged against the bench's own record of the table writes taken.
  function automatic void check_status_form(input logic [31:0] value, input string what = "");
    if (value[31:10] != 0 || value[8] != (value[7:0] == 8'hFF))
      fail($sformatf("STATUS reads %h: bit 8 must be the AND of bits 7 to 0, bits 31 to 10 zero",
                     value));
    if (value[9] !== row_open_expected)
      fail($sformatf("STATUS reads %h%s, expected row_open %b", value, what, row_open_expected));
  endfunction

  task automatic wait_status_idle();
    logic [31:0] value;
    for (int poll = 0; poll < STATUS_POLLS; poll++) begin
      apb_read(REG_STATUS, value);
      check_status_form(value);
      if (value === status_idle_value())
        return;
    end
    fail($sformatf("STATUS still reads %h after %0d reads", value, STATUS_POLLS));
  endtask

  // RESETS
  task automatic main_reset_assert();
    rst_n = 1'b0;
    model_reset();
    rst_low_cycle = cycle;
    records_void = 1'b1;
    fork
      begin
        repeat (RESET_GRACE) @(posedge clk);
        #(DRIVE_SKEW_NS / 2.0);
        if (!rst_n) begin
          forget_traffic();
          enable_maybe = 1'b0;
          pages_ended = 0;
          pages_errored = 0;
          lanes_errored = '0;
          records_void = 1'b0;
        end
      end
    join_none
  endtask

  task automatic main_reset_release();
    rst_n = 1'b1;
  endtask

  // rst_n held for its minimum length: 32 clk cycles, or 3 apb_clk cycles if longer.
  function automatic int main_reset_cycles();
    int cycles;
    cycles = $rtoi(3.0 * apb_period_ns / period_ns) + 2;
    return cycles > MAIN_RESET_CYCLES ? cycles : MAIN_RESET_CYCLES;
  endfunction

  task automatic main_reset_pulse(input int cycles);
    @(posedge clk);
    #(RESET_SKEW_NS);
    main_reset_assert();
    repeat (cycles) @(posedge clk);
    #(RESET_SKEW_NS);
    main_reset_release();
  endtask

  task automatic apb_reset_pulse(input int cycles);
    @(posedge apb_clk);
    #(RESET_SKEW_NS);
    apb_rst_n = 1'b0;
    apb_rst_low_cycle = apb_cycle;
    repeat (cycles) @(posedge apb_clk);
    #(RESET_SKEW_NS);
    apb_rst_n = 1'b1;
  endtask

  // apb_pready must stay low while apb_rst_n is asserted.
  task automatic run_apb_checks();
    forever begin
      @(posedge apb_clk);
      #(APB_SKEW_NS / 2.0);
      if (!apb_rst_n && apb_cycle - apb_rst_low_cycle >= APB_RESET_GRACE && apb_pready !== 1'b0)
        fail($sformatf("apb_pready is %b while apb_rst_n is asserted", apb_pready));
      if (apb_started && apb_rst_n && $isunknown(apb_pready))
        fail("apb_pready is unknown");
    end
  endtask

  // Both resets from time zero, then the design identifier and an idle STATUS.
  // The errlanes run starts up a second time after its crossing pages, so the
  // reset lengths count from the start of each call.
  task automatic start_up();
    longint apb_start;
    rst_n = 1'b0;
    apb_rst_n = 1'b0;
    model_reset();
    rst_low_cycle = cycle;
    apb_rst_low_cycle = apb_cycle;
    apb_start = apb_cycle;
    repeat (2 * MAIN_RESET_CYCLES) @(posedge clk);
    while (apb_cycle - apb_start < 2 * APB_RESET_CYCLES)
      @(posedge clk);
    @(posedge apb_clk);
    #(RESET_SKEW_NS);
    apb_rst_n = 1'b1;
    apb_started = 1'b1;
    @(posedge clk);
    #(RESET_SKEW_NS);
    rst_n = 1'b1;
    started = 1'b1;
    apb_expect(REG_ID, DESIGN_ID, "ID");
    wait_status_idle();
  endtask

  // TABLES
  task automatic read_tables(input string path);
    if (!file_present(path))
      return;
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
  endtask

  // Writes the needed words in ascending order, each row of four whole. With
  // watch_rows, STATUS is read after every word for its row_open bit.
  task automatic load_tables(input bit watch_rows = 1'b0);
    logic [31:0] value;
    int next_address;
    int words;
    next_address = -1;
    words = 0;
    for (int address = 0; address < TABLE_WORDS; address++) begin
      if (!table_needed[address])
        continue;
      if (address != next_address)
        apb_write(REG_TBL_ADDR, 32'(address));
      apb_write(REG_TBL_DATA, table_image[address]);
      if (watch_rows) begin
        apb_read(REG_STATUS, value);
        check_status_form(value, $sformatf(" after the table word at %h", 13'(address)));
      end
      next_address = address + 1;
      words++;
      if (fail_count > 0)
        return;
    end
    if (next_address >= 0)
      apb_expect(REG_TBL_ADDR, 32'(next_address), "TBL_ADDR after the table load");
    note($sformatf("loaded %0d table words", words));
  endtask

  task automatic set_enable(input bit value);
    if (value)
      enable_maybe = 1'b1;
    apb_write(REG_CTRL, {31'h0, value});
    if (!value)
      enable_maybe = 1'b0;
  endtask

  // CASES
  task automatic read_beats(input string path);
    bit [135:0] beat;
    int count;
    if (!file_present(path))
      return;
    for (int index = 0; index <= MAX_BEATS; index++)
      beat_file[index] = '1;
    $readmemh(path, beat_file);
    count = int'(beat_file[0]);
    if (beat_file[0] > MAX_BEATS) begin
      fail($sformatf("%s holds more than %0d beats", path, MAX_BEATS));
      return;
    end
    for (int index = 1; index <= count; index++) begin
      beat = beat_file[index];
      if (beat[131:128] != 0) begin
        fail($sformatf("%s line %0d is missing or malformed", path, index));
        return;
      end
      pending_beats[beat[135:133]].push_back(beat);
      case_beats[beat[135:133]].push_back(beat);
    end
  endtask

  task automatic read_records(input string path);
    bit [63:0] record;
    int count;
    if (!file_present(path))
      return;
    for (int index = 0; index <= MAX_RECORDS; index++)
      record_file[index] = '1;
    $readmemh(path, record_file);
    count = int'(record_file[0]);
    if (record_file[0] > MAX_RECORDS) begin
      fail($sformatf("%s holds more than %0d records", path, MAX_RECORDS));
      return;
    end
    for (int index = 1; index <= count; index++) begin
      record = record_file[index];
      if (record[63:62] == 2'd3) begin
        fail($sformatf("%s line %0d is missing or malformed", path, index));
        return;
      end
      if (record[63:62] == KIND_END)
        text_bytes += record[28:16];
      case_records[record[61:59]].push_back(record);
    end
  endtask

  // Splits a lane's new beats into pages and queues each page's records, with the
  // states that the checker needs for a group split over several records.
  function automatic void plan_lane(input int lane);
    bit [7:0]  body [$];
    bit [63:0] records [$];
    int        declared;
    int        beat;
    int        record;
    string     fault;

    beat = 0;
    record = 0;
    while (beat < case_beats[lane].size()) begin
      declared = int'(case_beats[lane][beat][28:16]);
      body.delete();
      records.delete();
      while (!case_beats[lane][beat][132] && beat + 1 < case_beats[lane].size()) begin
        beat++;
        for (int offset = 0; offset < 16; offset++)
          body.push_back(case_beats[lane][beat][8 * offset +: 8]);
      end
      beat++;
      while (record < case_records[lane].size()) begin
        records.push_back(case_records[lane][record]);
        record++;
        if (records[records.size() - 1][63:62] != KIND_MATCH)
          break;
      end
      fault = expect_page(lane, body, declared, records);
      if (fault != "") begin
        fail(fault);
        return;
      end
    end
    if (record != case_records[lane].size())
      fail($sformatf("lane %0d: the case has %0d records after its last page", lane,
                     case_records[lane].size() - record));
  endfunction

  // Adds a case's pages and records to the traffic, and its tables to the image.
  task automatic load_case(input string name, input string suffix = "");
    string folder;
    int words;
    folder = {case_root, "/", name, "/"};
    for (int lane = 0; lane < 8; lane++) begin
      case_beats[lane].delete();
      case_records[lane].delete();
    end
    read_tables({folder, "tables", suffix, ".hex"});
    read_beats({folder, "beats", suffix, ".hex"});
    read_records({folder, "records", suffix, ".hex"});
    for (int lane = 0; lane < 8; lane++)
      plan_lane(lane);
    words = table_mark_needed();
    note($sformatf("case %s%s: %0d table words needed", name, suffix, words));
  endtask

  function automatic int beats_left();
    int count;
    count = 0;
    for (int lane = 0; lane < 8; lane++)
      count += pending_beats[lane].size();
    return count;
  endfunction

  function automatic int records_left();
    int count;
    count = 0;
    for (int lane = 0; lane < 8; lane++)
      count += expect_left(lane);
    return count;
  endfunction

  function automatic void report_progress();
    for (int lane = 0; lane < 8; lane++)
      note($sformatf("lane %0d: %0d beats to send, %0d records awaited, page open %b, page_ready %b",
                     lane, pending_beats[lane].size(), expect_left(lane), page_open[lane],
                     page_ready[lane]));
    note($sformatf("match_valid %b match_ready %b", match_valid, match_ready));
  endfunction

  task automatic wait_traffic_done();
    last_progress = cycle;
    while (work_left() && fail_count == 0) begin
      @(posedge clk);
      if (cycle - last_progress > STALL_LIMIT) begin
        fail($sformatf("no page beat or record moved for %0d cycles; %0d beats and %0d records left",
                       STALL_LIMIT, beats_left(), records_left()));
        report_progress();
      end
    end
  endtask

  task automatic wait_cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  // Idle output, idle lanes and the page counters at the end of a run.
  task automatic finish_checks();
    feed_mode = FEED_IDLE;
    ready_mode = READY_HIGH;
    wait_cycles(100);
    wait_status_idle();
    apb_expect(REG_PAGES, 32'(pages_ended), "PAGES");
    apb_expect(REG_ERRORS, 32'(pages_errored), "ERRORS");
    apb_expect(REG_ERR_LANES, err_lanes_value(), "ERR_LANES");
  endtask

  // RUNS
  task automatic run_case(input string name, input int feed, input int ready, input int percent);
    load_case(name);
    start_up();
    load_tables();
    set_enable(1'b1);
    ready_mode = ready;
    ready_percent = percent;
    feed_mode = feed;
    wait_traffic_done();
    finish_checks();
  endtask

  // Only the fourth word of a row stores it, so rows whose first three words are
  // written and never completed keep their contents.
  task automatic write_partial_rows(input int rows);
    int state;
    for (int row = 0; row < rows; row++) begin
      state = random_below(256);
      for (int half = 0; half < 2; half++) begin
        apb_write(REG_TBL_ADDR, 32'(8 * state + 4 * half));
        for (int word = 0; word < 3; word++)
          apb_write(REG_TBL_DATA, 32'(random_next()));
        apb_expect(REG_TBL_ADDR, 32'(8 * state + 4 * half + 3), "TBL_ADDR after three words of a row");
      end
    end
  endtask

  // A second case with tables of its own: its pages are offered while the enable is
  // cleared and every table word is rewritten, and some rows are then started again
  // and left unfinished.
  task automatic run_next_case(input string name, input string suffix);
    if (fail_count > 0)
      return;
    set_enable(1'b0);
    load_case(name, suffix);
    load_tables();
    write_partial_rows(8);
    set_enable(1'b1);
    wait_traffic_done();
    finish_checks();
  endtask

  task automatic run_workload();
    real elapsed_ns;
    longint bytes;
    load_case("workload");
    bytes = text_bytes;
    start_up();
    load_tables();
    set_enable(1'b1);
    ready_mode = READY_HIGH;
    feed_mode = FEED_ROUND_ROBIN;
    wait_traffic_done();
    if (fail_count == 0) begin
      elapsed_ns = last_record_time - first_beat_time + period_ns;
      $display("FIGURE cycles %0d", last_record_cycle - first_beat_cycle + 1);
      $display("FIGURE text_gbps %0.3f", real'(bytes) / elapsed_ns);
      if (real'(bytes) / elapsed_ns < MIN_TEXT_GBPS)
        fail($sformatf("the workload ran at %0.3f GB/s, below %0.1f GB/s", real'(bytes) / elapsed_ns,
                       MIN_TEXT_GBPS));
      note($sformatf("%0d decompressed bytes in %0.1f ns", bytes, elapsed_ns));
    end
    finish_checks();
  endtask

  task automatic run_flood();
    load_case("flood");
    start_up();
    load_tables();
    set_enable(1'b1);
    ready_mode = READY_HELD;
    hold_cycles = 1000;
    feed_mode = FEED_ROUND_ROBIN;
    wait_traffic_done();
    for (int lane = 0; lane < 8 && fail_count == 0; lane++)
      idle_round(lane);
    finish_checks();
  endtask

  // A flood page fills lane k's pipeline for hundreds of cycles after its two beats
  // are taken. STATUS must show the lane busy meanwhile: once it shows the lane idle,
  // every record has been formed, so with match_ready high they all arrive at once.
  task automatic idle_round(input int lane);
    bit [7:0]   text [$];
    bit [7:0]   body [$];
    bit [63:0]  records [$];
    bit [135:0] beats [$];
    logic [31:0] value;
    string      fault;
    bit         busy_seen;
    longint     idle_cycle;

    body = '{8'h1F, 8'h61, 8'h01, 8'h00};
    repeat (15)
      body.push_back(8'hFF);
    body.push_back(8'hFB);
    body.push_back(8'h00);
    repeat (4096)
      text.push_back(8'h61);
    search_text(16'hD000 | 16'(lane), text, records);
    foreach (records[index])
      records[index] = with_lane(records[index], lane);
    fault = expect_page(lane, body, body.size(), records);
    if (fault != "")
      fail(fault);
    top_beats(lane, 16'hD000 | 16'(lane), body, beats);
    ready_mode = READY_HIGH;
    feed_mode = FEED_ROUND_ROBIN;
    foreach (beats[index])
      pending_beats[lane].push_back(beats[index]);
    while (pending_beats[lane].size() > 0 && fail_count == 0)
      @(posedge clk);

    busy_seen = 1'b0;
    value = '0;
    for (int poll = 0; poll < STATUS_POLLS && fail_count == 0; poll++) begin
      apb_read(REG_STATUS, value);
      check_status_form(value);
      if (value[lane] === 1'b1)
        break;
      busy_seen = 1'b1;
    end
    idle_cycle = cycle;
    if (!busy_seen)
      fail($sformatf("STATUS showed lane %0d idle at the first read after its flood page was taken", lane));
    while (expect_left(lane) > 0 && cycle - idle_cycle < DRAIN_LIMIT)
      @(posedge clk);
    if (expect_left(lane) > 0)
      fail($sformatf("STATUS showed lane %0d idle, but %0d cycles later %0d of its groups or pages were still to come",
                     lane, DRAIN_LIMIT, expect_left(lane)));
  endtask

  // One lane gets a beat in every cycle, taken or not, while the output is mostly stalled.
  task automatic run_credit();
    int most;
    load_case("credit");
    most = 0;
    for (int lane = 0; lane < 8; lane++) begin
      if (pending_beats[lane].size() > most) begin
        most = pending_beats[lane].size();
        focus_lane = lane;
      end
    end
    start_up();
    load_tables();
    set_enable(1'b1);
    ready_mode = READY_BURSTS;
    ready_level = 1'b1;
    ready_run = 0;
    feed_mode = FEED_FOCUS;
    wait_traffic_done();
    finish_checks();
  endtask

  // ROW TRACKING
  // The words written are the image's own, so the tables stay as loaded.
  task automatic expect_row_open(input bit value, input string what);
    logic [31:0] status;
    if (value != row_open_expected)
      fail($sformatf("the bench expects row_open %b %s, but its record of table writes gives %b", value,
                     what, row_open_expected));
    apb_read(REG_STATUS, status);
    check_status_form(status, {" ", what});
  endtask

  // Lane errors may arrive during the read, so only bit 8 and the unused bits are judged.
  task automatic expect_table_refused(input bit value, input string what);
    logic [31:0] errors;
    apb_read(REG_ERR_LANES, errors);
    if (errors[31:9] !== 0 || errors[8] !== value)
      fail($sformatf("ERR_LANES reads %h %s, expected bit 8 %b", errors, what, value));
  endtask

  task automatic write_image_word(input int address);
    apb_write(REG_TBL_ADDR, 32'(address));
    apb_write(REG_TBL_DATA, table_image[address]);
  endtask

  task automatic reload_rows();
    logic [31:0] value;
    int row;
    int other_row;
    int class_word;
    int accept_word;

    row = 8 * random_below(256) + 4 * random_below(2);
    other_row = (row + 8 * random_range(1, 255)) % CLASS_BASE;
    class_word = CLASS_BASE + 4 * random_below(16) + random_below(3);
    accept_word = ACCEPT_BASE + 4 * random_below(2) + random_below(3);
    expect_row_open(1'b0, "after a whole table load");

    // INTERRUPTED ROW
    write_image_word(row);
    apb_write(REG_TBL_DATA, table_image[row + 1]);
    expect_row_open(1'b1, "after two words of a row");
    apb_read(REG_TBL_ADDR, value);
    apb_read(REG_ID, value);
    apb_read(REG_PAGES, value);
    expect_row_open(1'b1, "after reads in mid-row");
    apb_reset_pulse(APB_RESET_CYCLES);
    apb_cycles(2);
    expect_row_open(1'b1, "after apb_rst_n alone in mid-row");
    apb_write(REG_TBL_ADDR, 32'h848);
    expect_row_open(1'b1, "after a TBL_ADDR write in mid-row");
    apb_write(REG_TBL_DATA, 32'(random_next()), 1'b1);
    expect_row_open(1'b1, "after a write refused at address 848 in mid-row");
    apb_write(REG_TBL_ADDR, 32'(other_row + 2));
    apb_write(REG_TBL_DATA, 32'(random_next()), 1'b1);
    expect_row_open(1'b1, "after a write refused for its row order in mid-row");
    set_enable(1'b1);
    apb_write(REG_TBL_ADDR, 32'(row + 2));
    apb_write(REG_TBL_DATA, table_image[row + 2], 1'b1);
    set_enable(1'b0);
    expect_row_open(1'b1, "after a write refused with CTRL.enable set in mid-row");

    // FOURTH WORD
    apb_write(REG_TBL_DATA, table_image[row + 2]);
    expect_row_open(1'b1, "after the third word of a row");
    apb_write(REG_TBL_DATA, table_image[row + 3]);
    expect_row_open(1'b0, "after the fourth word of a row");
    apb_expect(REG_TBL_ADDR, 32'(row + 4), "TBL_ADDR after the fourth word of a row");
    apb_write(REG_TBL_ADDR, 32'(other_row + 1));
    apb_write(REG_TBL_DATA, 32'(random_next()), 1'b1);
    expect_row_open(1'b0, "after a refused write between rows");

    // CLASS MAP AND ACCEPT FLAGS
    write_image_word(other_row);
    expect_row_open(1'b1, "after the first word of a row");
    write_image_word(class_word);
    expect_row_open(1'b0, $sformatf("after a class map write to %h", 13'(class_word)));
    write_image_word(row);
    expect_row_open(1'b1, "after the first word of a row");
    write_image_word(accept_word);
    expect_row_open(1'b0, $sformatf("after an accept flag write to %h", 13'(accept_word)));
  endtask

  task automatic run_reload();
    logic [31:0] value;
    int class_word;
    bit [31:0] saved_word;

    load_case("reload");
    start_up();

    // REGISTER ACCESS
    apb_expect(REG_CTRL, 32'h0, "CTRL after reset");
    apb_expect(REG_TBL_ADDR, 32'h0, "TBL_ADDR after reset");
    apb_expect(REG_PAGES, 32'h0, "PAGES after reset");
    apb_expect(REG_ERRORS, 32'h0, "ERRORS after reset");
    apb_expect(REG_ERR_LANES, 32'h0, "ERR_LANES after reset");
    apb_expect(REG_TBL_DATA, 32'h0, "TBL_DATA (write-only)");
    apb_write(REG_TBL_ADDR, 32'h0000_1ABC);
    apb_expect(REG_TBL_ADDR, 32'h0000_1ABC, "TBL_ADDR");
    apb_read(12'h024, value, 1'b1);
    apb_read(12'hFFC, value, 1'b1);
    apb_write(12'h020, 32'h1, 1'b1);
    apb_write(12'h801, 32'h1, 1'b1);
    apb_expect(REG_CTRL, 32'h0, "CTRL after writes to unmapped addresses");
    apb_expect(REG_TBL_ADDR, 32'h0000_1ABC, "TBL_ADDR after writes to unmapped addresses");
    apb_expect(REG_ERR_LANES, 32'h0, "ERR_LANES after writes to unmapped addresses");

    load_tables(1'b1);
    reload_rows();
    set_enable(1'b1);
    apb_expect(REG_CTRL, 32'h1, "CTRL");

    // TABLE WRITE WHILE ENABLED
    class_word = CLASS_BASE + 8'h65 / 4;
    saved_word = table_image[class_word];
    apb_write(REG_TBL_ADDR, 32'(class_word));
    apb_write(REG_TBL_DATA, ~saved_word, 1'b1);
    apb_expect(REG_TBL_ADDR, 32'(class_word), "TBL_ADDR after a refused table write");

    // TABLE WRITES DURING TRAFFIC
    ready_mode = READY_RANDOM;
    ready_percent = 90;
    feed_mode = FEED_ROUND_ROBIN;
    while (!page_open[0] && work_left() && fail_count == 0)
      @(posedge clk);

    // ENABLE CLEARED IN MID-PAGE
    // The write refused for the busy lane sets ERR_LANES bit 8 again.
    if (!page_open[0])
      fail("lane 0's long page was not open, so CTRL.enable could not be cleared in mid-page");
    expect_table_refused(1'b1, "after table writes refused");
    apb_write(REG_ERR_LANES, 32'h100);
    expect_table_refused(1'b0, "after a write of 00000100");
    set_enable(1'b0);
    if (!page_open[0])
      note("lane 0's page ended during the CTRL write");
    apb_write(REG_TBL_DATA, ~saved_word, 1'b1);
    apb_expect(REG_TBL_ADDR, 32'(class_word), "TBL_ADDR after refused table writes");
    expect_table_refused(1'b1, "after a table write refused for a busy lane");

    // The second set's pages are offered at once, and no descriptor may be taken.
    load_case("reload", "2");
    apb_read(REG_STATUS, value);
    check_status_form(value);
    if (page_open[0] && value[0] !== 1'b0)
      fail($sformatf("STATUS reads %h while lane 0 has a page open", value));
    feed_mode = FEED_RANDOM;
    wait_status_idle();
    for (int lane = 0; lane < 8; lane++) begin
      if (page_open[lane])
        fail($sformatf("STATUS reads idle while lane %0d still has a page open", lane));
    end

    // RELOAD
    load_tables();
    apb_write(REG_TBL_ADDR, 32'h3);
    apb_write(REG_TBL_DATA, 32'hA5A5_5A5A, 1'b1);
    apb_expect(REG_TBL_ADDR, 32'h3, "TBL_ADDR after an out-of-order row word");
    set_enable(1'b1);
    wait_traffic_done();
    finish_checks();

    // MAIN RESET IN MID-ROW
    // No traffic follows, so the tables that the reset leaves undefined are not loaded again.
    set_enable(1'b0);
    write_image_word(8 * random_below(256));
    expect_row_open(1'b1, "after the first word of a row");
    expect_table_refused(1'b1, "before rst_n");
    main_reset_pulse(main_reset_cycles());
    wait_status_idle();
    apb_expect(REG_ERR_LANES, 32'h0, "ERR_LANES after rst_n");
    apb_expect(REG_TBL_ADDR, 32'h0, "TBL_ADDR after rst_n");
  endtask

  // PROBE TABLES
  // Row 0 sends byte c (1 to 31) to probe state c. A probe row sends every class but 0
  // to PROBE_OLD, or to PROBE_NEW once rewritten, and class 0 back to state 0.
  localparam bit [7:0] PROBE_OLD = 8'd40;
  localparam bit [7:0] PROBE_NEW = 8'd41;

  function automatic bit [31:0] probe_word(input int state, input int word, input bit [7:0] target);
    bit [31:0] value;
    for (int slot = 0; slot < 4; slot++) begin
      if (4 * word + slot == 0)
        value[8 * slot +: 8] = 8'd0;
      else if (state == 0)
        value[8 * slot +: 8] = 8'(4 * word + slot);
      else
        value[8 * slot +: 8] = target;
    end
    return value;
  endfunction

  function automatic void probe_tables();
    table_clear();
    for (int word = 0; word < 8; word++) begin
      table_image[word] = probe_word(0, word, 8'd0);
      table_needed[word] = 1'b1;
      table_image[8 * PROBE_OLD + word] = 32'h0;
      table_needed[8 * PROBE_OLD + word] = 1'b1;
      table_image[8 * PROBE_NEW + word] = 32'h0;
      table_needed[8 * PROBE_NEW + word] = 1'b1;
    end
    for (int state = 1; state < 32; state++) begin
      for (int word = 0; word < 8; word++) begin
        table_image[8 * state + word] = probe_word(state, word, PROBE_OLD);
        table_needed[8 * state + word] = 1'b1;
      end
    end
    for (int value = 0; value < 256; value++) begin
      if (value < 32)
        table_image[CLASS_BASE + value / 4][8 * (value % 4) +: 8] = 8'(value);
    end
    table_image[ACCEPT_BASE + 1] = 32'h0000_0300;
    for (int address = CLASS_BASE; address < TABLE_WORDS; address++)
      table_needed[address] = 1'b1;
  endfunction

  task automatic run_resets();
    logic [31:0] value;
    int outcome;
    int outcomes [$];
    int probes;
    int state;
    int half;
    int delay;
    int first_okay;
    int setup_target;
    bit [12:0] address_value;
    logic [31:0] saved_address;
    bit [7:0] text [$];
    bit [7:0] body [$];
    bit [63:0] records [$];
    bit [135:0] beats [$];
    string fault;

    load_case("smoke");
    start_up();
    load_tables();
    set_enable(1'b1);
    ready_mode = READY_RANDOM;
    ready_percent = 90;
    feed_mode = FEED_RANDOM;

    // APB RESET ALONE IN MID-TRAFFIC
    // The write on the bus while apb_rst_n is low must not be taken, so TBL_ADDR keeps
    // its value.
    apb_read(REG_TBL_ADDR, saved_address);
    wait_cycles(random_range(150, 400));
    note("apb_rst_n alone");
    fork
      apb_reset_pulse(APB_RESET_CYCLES);
      begin
        @(posedge apb_clk);
        #(APB_SKEW_NS);
        apb_free_time = $realtime;
        apb_access(1'b1, REG_TBL_ADDR, saved_address ^ 32'h0000_1555, value, outcome);
      end
    join
    apb_free_time = $realtime;
    if (outcome != APB_ABORTED)
      fail($sformatf("the TBL_ADDR write during apb_rst_n ended with outcome %0d", outcome));
    apb_expect(REG_CTRL, 32'h1, "CTRL after an APB reset alone");
    apb_expect(REG_TBL_ADDR, saved_address, "TBL_ADDR after an APB reset alone");
    wait_traffic_done();
    wait_status_idle();
    apb_expect(REG_PAGES, 32'(pages_ended), "PAGES after an APB reset alone");

    // MAIN RESET ALONE IN MID-TRAFFIC
    load_case("smoke");
    wait_cycles(random_range(100, 300));
    note("rst_n alone");
    main_reset_pulse(main_reset_cycles());

    // Pages and an access in the first cycle after the reset ends.
    load_case("smoke");
    @(posedge apb_clk);
    #(APB_SKEW_NS);
    apb_free_time = $realtime;
    address_value = 13'(random_range(1, 8191));
    apb_access(1'b1, REG_TBL_ADDR, 32'(address_value), value, outcome);
    wait_status_idle();
    apb_expect(REG_TBL_ADDR, outcome == APB_OKAY ? 32'(address_value) : 32'h0,
               $sformatf("TBL_ADDR after a write that ended with outcome %0d", outcome));

    // A longer main reset with whole accesses inside it.
    wait_cycles(10);
    @(posedge clk);
    #(RESET_SKEW_NS);
    main_reset_assert();
    wait_cycles(RESET_GRACE + 4);
    apb_read(REG_ID, value, 1'b1);
    apb_write(REG_CTRL, 32'h1, 1'b1);
    apb_write(REG_TBL_DATA, 32'h1, 1'b1);
    @(posedge clk);
    #(RESET_SKEW_NS);
    main_reset_release();
    load_case("smoke");
    wait_status_idle();
    apb_expect(REG_CTRL, 32'h0, "CTRL after writes refused during rst_n");
    load_tables();
    set_enable(1'b1);
    wait_traffic_done();
    wait_status_idle();
    apb_expect(REG_PAGES, 32'(pages_ended), "PAGES after rst_n");

    // BOTH RESETS RELEASED 0 TO 3 APB CYCLES APART
    for (int step = 0; step < 7 && fail_count == 0; step++) begin
      delay = step - 3;
      // This traffic only sets a random start state, and the reset drops its records.
      load_case("smoke");
      records_void = 1'b1;
      set_enable(1'b1);
      wait_cycles(random_range(20, 300));
      note($sformatf("both resets, rst_n released %0d apb_clk cycles after apb_rst_n", delay));
      @(posedge clk);
      #(RESET_SKEW_NS);
      if (random_chance(50)) begin
        main_reset_assert();
        #(random_range(0, 5));
        apb_rst_n = 1'b0;
      end else begin
        apb_rst_n = 1'b0;
        #(random_range(0, 5));
        main_reset_assert();
      end
      apb_rst_low_cycle = apb_cycle;
      wait_cycles(2 * MAIN_RESET_CYCLES);
      @(posedge apb_clk);
      #(RESET_SKEW_NS);
      if (delay < 0) begin
        main_reset_release();
        repeat (-delay) @(posedge apb_clk);
        #(RESET_SKEW_NS);
        apb_rst_n = 1'b1;
      end else begin
        apb_rst_n = 1'b1;
        fork
          begin
            repeat (delay) @(posedge apb_clk);
            #(RESET_SKEW_NS);
            main_reset_release();
          end
        join_none
      end
      @(posedge apb_clk);
      #(APB_SKEW_NS);
      apb_free_time = $realtime;
      address_value = 13'(random_range(1, 8191));
      apb_access(1'b1, REG_TBL_ADDR, 32'(address_value), value, outcome);
      if (outcome != APB_OKAY && outcome != APB_ERROR)
        fail($sformatf("the first access after both resets ended with outcome %0d", outcome));
      while (!rst_n)
        @(posedge clk);
      wait_status_idle();
      apb_expect(REG_TBL_ADDR, outcome == APB_OKAY ? 32'(address_value) : 32'h0,
                 $sformatf("TBL_ADDR after a write that ended with outcome %0d", outcome));
      apb_expect(REG_CTRL, 32'h0, "CTRL after both resets");
    end

    // MAIN RESET IN EACH CLK CYCLE OF ONE APB ACCESS
    feed_mode = FEED_IDLE;
    probe_tables();
    load_tables();
    apb_write(REG_TBL_ADDR, 32'(8 * 31));
    apb_write(REG_TBL_DATA, probe_word(31, 0, PROBE_OLD));
    probes = int'(apb_access_cycles) + 3;
    note($sformatf("one table write takes %0d clk cycles", apb_access_cycles));
    if (probes > 62) begin
      note("the access is longer than the 62 probe rows; its last cycles go untested");
      probes = 62;
    end
    for (int probe = 0; probe < probes && fail_count == 0; probe++) begin
      state = 1 + probe / 2;
      half = probe % 2;
      apb_write(REG_TBL_ADDR, 32'(8 * state + 4 * half));
      for (int word = 0; word < 3; word++)
        apb_write(REG_TBL_DATA, probe_word(state, 4 * half + word, PROBE_NEW));
      setup_target = apb_setups + 1;
      fork
        begin
          wait (apb_setups >= setup_target);
          repeat (probe) @(posedge clk);
          #(RESET_SKEW_NS);
          main_reset_assert();
          repeat (main_reset_cycles()) @(posedge clk);
          #(RESET_SKEW_NS);
          main_reset_release();
        end
        apb_access(1'b1, REG_TBL_DATA, probe_word(state, 4 * half + 3, PROBE_NEW), value, outcome);
      join
      outcomes.push_back(outcome);
      if (outcome == APB_OKAY) begin
        for (int word = 0; word < 4; word++)
          table_image[8 * state + 4 * half + word] = probe_word(state, 4 * half + word, PROBE_NEW);
      end else if (outcome != APB_ERROR) begin
        fail($sformatf("the row write with rst_n in its cycle %0d ended with outcome %0d", probe,
                       outcome));
      end
      wait_status_idle();
    end

    // A reset that arrives before the access reaches the clk side must refuse it,
    // and once a later reset lets the write through, every later one must too.
    first_okay = -1;
    foreach (outcomes[probe]) begin
      if (outcomes[probe] == APB_OKAY && first_okay < 0)
        first_okay = probe;
      if (outcomes[probe] == APB_ERROR && first_okay >= 0)
        fail($sformatf("row write refused with rst_n in cycle %0d, but taken in cycle %0d",
                       probe, first_okay));
    end
    if (outcomes.size() > 0 && outcomes[0] != APB_ERROR)
      fail("a row write with rst_n asserted in its setup cycle was taken");
    note($sformatf("row writes taken from reset cycle %0d on", first_okay));

    // The same for a read, around the cycle where writes start to be taken: one that
    // completes returns its register's value.
    for (int probe = first_okay < 3 ? 0 : first_okay - 3; probe < first_okay + 9 && probe < probes && fail_count == 0;
         probe++) begin
      setup_target = apb_setups + 1;
      fork
        begin
          wait (apb_setups >= setup_target);
          repeat (probe) @(posedge clk);
          #(RESET_SKEW_NS);
          main_reset_assert();
          repeat (main_reset_cycles()) @(posedge clk);
          #(RESET_SKEW_NS);
          main_reset_release();
        end
        apb_access(1'b0, REG_ID, 32'h0, value, outcome);
      join
      if (outcome == APB_OKAY && value !== DESIGN_ID)
        fail($sformatf("ID read with rst_n in its cycle %0d returned %h", probe, value));
      else if (outcome != APB_OKAY && outcome != APB_ERROR)
        fail($sformatf("the ID read with rst_n in its cycle %0d ended with outcome %0d", probe, outcome));
      wait_status_idle();
    end

    // Every probe row is read back by a search: group g lands in PROBE_OLD or PROBE_NEW.
    for (int address = 0; address < TABLE_WORDS; address++)
      table_needed[address] = address >= CLASS_BASE || address < 8
                              || address / 8 == PROBE_OLD || address / 8 == PROBE_NEW;
    load_tables();
    set_enable(1'b1);
    for (int probe = 0; probe < outcomes.size(); probe++) begin
      text.push_back(8'(1 + probe / 2));
      text.push_back(probe % 2 == 0 ? 8'd1 : 8'd16);
      repeat (6)
        text.push_back(8'd0);
    end
    literal_page(text, body);
    search_text(16'hB0B0, text, records);
    top_beats(3, 16'hB0B0, body, beats);
    foreach (beats[index])
      pending_beats[3].push_back(beats[index]);
    foreach (records[index])
      records[index] = with_lane(records[index], 3);
    fault = expect_page(3, body, body.size(), records);
    if (fault != "")
      fail(fault);
    feed_mode = FEED_ROUND_ROBIN;
    ready_mode = READY_HIGH;
    wait_traffic_done();
    finish_checks();
  endtask

  task automatic run_feedthrough();
    ft_traffic = 1'b1;
    load_case("smoke");
    start_up();
    load_tables();
    set_enable(1'b1);
    ready_mode = READY_RANDOM;
    ready_percent = 80;
    feed_mode = FEED_ROUND_ROBIN;
    wait_cycles(random_range(100, 200));

    note("rst_n alone");
    main_reset_pulse(main_reset_cycles());
    wait_cycles(random_range(20, 60));

    note("apb_rst_n alone");
    apb_reset_pulse(APB_RESET_CYCLES);
    apb_cycles(2);
    wait_cycles(random_range(20, 60));

    note("rst_n during apb_rst_n");
    fork
      apb_reset_pulse(3 * APB_RESET_CYCLES);
      begin
        wait_cycles(random_range(2, 10));
        main_reset_pulse(main_reset_cycles());
      end
    join
    apb_cycles(2);

    wait_status_idle();
    load_case("smoke");
    load_tables();
    set_enable(1'b1);
    wait_traffic_done();
    finish_checks();
    if (ft_beats < 100)
      fail($sformatf("only %0d feedthrough beats were checked", ft_beats));
  endtask

  // SHORT PAGES
  // No byte of these pages is decompressed, so they need no tables. An empty page ends
  // with a page-end record of length 0. A descriptor that declares bytes but carries
  // page_last, and one that declares none but is followed by data beats, both end
  // with error code 4 at position 0.
  localparam int PAGE_EMPTY  = 0;
  localparam int PAGE_UNSENT = 1;
  localparam int PAGE_SPILL  = 2;

  bit [15:0] short_tag = 16'hE000;

  function automatic void short_page(input int lane, input int kind, ref bit [135:0] beats [$]);
    bit [135:0] beat;
    bit [7:0]   body [$];
    bit [63:0]  records [$];
    bit [63:0]  record;
    int         declared;
    int         data_beats;
    string      fault;

    short_tag++;
    declared = kind == PAGE_UNSENT ? 64 : 0;
    data_beats = kind == PAGE_SPILL ? random_range(1, 6) : 0;
    beat = '0;
    beat[135:133] = lane[2:0];
    beat[132] = data_beats == 0;
    beat[28:16] = 13'(declared);
    beat[15:0] = short_tag;
    beats.push_back(beat);
    for (int index = 0; index < data_beats; index++) begin
      beat = {lane[2:0], 1'(index == data_beats - 1), 4'h0, random_next(), random_next()};
      beats.push_back(beat);
      for (int offset = 0; offset < 16; offset++)
        body.push_back(beat[8 * offset +: 8]);
    end

    if (kind == PAGE_EMPTY) begin
      record = end_record(short_tag, 0);
    end else begin
      record = '0;
      record[15:0] = short_tag;
      record[19:16] = 4'd4;
      record[63:62] = KIND_ERROR;
    end
    records.push_back(with_lane(record, lane));
    fault = expect_page(lane, body, declared, records);
    if (fault != "")
      fail(fault);
  endfunction

  function automatic void queue_short_page(input int lane, input int kind);
    bit [135:0] beats [$];
    short_page(lane, kind, beats);
    foreach (beats[index])
      pending_beats[lane].push_back(beats[index]);
  endfunction

  // ERR_LANES
  // ERRORS counts a page one cycle after ERR_LANES shows it, so once a read of ERRORS
  // shows the page, a read of ERR_LANES must show its lane.
  task automatic wait_errors(input longint count);
    logic [31:0] value;
    for (int poll = 0; poll < STATUS_POLLS; poll++) begin
      apb_read(REG_ERRORS, value);
      if (value === 32'(count))
        return;
    end
    fail($sformatf("ERRORS still reads %h after %0d reads, expected %h", value, STATUS_POLLS, count));
  endtask

  task automatic clear_err_lanes(input bit [31:0] value);
    apb_write(REG_ERR_LANES, value);
    lanes_errored &= ~value[7:0];
  endtask

  task automatic errlanes_each_lane();
    bit [31:0] lane_bit;
    for (int lane = 0; lane < 8 && fail_count == 0; lane++) begin
      lane_bit = 32'(1) << lane;
      queue_short_page(lane, random_chance(50) ? PAGE_UNSENT : PAGE_SPILL);
      wait_errors(pages_errored + 1);
      apb_expect(REG_ERR_LANES, lane_bit, $sformatf("ERR_LANES after an error on lane %0d", lane));
      wait_traffic_done();
      clear_err_lanes(~lane_bit);
      apb_expect(REG_ERR_LANES, lane_bit, $sformatf("ERR_LANES after a write of %h", ~lane_bit));
      clear_err_lanes(lane_bit | {24'(random_next()), 8'h00});
      apb_expect(REG_ERR_LANES, 32'h0, $sformatf("ERR_LANES after a write that clears bit %0d", lane));
    end
  endtask

  // Bits 31 to 8 read 0 with every bit set. Reads, and writes elsewhere, change nothing.
  task automatic errlanes_all_lanes();
    bit [7:0] mask;
    for (int lane = 0; lane < 8; lane++)
      queue_short_page(lane, PAGE_SPILL);
    wait_traffic_done();
    wait_errors(pages_errored);
    apb_expect(REG_ERR_LANES, 32'hFF, "ERR_LANES after an error on every lane");
    mask = 8'(random_range(1, 254));
    clear_err_lanes({24'hFF_FFFF, mask});
    apb_expect(REG_ERR_LANES, {24'h0, ~mask}, $sformatf("ERR_LANES after a write of %h", {24'hFF_FFFF, mask}));
    apb_write(12'h020, 32'hFF, 1'b1);
    apb_write(REG_ERRORS, 32'hFF);
    apb_expect(REG_ERR_LANES, {24'h0, ~mask}, "ERR_LANES after writes to 020 and to ERRORS");
    apb_expect(REG_ERRORS, 32'(pages_errored), "ERRORS after a write to it");
  endtask

  // REFUSED TABLE WRITES
  // Each of the three rules refuses a TBL_DATA write and sets bit 8. The lane bits
  // left by the last task stay set until the combined clear, so a write that
  // clears more than its own bits shows.
  task automatic errlanes_table_refused();
    bit [7:0] lanes;
    int row;
    int address;

    // ENABLE RULE
    apb_write(REG_TBL_ADDR, 32'(CLASS_BASE + random_below(TABLE_WORDS - CLASS_BASE)));
    apb_write(REG_TBL_DATA, 32'(random_next()), 1'b1);
    apb_expect(REG_ERR_LANES, err_lanes_value(), "ERR_LANES after a table write refused with CTRL.enable set");
    clear_err_lanes(32'h0);
    apb_expect(REG_ERR_LANES, err_lanes_value(), "ERR_LANES after a write of 00000000");
    clear_err_lanes(32'h100);
    apb_expect(REG_ERR_LANES, err_lanes_value(), "ERR_LANES after a write of 00000100");

    // ROW RULE
    set_enable(1'b0);
    wait_status_idle();
    row = 8 * random_below(256) + 4 * random_below(2);
    apb_write(REG_TBL_ADDR, 32'(row));
    apb_write(REG_TBL_DATA, 32'(random_next()));
    apb_write(REG_TBL_ADDR, 32'(row + 2));
    apb_write(REG_TBL_DATA, 32'(random_next()), 1'b1);
    apb_expect(REG_TBL_ADDR, 32'(row + 2), "TBL_ADDR after a row word written out of order");
    apb_expect(REG_ERR_LANES, err_lanes_value(), "ERR_LANES after a row word written out of order");
    lanes = 8'(random_next()) & lanes_errored;
    clear_err_lanes({23'(random_next()), 1'b1, lanes});
    apb_expect(REG_ERR_LANES, err_lanes_value(),
               $sformatf("ERR_LANES after a write that clears bit 8 and lanes %b", lanes));

    // ADDRESS BOUND
    // The first address past the table, then one further up.
    for (int trial = 0; trial < 2; trial++) begin
      address = trial == 0 ? TABLE_WORDS : random_range(TABLE_WORDS + 1, 8191);
      apb_write(REG_TBL_ADDR, 32'(address));
      apb_write(REG_TBL_DATA, 32'(random_next()), 1'b1);
      apb_expect(REG_TBL_ADDR, 32'(address), "TBL_ADDR after a write refused past the table");
      apb_expect(REG_ERR_LANES, err_lanes_value(),
                 $sformatf("ERR_LANES after a table write refused at %h", 13'(address)));
      clear_err_lanes(32'h100);
      apb_expect(REG_ERR_LANES, err_lanes_value(), "ERR_LANES after a write of 00000100");
    end
    set_enable(1'b1);
  endtask

  // SAME-CYCLE SET AND CLEAR
  // The cycles in which an access is decided and a lane's error reaches ERR_LANES are
  // not visible at the ports, so they are made to meet by a sweep. Every trial starts
  // from a main reset with both clocks realigned, which puts one ERR_LANES access at
  // the same clk cycle each time, while the error page moves a cycle per trial. A read
  // shows the bit only for an error before its decision cycle, and the bit survives a
  // clear only for an error in that cycle or later, so exactly one of the two holds at
  // every offset. A clear that won over a set would leave an offset with neither.
  localparam int SWEEP_SPAN     = 128;   // clk cycles searched for the crossing
  localparam int SWEEP_WIDTH    = 12;    // clk cycles swept around it
  localparam int SWEEP_APB_WAIT = 8;     // apb_clk cycles from the page base to the access

  string  sweep_timing = "";
  longint sweep_latency = -1;

  task automatic sweep_trial(input int lane, input int offset, input bit clear, output bit bit_seen);
    bit [135:0]  beats [$];
    logic [31:0] value;
    bit [31:0]   lane_bit;
    int          outcome;
    longint      mark;
    longint      base;
    longint      latency;
    string       timing;

    // RESTART
    lane_bit = 32'(1) << lane;
    @(posedge clk);
    #(RESET_SKEW_NS);
    main_reset_assert();
    wait_cycles(RESET_GRACE + 2);
    realign_clocks();
    mark = cycle;
    wait_cycles(main_reset_cycles());
    #(RESET_SKEW_NS);
    main_reset_release();
    set_enable(1'b1);
    base = cycle;
    short_page(lane, PAGE_UNSENT, beats);

    // FIXED ACCESS, MOVING PAGE
    fork
      begin
        apb_cycles(SWEEP_APB_WAIT);
        apb_access(clear, REG_ERR_LANES, lane_bit, value, outcome);
      end
      begin
        repeat (offset + 1) @(posedge clk);
        foreach (beats[index])
          pending_beats[lane].push_back(beats[index]);
      end
    join
    timing = $sformatf("page base %0d, setup %0d and end %0d clk cycles after the restart", base - mark,
                       apb_setup_cycle - mark, apb_setup_cycle + apb_access_cycles - mark);
    if (outcome != APB_OKAY)
      fail($sformatf("the ERR_LANES %s at page offset %0d ended with outcome %0d", clear ? "clear" : "read",
                     offset, outcome));

    wait_traffic_done();
    latency = last_record_cycle - base - offset;
    if (clear) begin
      apb_expect(REG_ERRORS, 32'h1, "ERRORS after one error page");
      apb_read(REG_ERR_LANES, value);
    end
    if ((value & ~lane_bit) != 0)
      fail($sformatf("ERR_LANES reads %h with an error on lane %0d alone", value, lane));
    bit_seen = value[lane] === 1'b1;

    // The access and the record's latency must repeat in every trial, or the page did
    // not move against the decision cycle one cycle per offset.
    if (sweep_timing == "") begin
      sweep_timing = timing;
      sweep_latency = latency;
    end
    if (timing != sweep_timing)
      fail($sformatf("trial timing changed: %s, the first trial had %s", timing, sweep_timing));
    if (latency != sweep_latency)
      fail($sformatf("the error record came %0d cycles after its page, in the first trial %0d", latency,
                     sweep_latency));
  endtask

  task automatic errlanes_sweep();
    int lane;
    int low;
    int high;
    int middle;
    int first;
    int shown_count;
    int kept_count;
    bit shown;
    bit kept;

    lane = random_below(8);
    feed_mode = FEED_ROUND_ROBIN;
    ready_mode = READY_HIGH;

    // Reads alone find the first offset whose error comes too late for the read.
    low = 0;
    high = SWEEP_SPAN;
    while (high - low > 1 && fail_count == 0) begin
      middle = (low + high) / 2;
      sweep_trial(lane, middle, 1'b0, shown);
      if (shown)
        low = middle;
      else
        high = middle;
    end
    note($sformatf("lane %0d: reads of ERR_LANES miss the error from page offset %0d on (%s)", lane, high,
                   sweep_timing));

    first = high < SWEEP_WIDTH / 2 ? 0 : high - SWEEP_WIDTH / 2;
    shown_count = 0;
    kept_count = 0;
    for (int offset = first; offset < first + SWEEP_WIDTH && fail_count == 0; offset++) begin
      sweep_trial(lane, offset, 1'b0, shown);
      sweep_trial(lane, offset, 1'b1, kept);
      if (shown && kept)
        fail($sformatf("page offset %0d: the read showed lane %0d's error, and the bit survived the clear",
                       offset, lane));
      if (!shown && !kept)
        fail($sformatf("page offset %0d: the read missed lane %0d's error, and the clear removed the bit, so a clear won over a set in one cycle",
                       offset, lane));
      shown_count += shown;
      kept_count += kept;
    end
    if (fail_count == 0 && (shown_count == 0 || kept_count == 0))
      fail($sformatf("the sweep from page offset %0d did not cross the decision cycle: %0d reads showed the bit, %0d bits survived",
                     first, shown_count, kept_count));
  endtask

  // RESETS AND ERR_LANES
  // The quiet lane has no traffic and lanes outside error_lanes get only empty pages,
  // so their bits show whether the APB reset or the write refused during it touched
  // the register.
  task automatic errlanes_apb_reset();
    logic [31:0] value;
    int outcome;
    int quiet_lane;
    bit [7:0] error_lanes;

    // A table write refused with CTRL.enable set gives bit 8, which the APB reset must keep.
    apb_write(REG_TBL_DATA, 32'(random_next()), 1'b1);
    for (int lane = 0; lane < 8; lane++)
      queue_short_page(lane, PAGE_UNSENT);
    wait_traffic_done();
    wait_errors(pages_errored);
    apb_expect(REG_ERR_LANES, err_lanes_value(), "ERR_LANES after an error on every lane");

    quiet_lane = random_below(8);
    error_lanes = 8'(random_next());
    for (int lane = 0; lane < 8; lane++) begin
      if (lane != quiet_lane) begin
        repeat (random_range(8, 16))
          queue_short_page(lane, error_lanes[lane] ? random_below(3) : PAGE_EMPTY);
      end
    end
    ready_mode = READY_RANDOM;
    ready_percent = 90;
    feed_mode = FEED_RANDOM;
    wait_cycles(random_range(30, 90));

    note("apb_rst_n alone");
    if (!work_left())
      fail("the traffic ended before apb_rst_n");
    fork
      apb_reset_pulse(APB_RESET_CYCLES);
      begin
        @(posedge apb_clk);
        #(APB_SKEW_NS);
        apb_free_time = $realtime;
        apb_access(1'b1, REG_ERR_LANES, 32'hFF, value, outcome);
      end
    join
    if (outcome != APB_ABORTED)
      fail($sformatf("the ERR_LANES write during apb_rst_n ended with outcome %0d", outcome));

    // A clear in the first apb_clk cycle after the reset.
    apb_free_time = $realtime;
    apb_access(1'b1, REG_ERR_LANES, 32'(1) << quiet_lane, value, outcome);
    if (outcome != APB_OKAY)
      fail($sformatf("the ERR_LANES write right after apb_rst_n ended with outcome %0d", outcome));
    lanes_errored[quiet_lane] = 1'b0;
    wait_traffic_done();
    wait_status_idle();
    apb_expect(REG_ERR_LANES, err_lanes_value(), "ERR_LANES after apb_rst_n alone in mid-traffic");
    apb_expect(REG_ERRORS, 32'(pages_errored), "ERRORS after apb_rst_n alone");
  endtask

  // AN ERR_LANES CLEAR CUT BY THE APB RESET
  // A clear of every bit starts, and apb_rst_n asserts a swept number of apb_clk cycles
  // after its setup phase. An early cut reaches the bridge before the request has
  // crossed to clk and changes nothing; a later one finds the request applied on the
  // clk side and never answered; the latest come after the answer. Each trial must
  // leave ERR_LANES whole or cleared, never another value, and the read of ID in the
  // first apb_clk cycle after the reset must get ID, not the cut access's answer. The
  // sweep must see a cut clear that was applied and one that was not, or it did not
  // cross the cycle in which the request reaches the clk side.
  localparam int CUT_SPAN = 8;    // apb_clk cycles from the setup phase to the cut

  task automatic errlanes_cut_clear();
    logic [31:0] value;
    logic [31:0] again;
    int outcome;
    int id_outcome;
    int applied_count;
    int dropped_count;
    int answered_count;

    applied_count = 0;
    dropped_count = 0;
    answered_count = 0;
    for (int cut = 1; cut <= CUT_SPAN && fail_count == 0; cut++) begin
      for (int lane = 0; lane < 8; lane++)
        queue_short_page(lane, PAGE_UNSENT);
      wait_traffic_done();
      wait_errors(pages_errored);
      apb_expect(REG_ERR_LANES, 32'hFF, $sformatf("ERR_LANES before the clear cut after %0d apb_clk cycles", cut));

      @(posedge apb_clk);
      #(APB_SKEW_NS);
      apb_free_time = $realtime;
      fork
        apb_access(1'b1, REG_ERR_LANES, 32'hFF, value, outcome);
        begin
          repeat (cut - 1) @(posedge apb_clk);
          apb_reset_pulse(APB_RESET_CYCLES);
        end
      join
      apb_free_time = $realtime;
      apb_access(1'b0, REG_ID, 32'h0, value, id_outcome);
      if (id_outcome != APB_OKAY || value !== DESIGN_ID)
        fail($sformatf("the ID read right after the clear cut after %0d apb_clk cycles ended with outcome %0d and %h",
                       cut, id_outcome, value));
      apb_read(REG_ERR_LANES, value);
      apb_read(REG_ERR_LANES, again);
      if (again !== value)
        fail($sformatf("ERR_LANES reads %h and then %h after the clear cut after %0d apb_clk cycles", value,
                       again, cut));
      if (outcome == APB_OKAY) begin
        answered_count++;
        if (value !== 32'h0)
          fail($sformatf("ERR_LANES reads %h after the answered clear before a cut after %0d apb_clk cycles",
                         value, cut));
      end else if (outcome == APB_ABORTED) begin
        if (value === 32'h0)
          applied_count++;
        else if (value === 32'hFF)
          dropped_count++;
        else
          fail($sformatf("ERR_LANES reads %h after the clear cut after %0d apb_clk cycles, neither whole nor cleared",
                         value, cut));
      end else begin
        fail($sformatf("the ERR_LANES clear cut after %0d apb_clk cycles ended with outcome %0d", cut, outcome));
      end
      lanes_errored = value[7:0];
    end
    note($sformatf("clears cut by apb_rst_n: %0d dropped, %0d applied and not answered, %0d answered", dropped_count,
                   applied_count, answered_count));
    if (fail_count == 0 && (applied_count == 0 || dropped_count == 0))
      fail($sformatf("the cut sweep did not cross the request's arrival at clk: %0d dropped, %0d applied",
                     dropped_count, applied_count));
  endtask

  task automatic errlanes_main_reset();
    logic [31:0] value;
    int outcome;
    int first_lane;

    expect_table_refused(1'b1, "before rst_n");
    for (int lane = 0; lane < 8; lane++) begin
      repeat (random_range(8, 16))
        queue_short_page(lane, random_below(3));
    end
    wait_cycles(random_range(30, 90));

    note("rst_n alone");
    if (!work_left())
      fail("the traffic ended before rst_n");
    @(posedge clk);
    #(RESET_SKEW_NS);
    main_reset_assert();
    wait_cycles(RESET_GRACE + 4);
    apb_read(REG_ERR_LANES, value, 1'b1);
    apb_write(REG_ERR_LANES, 32'hFF, 1'b1);
    @(posedge clk);
    #(RESET_SKEW_NS);
    main_reset_release();

    // A page from the first clk cycle and a read in the first apb_clk cycle after the
    // reset. The page waits for CTRL.enable.
    first_lane = random_below(8);
    queue_short_page(first_lane, PAGE_UNSENT);
    @(posedge apb_clk);
    #(APB_SKEW_NS);
    apb_free_time = $realtime;
    apb_access(1'b0, REG_ERR_LANES, 32'h0, value, outcome);
    if (outcome == APB_OKAY && value !== 32'h0)
      fail($sformatf("ERR_LANES read right after rst_n returned %h", value));
    else if (outcome != APB_OKAY && outcome != APB_ERROR)
      fail($sformatf("the ERR_LANES read right after rst_n ended with outcome %0d", outcome));
    wait_status_idle();
    apb_expect(REG_ERR_LANES, 32'h0, "ERR_LANES after rst_n alone in mid-traffic");
    set_enable(1'b1);
    wait_traffic_done();
    wait_errors(pages_errored);
    apb_expect(REG_ERR_LANES, 32'(1) << first_lane, "ERR_LANES after the first page after rst_n");
  endtask

  task automatic run_errlanes();
    start_up();
    apb_expect(REG_ERR_LANES, 32'h0, "ERR_LANES after reset");
    set_enable(1'b1);
    feed_mode = FEED_ROUND_ROBIN;
    ready_mode = READY_HIGH;
    errlanes_each_lane();
    errlanes_all_lanes();
    errlanes_table_refused();
    errlanes_sweep();
    errlanes_cut_clear();
    errlanes_apb_reset();
    errlanes_main_reset();
    apb_expect(REG_ID, DESIGN_ID, "ID");
    finish_checks();
  endtask

  // CROSSING WINDOWS
  // A copy replayed as windows of eight positions writes two records into a lane's
  // record FIFO in one cycle when a window crosses a group boundary with accepting
  // positions on both sides. The text repeats every three groups with accepting
  // positions 7, 8 and 20 of the period, so every group has one record and none can
  // merge into a record that went to the wrong entry and repair it. Three records a
  // period move the FIFO's write index through every entry. All eight lanes run at
  // once into one output, which keeps their FIFOs close to full, so an entry written
  // twice overwrites a record still waiting.
  localparam bit [7:0] CROSS_MARK   = 8'h2A;   // the only accepting byte
  localparam int       CROSS_PERIOD = 24;
  localparam int       CROSS_TEXT   = 2400;    // bytes a page

  function automatic bit [7:0] crossing_byte(input int position);
    int phase;
    phase = position % CROSS_PERIOD;
    if (phase == 7 || phase == 8 || phase == 20)
      return CROSS_MARK;
    return 8'h61 + 8'(phase);
  endfunction

  function automatic void crossing_tables();
    table_clear();
    table_image[CLASS_BASE + CROSS_MARK / 4][8 * (CROSS_MARK % 4) +: 8] = 8'd1;
    table_image[0] = 32'h0000_0100;
    table_image[8] = 32'h0000_0100;
    table_image[ACCEPT_BASE] = 32'h0000_0002;
    void'(table_mark_needed());
  endfunction

  function automatic void push_extension(ref bit [7:0] body [$], input int value);
    while (value >= 255) begin
      body.push_back(8'hFF);
      value -= 255;
    end
    body.push_back(8'(value));
  endfunction

  // Copies at offset one period, each after a literal run of random length, so the
  // windows start at every position of a group.
  function automatic void crossing_body(ref bit [7:0] body [$]);
    int position;
    int literals;
    int length;

    body.delete();
    position = 0;
    literals = CROSS_PERIOD + random_range(0, 7);
    forever begin
      length = random_range(40, 160);
      if (position + literals + length + 8 > CROSS_TEXT)
        break;
      body.push_back({4'(literals < 15 ? literals : 15), 4'(length - 4 < 15 ? length - 4 : 15)});
      if (literals >= 15)
        push_extension(body, literals - 15);
      for (int index = 0; index < literals; index++)
        body.push_back(crossing_byte(position + index));
      position += literals;
      body.push_back(8'(CROSS_PERIOD));
      body.push_back(8'h00);
      if (length - 4 >= 15)
        push_extension(body, length - 19);
      position += length;
      literals = random_range(1, 7);
    end

    // The page ends with literals.
    literals = CROSS_TEXT - position;
    body.push_back({4'(literals < 15 ? literals : 15), 4'h0});
    if (literals >= 15)
      push_extension(body, literals - 15);
    for (int index = 0; index < literals; index++)
      body.push_back(crossing_byte(position + index));
  endfunction

  task automatic run_crossings();
    bit [7:0]   text [$];
    int         source [$];
    bit         literal [$];
    bit [7:0]   body [$];
    bit [63:0]  records [$];
    bit [135:0] beats [$];
    bit [15:0]  tag;
    string      fault;

    crossing_tables();
    start_up();
    load_tables();
    set_enable(1'b1);

    for (int lane = 0; lane < 8 && fail_count == 0; lane++) begin
      tag = 16'hC000 | 16'(lane);
      crossing_body(body);
      decode_page(body, body.size(), text, source, literal);
      if (text.size() != CROSS_TEXT)
        fail($sformatf("lane %0d: the crossing page decodes to %0d bytes, expected %0d", lane, text.size(),
                       CROSS_TEXT));
      foreach (text[position]) begin
        if (text[position] != crossing_byte(position)) begin
          fail($sformatf("lane %0d: the crossing page has %h at position %0d", lane, text[position], position));
          break;
        end
      end
      records.delete();
      search_text(tag, text, records);
      if (records.size() != 3 * CROSS_TEXT / CROSS_PERIOD + 1)
        fail($sformatf("lane %0d: the crossing page gives %0d records", lane, records.size()));
      foreach (records[index])
        records[index] = with_lane(records[index], lane);
      fault = expect_page(lane, body, body.size(), records);
      if (fault != "")
        fail(fault);
      beats.delete();
      top_beats(lane, tag, body, beats);
      foreach (beats[index])
        pending_beats[lane].push_back(beats[index]);
    end

    ready_mode = READY_RANDOM;
    ready_percent = 80;
    feed_mode = FEED_ROUND_ROBIN;
    wait_traffic_done();
    finish_checks();
  endtask

  task automatic run_test();
    case (test_name)
      "smoke":       run_case("smoke", FEED_ROUND_ROBIN, READY_HIGH, 100);
      "workload":    run_workload();
      "random": begin
        run_case("random", FEED_RANDOM, READY_RANDOM, 85);
        ready_mode = READY_RANDOM;
        feed_mode = FEED_RANDOM;
        run_next_case("tables", "2");
      end
      "offsets":     run_case("offsets", FEED_ROUND_ROBIN, READY_RANDOM, 95);
      "malformed":   run_case("malformed", FEED_RANDOM, READY_RANDOM, 95);
      "flood":       run_flood();
      "stalls":      run_case("stalls", FEED_RANDOM, READY_PHASES, 100);
      "credit":      run_credit();
      "reload":      run_reload();
      "resets":      run_resets();
      "feedthrough": run_feedthrough();
      "errlanes": begin
        run_crossings();
        run_errlanes();
      end
      default:       fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  endtask

  // END OF RUN
  task automatic finish_run();
    if (finishing)
      return;
    finishing = 1'b1;
    note($sformatf("%s seed %0d: %0d beats taken, %0d records checked, %0d records left, %0d feedthrough beats, %0d groups split",
                   test_name, seed, beats_taken, records_taken, records_left(), ft_beats, expect_split));
    if (fail_count == 0 && work_left())
      fail("the run ended with work left");
    if (fail_count == 0 && (beats_taken == 0 || records_taken == 0))
      fail("the run moved no page beat or no record");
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
        repeat (64) @(posedge clk);
        if (fail_count > 0 && !finishing)
          report_progress();
        finish_run();
      end
      if (cycle > cycle_limit) begin
        fail($sformatf("watchdog: the run passed %0d clk cycles", cycle_limit));
        report_progress();
        finish_run();
      end
    end
  endtask

  // START
  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("cases=%s", case_root));
    void'($value$plusargs("cycle_limit=%d", cycle_limit));
    void'($value$plusargs("period_ns=%f", period_ns));
    random_seed(seed);
    table_clear();
    apb_phase_ns = real'(random_below(1000)) / 100.0;
    for (int lane = 0; lane < 8; lane++) begin
      page_open[lane] = 1'b0;
      expect_clear(lane);
    end
    for (int slot = 0; slot < 4; slot++) begin
      ft_valid_log[slot] = 1'b0;
      ft_data_log[slot] = '0;
    end
    note($sformatf("test %s seed %0d clk period %0.4f ns", test_name, seed, period_ns));
    fork
      run_clk();
      run_apb_clk();
      run_cycles();
      run_apb_checks();
      run_watchdog();
      run_test();
    join_none
  end

endmodule

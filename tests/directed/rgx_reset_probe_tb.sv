// Main resets in every clk cycle of a table write, and held at their minimum against APB accesses.
`timescale 1ns/1ps

module rgx_reset_probe_tb;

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
  localparam bit [31:0] ROW_OPEN      = 32'h0000_0200;
  localparam bit [31:0] TABLE_REFUSED = 32'h0000_0100;

  // BENCH LIMITS
  localparam real    DRIVE_SKEW_NS         = 0.1;
  localparam real    RESET_SKEW_NS         = 0.3;
  localparam real    APB_SKEW_NS           = 1.0;
  localparam int     MAIN_RESET_CYCLES     = 32;     // minimum rst_n length in clk cycles
  localparam int     MAIN_RESET_CYCLES_GHZ = 34;     // the same at 1 GHz
  localparam real    GHZ_PERIOD_LIMIT_NS   = 1.1;    // periods below this are the 1 GHz grade
  localparam int     APB_RESET_CYCLES      = 4;
  localparam int     APB_WAIT_LIMIT        = 300;    // apb_clk cycles for one access
  localparam int     STATUS_POLLS          = 200;
  localparam int     SEARCH_LIMIT          = 4000;   // clk cycles for the eight probe pages
  localparam longint CYCLE_LIMIT           = 3_000_000;
  localparam int     HOLD_PHASES           = 2;      // apb_clk edge positions within a clk cycle

  // OUTCOMES OF AN APB ACCESS
  localparam int APB_OKAY    = 0;
  localparam int APB_ERROR   = 1;
  localparam int APB_TIMEOUT = 3;

  // PROBE TABLES
  // Row 0 sends byte c (1 to 31) to state c. A probe row sends every class but 0 to
  // PROBE_OLD, or to PROBE_NEW once rewritten, and class 0 back to state 0. Both
  // targets accept and lead back to state 0.
  localparam bit [7:0] PROBE_OLD = 8'd40;
  localparam bit [7:0] PROBE_NEW = 8'd41;

  // RUN SETTINGS
  string       test_name = "probe";
  int unsigned seed = 1;
  real         period_ns = 1.1765;

  // CLOCKS
  real     apb_period_ns = 10.0;
  real     apb_phase_ns = 0.0;
  real     apb_shift_ns = 0.0;       // added once to the next low phase of apb_clk
  logic    clk = 1'b0;
  logic    apb_clk = 1'b0;
  longint  cycle = 0;
  longint  clk_edge_ps = 0;
  longint  clk_period_ps = 0;
  longint  apb_edge_ps = 0;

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

  function automatic void fail(input string message);
    fail_count++;
    $display("BENCH FAIL cycle %0d (%0t): %s", cycle, $time, message);
  endfunction

  function automatic void note(input string message);
    $display("cycle %0d (%0t): %s", cycle, $time, message);
  endfunction

  function automatic longint time_ps(input realtime value);
    return longint'(value * 1000.0);
  endfunction

  function automatic string outcome_text(input int outcome);
    case (outcome)
      APB_OKAY:  return "taken";
      APB_ERROR: return "refused";
      default:   return "not answered";
    endcase
  endfunction

  // CLOCK GENERATORS
  task automatic run_clk();
    forever begin
      #(period_ns / 2.0);
      if (cycle > 0)
        clk_period_ps = time_ps($realtime) - clk_edge_ps;
      clk_edge_ps = time_ps($realtime);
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
      apb_edge_ps = time_ps($realtime);
      apb_clk = 1'b1;
      #(apb_period_ns / 2.0);
      apb_clk = 1'b0;
      if (apb_shift_ns > 0.0) begin
        #(apb_shift_ns);
        apb_shift_ns = 0.0;
      end
    end
  endtask

  // PAGES AND RECORDS
  bit [135:0] pending_beats [8][$];
  bit [63:0]  records_taken [8][$];
  bit         search_open = 1'b0;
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
    if (match_valid !== 1'b1)
      return;
    if ($isunknown(match_data)) begin
      fail($sformatf("record with unknown bits: %h", match_data));
      return;
    end
    if (!search_open) begin
      fail($sformatf("record outside a search: %s", record_text(match_data)));
      return;
    end
    records_taken[match_data[61:59]].push_back(match_data);
  endfunction

  // A beat offered while its ready is high is transferred at the next edge.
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
  longint  setup_ps = 0;
  longint  access_cycles = 0;
  longint  longest_access = 0;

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
    setup_ps = time_ps($realtime);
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
    access_cycles = cycle - setup_cycle;
    if (access_cycles > longest_access)
      longest_access = access_cycles;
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

  // STATUS must read its row-open bit as 0 on every read after a main reset.
  task automatic wait_status_idle(input string what);
    logic [31:0] value;
    for (int poll = 0; poll < STATUS_POLLS; poll++) begin
      apb_read(REG_STATUS, value);
      if (value[31:10] != 0 || value[8] != (value[7:0] == 8'hFF) || value[9] !== 1'b0) begin
        fail($sformatf("STATUS reads %h %s, expected row_open 0 and bit 8 the AND of bits 7 to 0",
                       value, what));
        return;
      end
      if (value == ALL_IDLE)
        return;
    end
    fail($sformatf("STATUS still reads %h %s after %0d reads", value, what, STATUS_POLLS));
  endtask

  // RESETS
  longint reset_cycle = 0;

  function automatic int main_reset_cycles();
    return period_ns < GHZ_PERIOD_LIMIT_NS ? MAIN_RESET_CYCLES_GHZ : MAIN_RESET_CYCLES;
  endfunction

  // Both resets from time zero, then the design identifier and an idle STATUS.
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

  // Asserts rst_n a skew after the clk edge that starts the cycle offset cycles away from
  // the cycle holding setup_target (picoseconds), and releases it exactly cycles clk
  // cycles later.
  task automatic main_reset_at(input longint setup_target, input int offset, input int cycles);
    longint target;
    target = setup_target + offset * clk_period_ps;
    forever begin
      @(posedge clk);
      if (clk_edge_ps > target) begin
        fail($sformatf("bench: the clk edge before %0d ps has passed", target));
        break;
      end
      if (target < clk_edge_ps + clk_period_ps)
        break;
    end
    #(RESET_SKEW_NS);
    rst_n = 1'b0;
    reset_cycle = cycle;
    repeat (cycles) @(posedge clk);
    #(RESET_SKEW_NS);
    rst_n = 1'b1;
  endtask

  // One access whose setup phase starts at the second apb_clk edge from now, against a
  // main reset asserted offset clk cycles from the setup's cycle. Returns once both ended.
  task automatic probe_access(input int offset, input int cycles, input bit write, input bit [11:0] address,
                              input bit [31:0] value, output logic [31:0] read_data, output int outcome);
    longint setup_target;
    logic [31:0] data;
    int result;
    @(posedge apb_clk);
    setup_target = apb_edge_ps + time_ps(apb_period_ns + APB_SKEW_NS);
    fork
      main_reset_at(setup_target, offset, cycles);
      begin
        @(posedge apb_clk);
        #(APB_SKEW_NS);
        apb_free_time = $realtime;
        apb_access(write, address, value, data, result);
      end
    join
    read_data = data;
    outcome = result;
    if (setup_ps != setup_target || reset_cycle - setup_cycle != longint'(offset))
      fail($sformatf("bench: setup at %0d ps, planned %0d; rst_n in cycle %0d of the access, planned %0d",
                     setup_ps, setup_target, reset_cycle - setup_cycle, offset));
  endtask

  // Moves apb_clk so that its edges fall at phase_ps after a clk edge. The clocks keep
  // that relation at 1 GHz, where the APB period is a whole number of clk cycles.
  task automatic set_apb_phase(input longint phase_ps);
    longint now;
    longint shift;
    @(posedge apb_clk);
    now = (apb_edge_ps + time_ps(apb_period_ns) - clk_edge_ps) % clk_period_ps;
    shift = ((phase_ps - now) % clk_period_ps + clk_period_ps) % clk_period_ps;
    apb_shift_ns = real'(shift) / 1000.0;
    repeat (3) @(posedge apb_clk);
    #(APB_SKEW_NS);
    apb_free_time = $realtime;
    note($sformatf("apb_clk edges now %0d ps after a clk edge",
                   ((apb_edge_ps - clk_edge_ps) % clk_period_ps + clk_period_ps) % clk_period_ps));
  endtask

  // TABLES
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
      table_needed[8 * int'(PROBE_OLD) + word] = 1'b1;
      table_needed[8 * int'(PROBE_NEW) + word] = 1'b1;
    end
    for (int state = 1; state < 32; state++) begin
      for (int word = 0; word < 8; word++) begin
        table_image[8 * state + word] = probe_word(state, word, PROBE_OLD);
        table_needed[8 * state + word] = 1'b1;
      end
    end
    for (int value = 0; value < 32; value++)
      table_image[CLASS_BASE + value / 4][8 * (value % 4) +: 8] = 8'(value);
    table_image[ACCEPT_BASE + 1] = 32'h0000_0300;
    for (int address = CLASS_BASE; address < TABLE_WORDS; address++)
      table_needed[address] = 1'b1;
  endfunction

  task automatic load_tables();
    int next_address;
    next_address = -1;
    for (int address = 0; address < TABLE_WORDS; address++) begin
      if (!table_needed[address])
        continue;
      if (address != next_address)
        apb_write(REG_TBL_ADDR, 32'(address));
      apb_write(REG_TBL_DATA, table_image[address]);
      next_address = address + 1;
      if (fail_count > 0)
        return;
    end
    apb_expect(REG_TBL_ADDR, 32'(next_address), "TBL_ADDR after the table load");
  endtask

  // SEARCH
  // Each lane gets one page that steps from state 0 into the probe state and out over
  // one class of every word of its two rows, one group for each word.
  task automatic search_rows(input int state, input string what);
    bit [7:0]  text [$];
    bit [7:0]  body [$];
    bit [135:0] beats [$];
    bit [63:0] records [$];
    bit [63:0] expected [8][$];
    bit [63:0] got;
    bit [63:0] want;
    bit [15:0] tag;
    int        group;
    int        address;
    int        waited;
    bit        busy;

    for (int word = 0; word < 8; word++) begin
      text.push_back(8'(state));
      text.push_back(8'(4 * word + 1));
      repeat (6)
        text.push_back(8'd0);
    end
    literal_page(text, body);
    for (int lane = 0; lane < 8; lane++) begin
      tag = 16'(16 * state + lane);
      beats.delete();
      top_beats(lane, tag, body, beats);
      foreach (beats[index])
        pending_beats[lane].push_back(beats[index]);
      records.delete();
      search_text(tag, text, records);
      expected[lane].delete();
      foreach (records[index])
        expected[lane].push_back(with_lane(records[index], lane));
      records_taken[lane].delete();
    end

    search_open = 1'b1;
    apb_write(REG_CTRL, 32'h1);
    waited = 0;
    do begin
      @(posedge clk);
      waited++;
      busy = 1'b0;
      for (int lane = 0; lane < 8; lane++)
        busy |= pending_beats[lane].size() > 0 || records_taken[lane].size() < expected[lane].size();
    end while (busy && waited < SEARCH_LIMIT);
    apb_write(REG_CTRL, 32'h0);
    repeat (20) @(posedge clk);
    search_open = 1'b0;

    for (int lane = 0; lane < 8; lane++) begin
      if (pending_beats[lane].size() > 0 || records_taken[lane].size() != expected[lane].size()) begin
        fail($sformatf("%s: lane %0d gave %0d of %0d records, %0d beats unsent after %0d cycles", what, lane,
                       records_taken[lane].size(), expected[lane].size(), pending_beats[lane].size(), waited));
        pending_beats[lane].delete();
        continue;
      end
      for (int index = 0; index < expected[lane].size(); index++) begin
        got = records_taken[lane][index];
        want = expected[lane][index];
        group = int'(want[24:16]);
        address = 8 * state + group;
        if (got == want)
          continue;
        if (got[63:62] == KIND_MATCH && want[63:62] == KIND_MATCH && got[24:0] == want[24:0]
            && got[61:41] == want[61:41] && got[32:25] == want[32:25]
            && (got[40:33] == PROBE_OLD || got[40:33] == PROBE_NEW))
          fail($sformatf("%s: lane %0d holds the %s word at %h, expected the %s one", what, lane,
                         got[40:33] == PROBE_NEW ? "new" : "old", 13'(address),
                         want[40:33] == PROBE_NEW ? "new" : "old"));
        else
          fail($sformatf("%s: lane %0d record %0d is %s, expected %s", what, lane, index,
                         record_text(got), record_text(want)));
      end
    end
    wait_status_idle($sformatf("after the search of %s", what));
    apb_expect(REG_PAGES, 32'h8, $sformatf("PAGES after the search of %s", what));
    apb_expect(REG_ERR_LANES, 32'h0, $sformatf("ERR_LANES after the search of %s", what));
  endtask

  // PROBE: A MAIN RESET IN EVERY CLK CYCLE OF A ROW WRITE
  // A row's first three words are written, and the fourth meets rst_n asserted in clk
  // cycle offset of its access, counted from the cycle of its setup phase.
  task automatic probe_row(input int index, input int offset, input int cycles, output int outcome);
    int state;
    int half;
    int base;
    logic [31:0] value;
    string what;

    state = 1 + index % 31;
    half = index % 2;
    base = 8 * state + 4 * half;

    // Old row, then three words of the new one
    apb_write(REG_TBL_ADDR, 32'(base));
    for (int word = 0; word < 4; word++) begin
      table_image[base + word] = probe_word(state, 4 * half + word, PROBE_OLD);
      apb_write(REG_TBL_DATA, table_image[base + word]);
    end
    apb_write(REG_TBL_ADDR, 32'(base));
    for (int word = 0; word < 3; word++)
      apb_write(REG_TBL_DATA, probe_word(state, 4 * half + word, PROBE_NEW));
    apb_expect(REG_STATUS, ALL_IDLE | ROW_OPEN, "STATUS before the row's fourth word");

    // Fourth word against the reset
    probe_access(offset, cycles, 1'b1, REG_TBL_DATA, probe_word(state, 4 * half + 3, PROBE_NEW), value,
                 outcome);
    what = $sformatf("rst_n in clk cycle %0d of the row write (%s)", offset, outcome_text(outcome));
    if (outcome != APB_OKAY && outcome != APB_ERROR) begin
      fail($sformatf("%s: the write to %h was not answered", what, 13'(base + 3)));
      return;
    end
    if (outcome == APB_OKAY) begin
      for (int word = 0; word < 4; word++)
        table_image[base + word] = probe_word(state, 4 * half + word, PROBE_NEW);
    end

    // First accesses after the reset
    apb_expect(REG_ID, DESIGN_ID, $sformatf("ID read first after %s", what));
    wait_status_idle($sformatf("after %s", what));
    apb_expect(REG_ERR_LANES, 32'h0, $sformatf("ERR_LANES after %s", what));
    apb_expect(REG_TBL_ADDR, 32'h0, $sformatf("TBL_ADDR after %s", what));
    apb_expect(REG_CTRL, 32'h0, $sformatf("CTRL after %s", what));
    apb_expect(REG_PAGES, 32'h0, $sformatf("PAGES after %s", what));

    // The reset ended the row, so its fourth word alone is refused
    apb_write(REG_TBL_ADDR, 32'(base + 3));
    apb_write(REG_TBL_DATA, probe_word(state, 4 * half + 3, PROBE_NEW), 1'b1);
    apb_expect(REG_ERR_LANES, TABLE_REFUSED, $sformatf("ERR_LANES after a lone fourth word, %s", what));
    apb_write(REG_ERR_LANES, TABLE_REFUSED);

    search_rows(state, what);
  endtask

  task automatic run_probe();
    int cycles;
    int first;
    int last;
    int outcome;
    int outcomes [$];
    int first_taken;

    cycles = main_reset_cycles();
    start_up();
    probe_tables();
    longest_access = 0;
    load_tables();
    first = -1;
    last = int'(longest_access) + 2;
    note($sformatf("a table write takes up to %0d clk cycles; rst_n for %0d cycles in each of cycles %0d to %0d",
                   longest_access, cycles, first, last));

    for (int offset = first; offset <= last && fail_count == 0; offset++) begin
      probe_row(offset - first, offset, cycles, outcome);
      outcomes.push_back(outcome);
    end
    if (fail_count > 0)
      return;

    // A reset before the setup refuses the write, one after its end finds it taken,
    // and once a later reset lets it through, every later one does too.
    first_taken = last + 1;
    foreach (outcomes[index]) begin
      if (outcomes[index] == APB_OKAY && first_taken > last)
        first_taken = first + index;
      if (outcomes[index] == APB_ERROR && first_taken <= last)
        fail($sformatf("the row write was refused with rst_n in its cycle %0d, but taken in cycle %0d",
                       first + index, first_taken));
    end
    if (outcomes[0] != APB_ERROR)
      fail("the row write was taken with rst_n asserted in the cycle before its setup");
    if (outcomes[outcomes.size() - 1] != APB_OKAY)
      fail($sformatf("the row write was refused with rst_n asserted in cycle %0d, after its end", last));
    $display("FIGURE row_write_clk_cycles %0d", longest_access);
    $display("FIGURE reset_probes %0d", outcomes.size());
    $display("FIGURE first_taken_cycle %0d", first_taken);
  endtask

  // HOLD: RST_N AT ITS MINIMUM AGAINST AN APB ACCESS
  // The access is a TBL_ADDR write or an ID read, and the next access follows it as soon
  // as both have ended.
  task automatic probe_hold(input int offset, input int cycles, input bit write, input longint phase_ps,
                            output int outcome);
    bit [12:0] value;
    logic [31:0] data;
    logic [31:0] after;
    int next;
    string what;

    value = 13'(random_range(1, 8191));
    what = $sformatf("the %s with rst_n from clk cycle %0d of it (apb_clk %0d ps after clk)",
                     write ? "TBL_ADDR write" : "ID read", offset, phase_ps);
    probe_access(offset, cycles, write, write ? REG_TBL_ADDR : REG_ID, 32'(value), data, outcome);
    if (outcome != APB_OKAY && outcome != APB_ERROR) begin
      fail($sformatf("%s was not answered", what));
      return;
    end
    if (offset < 0 && outcome == APB_OKAY)
      fail($sformatf("%s was answered without apb_pslverr, though rst_n was asserted before its setup", what));
    if (!write && outcome == APB_OKAY && data !== DESIGN_ID)
      fail($sformatf("%s returned %h", what, data));

    apb_access(1'b0, write ? REG_TBL_ADDR : REG_ID, 32'h0, after, next);
    if (next != APB_OKAY)
      fail($sformatf("the first access after %s was %s", what, outcome_text(next)));
    else if (write && after !== 32'h0)
      fail($sformatf("TBL_ADDR reads %h after %s (%s, value %h), expected 0", after, what,
                     outcome_text(outcome), value));
    else if (!write && after !== DESIGN_ID)
      fail($sformatf("ID reads %h after %s", after, what));
  endtask

  task automatic run_hold();
    int cycles;
    int last;
    int outcome;
    int outcomes [2][$];
    int first_taken [2];
    int probes;
    int shortest;
    longint phase_ps;
    logic [31:0] data;
    logic [31:0] after;
    int next;

    cycles = main_reset_cycles();
    start_up();
    probes = 0;
    for (int phase = 0; phase < HOLD_PHASES && fail_count == 0; phase++) begin
      phase_ps = (2 * phase + 1) * clk_period_ps / (2 * HOLD_PHASES);
      set_apb_phase(phase_ps);
      longest_access = 0;
      repeat (4)
        apb_expect(REG_ID, DESIGN_ID, "ID");
      last = int'(longest_access) + 2;
      note($sformatf("an access takes up to %0d clk cycles; rst_n for %0d cycles from each of cycles -1 to %0d",
                     longest_access, cycles, last));
      for (int kind = 0; kind < 2; kind++)
        outcomes[kind].delete();
      for (int offset = -1; offset <= last && fail_count == 0; offset++) begin
        for (int kind = 0; kind < 2 && fail_count == 0; kind++) begin
          probe_hold(offset, cycles, kind == 0, phase_ps, outcome);
          outcomes[kind].push_back(outcome);
          probes++;
        end
      end
      if (fail_count > 0)
        break;

      // Refused up to the cycle where the access is decided, taken from there on
      for (int kind = 0; kind < 2; kind++) begin
        first_taken[kind] = last + 1;
        for (int index = 0; index < outcomes[kind].size(); index++) begin
          if (outcomes[kind][index] == APB_OKAY && first_taken[kind] > last)
            first_taken[kind] = index - 1;
          if (outcomes[kind][index] == APB_ERROR && first_taken[kind] <= last)
            fail($sformatf("the %s was refused with rst_n from its cycle %0d, but taken from cycle %0d (apb_clk %0d ps after clk)",
                           kind == 0 ? "TBL_ADDR write" : "ID read", index - 1, first_taken[kind], phase_ps));
        end
        if (outcomes[kind][outcomes[kind].size() - 1] != APB_OKAY)
          fail($sformatf("the %s was refused with rst_n from cycle %0d, after its end (apb_clk %0d ps after clk)",
                         kind == 0 ? "TBL_ADDR write" : "ID read", last, phase_ps));
      end
      note($sformatf("apb_clk %0d ps after clk: writes taken from reset cycle %0d on, reads from %0d on",
                     phase_ps, first_taken[0], first_taken[1]));
    end
    if (fail_count > 0)
      return;
    $display("FIGURE hold_reset_cycles %0d", cycles);
    $display("FIGURE hold_probes %0d", probes);

    // Margin below the minimum, not judged: the shortest rst_n, asserted in the cycle
    // before a write's setup, that still refuses the write and leaves TBL_ADDR at 0.
    shortest = cycles;
    for (int length = cycles - 1; length > 0; length--) begin
      probe_access(-1, length, 1'b1, REG_TBL_ADDR, 32'h0ABC, data, outcome);
      apb_access(1'b0, REG_TBL_ADDR, 32'h0, after, next);
      if (outcome != APB_ERROR || next != APB_OKAY || after !== 32'h0)
        break;
      shortest = length;
    end
    $display("FIGURE hold_shortest_refusing_reset %0d", shortest);
    probe_access(last + 4, cycles, 1'b0, REG_ID, 32'h0, data, outcome);
    apb_expect(REG_TBL_ADDR, 32'h0, "TBL_ADDR after a full main reset");
    wait_status_idle("after a full main reset");
  endtask

  // RUN
  task automatic run_test();
    case (test_name)
      "probe": run_probe();
      "hold":  run_hold();
      default: fail($sformatf("unknown test %s", test_name));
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
    // An odd picosecond keeps every apb_clk edge off the clk edges, which fall on even ones.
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

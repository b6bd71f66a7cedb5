`timescale 1ns/1ps

module rgx_lane_tb;

  import rgx_tb_pkg::*;

  // BENCH LIMITS
  localparam int  MAX_BEATS     = 65536;
  localparam int  MAX_RECORDS   = 65536;
  localparam real DRIVE_SKEW_NS = 0.1;
  localparam int  RESET_CYCLES  = 32;
  localparam int  STALL_LIMIT   = 40000;
  localparam int  LATENCY_LIMIT = 8;       // literal match latency in cycles
  localparam int  LATENCY_PLAN  = 6;       // one cycle for each stage of the plan
  localparam int  IDLE_LIMIT    = 200;     // cycles for sts_idle after the last record
  localparam int  OPEN_LIMIT    = 8;       // cycles a page may be open before sts_idle falls
  localparam int  FAIL_LINES    = 8;

  // READY POLICIES
  localparam int READY_HIGH   = 0;
  localparam int READY_PHASES = 1;
  localparam int READY_HELD   = 2;

  // RUN SETTINGS
  string       test_name = "smoke";
  int unsigned seed = 1;
  string       case_root = "tests/cases";
  longint      cycle_limit = 2_000_000;

  // CLOCK
  real     period_ns = 1.1765;
  realtime clk_edge_time = 0.0;
  logic    clk = 1'b0;
  longint  cycle = 0;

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
  logic        scan_en = 1'b0;
  logic        test_mode = 1'b0;
  logic [1:0]  scan_in = '0;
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
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in),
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

  // CASE FILES
  bit [67:0]  beat_file [0:MAX_BEATS];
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
  bit [67:0] beats [$];          // every link beat of the run, in order
  longint    beat_cycle [$];     // cycle each beat was transferred
  int        beat_gap [$];       // idle cycles before each beat in the latency run
  bit [67:0] case_beats [$];     // beats and records of the case being loaded
  bit [63:0] case_records [$];
  int        next_beat = 0;
  longint    records_checked = 0;
  bit        feeding = 1'b0;
  bit        slow_feed = 1'b0;
  bit        page_open = 1'b0;
  int        open_cycles = 0;
  int        gap_left = 0;
  int        ready_mode = READY_HIGH;
  int        ready_percent = 100;
  int        ready_run = 0;
  longint    hold_from = -1;
  int        hold_cycles = 0;
  int        hold_beat = -1;
  bit        record_seen = 1'b0;
  longint    record_first_cycle = 0;
  longint    last_progress = 0;
  longint    done_pulses = 0;
  longint    error_pulses = 0;
  longint    done_expected = 0;
  longint    error_expected = 0;
  bit        started = 1'b0;

  // LATENCY PROBES
  // One probe for every accepting position made by a literal with no copy ahead of it
  // in its half: the beat holding the literal and the bytes of that beat in front of it,
  // which the lane reads first.
  int        probe_index [bit [28:0]];
  int        probe_beat [$];
  int        probe_ahead [$];
  bit        probe_paired [$];   // its token, in the same beat, was read with its first literal
  bit        probe_done [$];
  bit        slot_direct [8];    // measured with no byte ahead in its beat
  bit        slot_stalled [8];   // measured as the last byte before an input stall
  int        latency_count = 0;
  int        latency_worst = -1;
  int        direct_worst = -1;
  int        trailing_positions = 0; // positions made by the last half of the page before

  // CLOCK
  task automatic run_clk();
    forever begin
      #(period_ns / 2.0);
      clk_edge_time = $realtime;
      cycle++;
      clk = 1'b1;
      #(period_ns / 2.0);
      clk = 1'b0;
    end
  endtask

  // REGISTERED OUTPUTS
  always @(in_ready or out_valid or out_data or sts_idle or sts_page_done or sts_page_error) begin
    if (started && $realtime != clk_edge_time)
      fail("a lane output changed between clk edges");
  end

  // PER-CYCLE WORK
  task automatic run_cycles();
    forever begin
      @(posedge clk);
      #(DRIVE_SKEW_NS);
      if (started && rst_n) begin
        check_status();
        drive_output();
        drive_input();
      end
    end
  endtask

  function automatic void check_status();
    if ($isunknown({in_ready, out_valid, sts_idle, sts_page_done, sts_page_error}))
      fail($sformatf("a control output is unknown: in_ready %b out_valid %b sts_idle %b done %b error %b",
                     in_ready, out_valid, sts_idle, sts_page_done, sts_page_error));
    if (sts_page_done === 1'b1)
      done_pulses++;
    if (sts_page_error === 1'b1)
      error_pulses++;
    if (page_open)
      open_cycles++;
    else
      open_cycles = 0;
    if (open_cycles > OPEN_LIMIT && sts_idle === 1'b1)
      fail($sformatf("sts_idle is high with a page open for %0d cycles", open_cycles));
  endfunction

  function automatic bit choose_ready();
    case (ready_mode)
      READY_PHASES: begin
        if (ready_run == 0) begin
          ready_run = random_range(32, 300);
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
      end
      READY_HELD: begin
        if (hold_from < 0)
          return random_chance(70);
        return cycle >= hold_from + hold_cycles;
      end
      default: return 1'b1;
    endcase
  endfunction

  function automatic void drive_output();
    bit ready;
    string fault;
    ready = choose_ready();
    out_ready = ready;
    if (out_valid !== 1'b1) begin
      record_seen = 1'b0;
      return;
    end
    if (!record_seen) begin
      record_seen = 1'b1;
      record_first_cycle = cycle;
    end
    if (!ready)
      return;
    record_seen = 1'b0;
    last_progress = cycle;
    records_checked++;
    if ($isunknown(out_data)) begin
      fail($sformatf("record %0d has unknown bits: %h", records_checked - 1, out_data));
      return;
    end
    fault = expect_take(0, out_data);
    if (fault != "")
      fail(fault);
    else if (out_data[63:62] == KIND_MATCH)
      measure_latency(out_data);
  endfunction

  // Each accepting literal is timed by the first record that holds it.
  function automatic void measure_latency(input bit [63:0] record);
    bit [28:0] key;
    int probe;
    int latency;
    for (int slot = 0; slot < 8; slot++) begin
      key = {record[15:0], 13'(8 * int'(record[24:16]) + slot)};
      if (!record[25 + slot] || !probe_index.exists(key))
        continue;
      probe = probe_index[key];
      if (probe_done[probe])
        continue;
      probe_done[probe] = 1'b1;
      if (probe_beat[probe] >= next_beat) begin
        fail($sformatf("record %s reports position %0d before the beat holding it was sent",
                       record_text(record), 8 * int'(record[24:16]) + slot));
        continue;
      end
      latency = int'(record_first_cycle - beat_cycle[probe_beat[probe]]) - probe_ahead[probe]
                + int'(probe_paired[probe]);
      latency_count++;
      if (latency > latency_worst)
        latency_worst = latency;
      if (probe_ahead[probe] == 0) begin
        slot_direct[slot] = 1'b1;
        if (latency > direct_worst)
          direct_worst = latency;
      end
      if (probe_ahead[probe] == 7)
        slot_stalled[slot] = 1'b1;
      // The plan is checked and not only the limit, because a literal that has lost one
      // stage's overlap, such as a token read apart from its first literal, still meets 8.
      if (latency > LATENCY_PLAN)
        fail($sformatf("the literal at position %0d of page %h reached the output %0d cycles after its beat (%0d parser cycles ahead of it in the beat allowed for), planned %0d, limit %0d",
                       8 * int'(record[24:16]) + slot, record[15:0],
                       latency + probe_ahead[probe] - int'(probe_paired[probe]),
                       probe_ahead[probe] - int'(probe_paired[probe]), LATENCY_PLAN, LATENCY_LIMIT));
    end
  endfunction

  function automatic void drive_input();
    bit [67:0] beat;
    bit offer;
    offer = feeding && next_beat < beats.size();
    if (offer && slow_feed && gap_left > 0) begin
      gap_left--;
      offer = 1'b0;
    end
    if (offer && !slow_feed && random_chance(10))
      offer = 1'b0;
    if (!offer) begin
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
    beat_cycle[next_beat] = cycle;
    if (next_beat == hold_beat)
      hold_from = cycle;
    page_open = !beat[64];
    next_beat++;
    last_progress = cycle;
    if (next_beat < beats.size())
      gap_left = beat_gap[next_beat];
  endfunction

  // TABLE LOAD
  // All 2120 words in order, one a cycle, with random idle cycles between them.
  task automatic load_tables(input int idle_percent);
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

  // Only the fourth word of a row stores it, so rows whose first three words are
  // written and never completed keep their contents.
  task automatic write_partial_rows(input int rows);
    int state;
    for (int row = 0; row < rows; row++) begin
      state = random_below(256);
      for (int word = 0; word < 8; word++) begin
        if (word % 4 == 3)
          continue;
        tbl_valid = 1'b1;
        tbl_addr = 13'(8 * state + word);
        tbl_data = 32'(random_next());
        @(posedge clk);
        #(DRIVE_SKEW_NS);
      end
    end
    tbl_valid = 1'b0;
  endtask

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

  // PAGES
  // A copy made from the same half ahead of a literal is contention, so that literal is
  // not timed.
  function automatic bit copy_ahead(input int source [$], input bit literal [$], input int position);
    for (int earlier = position - 1; earlier >= 0; earlier--) begin
      if (source[earlier] / 8 != source[position] / 8)
        return 1'b0;
      if (!literal[earlier])
        return 1'b1;
    end
    return 1'b0;
  endfunction

  // The parser reads a token and the first literal of its run in one cycle, when both lie
  // in one half and the run has no length extension.
  function automatic bit read_with_token(input int source [$], input bit literal [$], input int position);
    int first;
    int last;
    first = position;
    while (first > 0 && literal[first - 1])
      first--;
    last = position;
    while (last + 1 < literal.size() && literal[last + 1])
      last++;
    return source[first] / 8 == source[position] / 8 && source[first] % 8 != 0 && last - first + 1 < 15;
  endfunction

  // Queues one page (descriptor and halves) with its records, checked against the
  // bench's own search. In the latency run every accepting literal becomes a probe, and
  // the gaps let the lane drain before each half and stall after a probed one.
  function automatic void add_page(input bit [67:0] link [$], input bit [63:0] records [$]);
    bit [7:0] body [$];
    bit [7:0] text [$];
    int       source [$];
    bit       literal [$];
    bit [7:0] state;
    int       first;
    int       produced [$];
    int       limit;
    int       half;
    string    fault;

    first = beats.size();
    foreach (link[index]) begin
      beats.push_back(link[index]);
      beat_cycle.push_back(0);
      beat_gap.push_back(24);
      if (index > 0) begin
        for (int offset = 0; offset < 8; offset++)
          body.push_back(link[index][8 * offset +: 8]);
      end
      produced.push_back(0);
    end
    fault = expect_page(0, body, int'(link[0][28:16]), records);
    if (fault != "") begin
      fail(fault);
      return;
    end
    foreach (records[index]) begin
      if (records[index][63:62] == KIND_END)
        done_expected++;
      if (records[index][63:62] == KIND_ERROR)
        error_expected++;
    end
    if (!slow_feed)
      return;

    limit = records[records.size() - 1][63:62] == KIND_END ? int'(records[records.size() - 1][28:16])
                                                           : int'(records[records.size() - 1][32:20]);
    decode_page(body, int'(link[0][28:16]), text, source, literal);
    state = 8'd0;
    for (int position = 0; position < limit && position < text.size(); position++) begin
      state = next_state(state, class_of(text[position]));
      half = 1 + source[position] / 8;
      if (half < produced.size())
        produced[half]++;
      if (!accepting(state) || !literal[position] || copy_ahead(source, literal, position))
        continue;
      probe_index[{records[0][15:0], 13'(position)}] = probe_beat.size();
      probe_beat.push_back(first + half);
      probe_ahead.push_back(source[position] % 8);
      probe_paired.push_back(read_with_token(source, literal, position));
      probe_done.push_back(1'b0);
      if (first + half + 1 < beat_gap.size())
        beat_gap[first + half + 1] = 40;
    end
    beat_gap[first] += trailing_positions;
    for (int index = 1; index + 1 < link.size(); index++)
      beat_gap[first + index + 1] += produced[index];
    trailing_positions = produced[link.size() - 1];
  endfunction

  // CASES
  task automatic load_case(input string name);
    string folder;
    int count;
    int record;
    bit [67:0] beat;
    bit [63:0] entry;
    bit [67:0] link [$];
    bit [63:0] records [$];

    folder = {case_root, "/", name, "/"};
    read_tables({folder, "tables.hex"});
    if (!file_present({folder, "lane_beats.hex"}) || !file_present({folder, "lane_records.hex"}))
      return;

    for (int index = 0; index <= MAX_BEATS; index++)
      beat_file[index] = '1;
    $readmemh({folder, "lane_beats.hex"}, beat_file);
    count = int'(beat_file[0]);
    case_beats.delete();
    for (int index = 1; index <= count; index++) begin
      beat = beat_file[index];
      if (beat[67:65] != 0 || index > MAX_BEATS) begin
        fail($sformatf("lane_beats.hex line %0d is missing or malformed", index));
        return;
      end
      case_beats.push_back(beat);
    end

    for (int index = 0; index <= MAX_RECORDS; index++)
      record_file[index] = '1;
    $readmemh({folder, "lane_records.hex"}, record_file);
    count = int'(record_file[0]);
    case_records.delete();
    for (int index = 1; index <= count; index++) begin
      entry = record_file[index];
      if (entry[63:62] == 2'd3 || index > MAX_RECORDS) begin
        fail($sformatf("lane_records.hex line %0d is missing or malformed", index));
        return;
      end
      case_records.push_back(entry);
    end

    // Pages end at in_last, and their records at the first page-end or error record.
    record = 0;
    foreach (case_beats[index]) begin
      link.push_back(case_beats[index]);
      if (!case_beats[index][64])
        continue;
      records.delete();
      while (record < case_records.size()) begin
        records.push_back(case_records[record]);
        record++;
        if (records[records.size() - 1][63:62] != KIND_MATCH)
          break;
      end
      add_page(link, records);
      link.delete();
    end
    if (link.size() != 0 || record != case_records.size())
      fail($sformatf("case %s: %0d beats after the last in_last, %0d records after the last page",
                     name, link.size(), case_records.size() - record));
    note($sformatf("case %s: %0d link beats, %0d records", name, case_beats.size(), case_records.size()));
  endtask

  // A page of the bench's own, searched with the table image.
  function automatic void add_text_page(input bit [15:0] tag, input bit [7:0] body [$],
                                        input bit [7:0] text [$]);
    bit [67:0] link [$];
    bit [63:0] records [$];
    link_beats(tag, body, link);
    search_text(tag, text, records);
    add_page(link, records);
  endfunction

  // Replay flood: '0' then a copy of offset 1 and length 4095, accepting from position 5 on.
  function automatic void add_flood_page(input bit [15:0] tag);
    bit [7:0] body [$];
    bit [7:0] text [$];
    body = '{8'h1F, 8'h30, 8'h01, 8'h00};
    repeat (15)
      body.push_back(8'hFF);
    body.push_back(8'hFB);
    body.push_back(8'h00);
    repeat (4096)
      text.push_back(8'h30);
    hold_beat = beats.size();
    add_text_page(tag, body, text);
  endfunction

  // '0' and a copy of it: every position from the sixth on accepts.
  function automatic void add_dense_page(input bit [15:0] tag, input int length);
    bit [7:0] body [$];
    bit [7:0] text [$];
    body = '{8'h1F, 8'h30, 8'h01, 8'h00};
    for (int rest = length - 19; rest >= 0; rest -= 255)
      body.push_back(8'(rest >= 255 ? 255 : rest));
    body.push_back(8'h00);
    repeat (1 + length)
      text.push_back(8'h30);
    add_text_page(tag, body, text);
  endfunction

  // Latency pages for the log tables: one filler byte and a copy of it that sets the
  // position, then filler and "error", whose last byte sits at byte 'ahead' of its half
  // and ends at 'slot' of its group, then filler that goes on after the stall. The copy's
  // offset lies in an earlier half.
  function automatic void add_latency_page(input bit [15:0] tag, input int slot, input int ahead);
    bit [7:0] body [$];
    bit [7:0] text [$];
    bit [7:0] word [$];
    int lead;
    int length;
    lead = (ahead + 7) % 8;
    length = 4 + ((slot - lead - 9) % 8 + 8) % 8;
    word = '{8'h65, 8'h72, 8'h72, 8'h6F, 8'h72};
    body = '{8'(16 | (length - 4)), 8'h78, 8'h01, 8'h00, 8'((lead + 7) << 4)};
    repeat (lead)
      body.push_back(8'h78);
    foreach (word[index])
      body.push_back(word[index]);
    repeat (2)
      body.push_back(8'h78);
    repeat (1 + length + lead)
      text.push_back(8'h78);
    foreach (word[index])
      text.push_back(word[index]);
    repeat (2)
      text.push_back(8'h78);
    add_text_page(tag, body, text);
  endfunction

  // Latency pages with the token in the half of its probe: five filler bytes and a copy of
  // them fill half 0, and the next token opens half 1. Its 'count' literals are 'lead'
  // filler bytes, "error" and filler, so the token is read together with its first literal.
  function automatic void add_paired_page(input bit [15:0] tag, input int count);
    bit [7:0] body [$];
    bit [7:0] text [$];
    bit [7:0] word [$];
    int lead;
    int slot;
    int length;
    lead = (count - 5) % 3;
    slot = count % 8;
    length = 4 + ((slot - lead - 5) % 8 + 8) % 8;
    word = '{8'h65, 8'h72, 8'h72, 8'h6F, 8'h72};
    body = '{8'h50 | 8'(length - 4)};
    repeat (5)
      body.push_back(8'h78);
    body.push_back(8'h01);
    body.push_back(8'h00);
    body.push_back(8'(count << 4));
    repeat (lead)
      body.push_back(8'h78);
    foreach (word[index])
      body.push_back(word[index]);
    repeat (count - 5 - lead)
      body.push_back(8'h78);
    repeat (5 + length + lead)
      text.push_back(8'h78);
    foreach (word[index])
      text.push_back(word[index]);
    repeat (count - 5 - lead)
      text.push_back(8'h78);
    add_text_page(tag, body, text);
  endfunction

  // RUN
  task automatic reset_lane();
    rst_n = 1'b0;
    repeat (RESET_CYCLES) @(posedge clk);
    #(DRIVE_SKEW_NS);
    rst_n = 1'b1;
    started = 1'b1;
  endtask

  task automatic wait_done();
    last_progress = cycle;
    while ((next_beat < beats.size() || expect_left(0) > 0) && fail_count == 0) begin
      @(posedge clk);
      if (cycle - last_progress > STALL_LIMIT) begin
        fail($sformatf("no beat or record moved for %0d cycles: beat %0d of %0d, %0d records checked, next expected %s, in_ready %b out_valid %b",
                       STALL_LIMIT, next_beat, beats.size(), records_checked,
                       record_text(expect_head(0)), in_ready, out_valid));
      end
    end
  endtask

  task automatic finish_checks();
    int waited;
    feeding = 1'b0;
    ready_mode = READY_HIGH;
    waited = 0;
    while (sts_idle !== 1'b1 && waited < IDLE_LIMIT) begin
      @(posedge clk);
      waited++;
    end
    if (sts_idle !== 1'b1)
      fail($sformatf("sts_idle is %b %0d cycles after the last record", sts_idle, IDLE_LIMIT));
    repeat (50) @(posedge clk);
    #(DRIVE_SKEW_NS);
    if (out_valid !== 1'b0)
      fail($sformatf("out_valid is %b after the last expected record", out_valid));
    if (done_pulses != done_expected)
      fail($sformatf("%0d sts_page_done pulses for %0d page-end records", done_pulses, done_expected));
    if (error_pulses != error_expected)
      fail($sformatf("%0d sts_page_error pulses for %0d error records", error_pulses,
                     error_expected));
  endtask

  function automatic void latency_checks();
    int measured;
    measured = 0;
    foreach (probe_done[probe])
      measured += probe_done[probe];
    if (measured != probe_done.size())
      fail($sformatf("only %0d of %0d accepting literals were timed", measured, probe_done.size()));
    for (int slot = 0; slot < 8; slot++) begin
      if (!slot_direct[slot] || !slot_stalled[slot])
        fail($sformatf("no literal match at position %0d of a group was timed %s", slot,
                       !slot_direct[slot] ? "at the start of its beat" : "before an input stall"));
    end
    if (latency_count > 0)
      $display("FIGURE match_latency %0d", latency_worst);
    note($sformatf("%0d literal matches timed, worst %0d cycles, worst with no byte ahead %0d",
                   latency_count, latency_worst, direct_worst));
  endfunction

  task automatic run_test();
    string name;
    name = test_name == "latency" ? "smoke" : test_name;
    if (test_name != "smoke" && test_name != "offsets" && test_name != "malformed"
        && test_name != "stalls" && test_name != "latency") begin
      fail($sformatf("unknown test %s", test_name));
      finish_run();
    end
    slow_feed = test_name == "latency";
    load_case(name);
    if (test_name == "stalls")
      add_flood_page(16'hF000);
    if (test_name == "latency") begin
      for (int ahead = 0; ahead < 8; ahead += 7) begin
        for (int slot = 0; slot < 8; slot++)
          add_latency_page(16'hE000 | 16'(8 * ahead + slot), slot, ahead);
      end
      for (int slot = 0; slot < 8; slot++)
        add_latency_page(16'hE100 | 16'(slot), slot, 3);
      for (int count = 5; count < 15; count++)
        add_paired_page(16'hE200 | 16'(count), count);
    end
    reset_lane();
    load_tables(test_name == "stalls" ? 30 : 0);
    if (test_name == "stalls") begin
      ready_mode = READY_PHASES;
      hold_cycles = 1000;
    end
    feeding = 1'b1;
    if (test_name == "stalls") begin
      while (next_beat < hold_beat && fail_count == 0)
        @(posedge clk);
      ready_mode = READY_HELD;
    end
    wait_done();

    // A second table set over the first, loaded while the lane is idle. Its pages run
    // again after rows that were started and never finished.
    if (test_name == "smoke" && fail_count == 0) begin
      feeding = 1'b0;
      load_case("tables");
      load_tables(30);
      feeding = 1'b1;
      wait_done();
      feeding = 1'b0;
      write_partial_rows(64);
      load_case("tables");
      feeding = 1'b1;
      wait_done();
    end

    // Dense pages under random back-pressure, so that page ends meet a full record FIFO.
    if (test_name == "stalls" && fail_count == 0) begin
      feeding = 1'b0;
      for (int page = 0; page < 8; page++)
        add_dense_page(16'hF100 | 16'(page), 40 + 60 * page);
      ready_mode = READY_PHASES;
      ready_run = 0;
      feeding = 1'b1;
      wait_done();
    end
    finish_checks();
    if (test_name == "latency")
      latency_checks();
    finish_run();
  endtask

  task automatic finish_run();
    if (finishing)
      return;
    finishing = 1'b1;
    note($sformatf("%s seed %0d: %0d of %0d beats sent, %0d records checked, %0d groups split, %0d groups or pages left",
                   test_name, seed, next_beat, beats.size(), records_checked, expect_split, expect_left(0)));
    if (fail_count == 0 && (next_beat == 0 || records_checked == 0))
      fail("the run moved no link beat or no record");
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
      if (cycle > cycle_limit) begin
        fail($sformatf("watchdog: the run passed %0d clk cycles", cycle_limit));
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
    expect_clear(0);
    for (int slot = 0; slot < 8; slot++) begin
      slot_direct[slot] = 1'b0;
      slot_stalled[slot] = 1'b0;
    end
    note($sformatf("test %s seed %0d clk period %0.4f ns", test_name, seed, period_ns));
    fork
      run_clk();
      run_cycles();
      run_watchdog();
      run_test();
    join_none
  end

endmodule

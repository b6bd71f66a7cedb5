// Half-row stores of the release 4.0 lane, checked in its table macro and by its own steps.
`timescale 1ns/1ps

module rgx_table256_lane_tb;

  import rgx_tb_pkg::*;

  // BENCH LIMITS
  localparam real DRIVE_SKEW_NS = 0.1;
  localparam int  RESET_CYCLES  = 32;
  localparam int  STALL_LIMIT   = 5000;
  localparam int  IDLE_LIMIT    = 200;
  localparam int  FAIL_LINES    = 40;
  localparam int  SCAN_CYCLES   = 24;
  localparam int  BATCH_STATES  = 24;      // states rewritten between two probe pages
  localparam int  COPY_LENGTH   = 16;      // the copy at offset 8 that ends every probe page

  // RUN SETTINGS
  string       test_name = "halves";
  int unsigned seed = 1;
  real         period_ns = 1.1765;

  // CLOCK
  logic   clk = 1'b0;
  longint cycle = 0;

  // DUT PORTS
  logic        rst_n = 1'b0;
  logic        scan_en = 1'b0;
  logic        in_valid = 1'b0;
  logic        in_ready;
  logic [63:0] in_data = '0;
  logic        in_last = 1'b0;
  logic        out_valid;
  logic        out_ready = 1'b1;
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
    .scan_en        (scan_en),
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

  // MACRO ROWS
  // A half is known once the bench has stored it. A row's first store merges the other
  // half as the macro held it, which is unknown before that half has been written.
  bit known [0:255][0:1];

  function automatic logic [255:0] macro_row(input int state);
    return dut.u_table.u_macro.mem[state];
  endfunction

  function automatic bit [127:0] image_half(input int state, input int half);
    bit [127:0] value;
    for (int word = 0; word < 4; word++)
      value[32 * word +: 32] = table_image[8 * state + 4 * half + word];
    return value;
  endfunction

  typedef struct {
    longint     due;
    int         state;
    int         half;
    bit [127:0] written;
    bit [127:0] kept;
    bit         kept_known;
  } row_check_t;

  row_check_t row_checks [$];
  longint     rows_checked = 0;

  function automatic void check_row(input row_check_t check, input string what);
    logic [255:0] row;
    logic [127:0] written;
    logic [127:0] kept;
    row = macro_row(check.state);
    written = check.half ? row[255:128] : row[127:0];
    kept = check.half ? row[127:0] : row[255:128];
    rows_checked++;
    if (written !== check.written)
      fail($sformatf("row %0d %s: half %0d reads %h, expected the new %h", check.state, what, check.half,
                     written, check.written));
    if (check.kept_known && kept !== check.kept)
      fail($sformatf("row %0d %s: kept half %0d reads %h, expected the old %h", check.state, what,
                     1 - check.half, kept, check.kept));
  endfunction

  // Each store is written at the edge that ends the second cycle after its fourth word.
  task automatic run_row_checks();
    forever begin
      next_cycle();
      while (row_checks.size() > 0 && row_checks[0].due <= cycle) begin
        check_row(row_checks[0], "after its store");
        void'(row_checks.pop_front());
      end
    end
  endtask

  // TABLE PORT
  // Transition words update the image as they are driven, and a fourth word queues the
  // check of its row.
  bit check_stores = 1'b1;

  function automatic void drive_word(input int address, input bit [31:0] value);
    row_check_t check;
    int state;
    int half;
    tbl_valid = 1'b1;
    tbl_addr = 13'(address);
    tbl_data = value;
    table_image[address] = value;
    if (address < CLASS_BASE && address % 4 == 3) begin
      state = address / 8;
      half = (address / 4) % 2;
      check.due = cycle + 3;
      check.state = state;
      check.half = half;
      check.written = image_half(state, half);
      check.kept = image_half(state, 1 - half);
      check.kept_known = known[state][1 - half];
      known[state][half] = 1'b1;
      if (check_stores)
        row_checks.push_back(check);
    end
  endfunction

  task automatic send_idle();
    next_cycle();
    tbl_valid = 1'b0;
    tbl_addr = 13'(random_next());
    tbl_data = 32'(random_next());
  endtask

  task automatic send_word(input int address, input bit [31:0] value);
    drive_word(address, value);
    send_idle();
  endtask

  task automatic idle_cycles(input int count);
    repeat (count)
      next_cycle();
  endtask

  // One half of a state's row with new random data. Gap 0 sends a word every cycle,
  // otherwise each word follows up to gap idle cycles.
  task automatic send_half(input int state, input int half, input int gap);
    for (int word = 0; word < 4; word++) begin
      if (gap > 0)
        idle_cycles(random_range(0, gap));
      send_word(8 * state + 4 * half + word, 32'(random_next()));
    end
  endtask

  // Class c for every byte whose low five bits are c, every state accepting.
  task automatic send_map(input int gap);
    bit [31:0] value;
    for (int word = 0; word < 64; word++) begin
      for (int slot = 0; slot < 4; slot++)
        value[8 * slot +: 8] = 8'((4 * word + slot) % 32);
      if (gap > 0)
        idle_cycles(random_range(0, gap));
      send_word(CLASS_BASE + word, value);
    end
    for (int word = 0; word < 8; word++)
      send_word(ACCEPT_BASE + word, 32'hFFFF_FFFF);
  endtask

  // Every row, both halves in either order, one state dense and the next with gaps.
  task automatic send_rows();
    bit first;
    for (int state = 0; state < 256; state++) begin
      first = random_chance(50);
      send_half(state, first, state % 2 ? 3 : 0);
      send_half(state, !first, state % 2 ? 3 : 0);
    end
  endtask

  task automatic wait_checks();
    idle_cycles(4);
    if (row_checks.size() != 0)
      fail($sformatf("%0d row checks left over", row_checks.size()));
  endtask

  function automatic void check_all_rows(input string what);
    row_check_t check;
    for (int state = 0; state < 256; state++) begin
      check.state = state;
      check.half = 0;
      check.written = image_half(state, 0);
      check.kept = image_half(state, 1);
      check.kept_known = 1'b1;
      check_row(check, what);
    end
  endfunction

  // PAGES AND RECORDS
  bit [67:0] beats [$];
  int        next_beat = 0;
  bit        feeding = 1'b0;
  longint    records_checked = 0;
  longint    last_progress = 0;
  longint    probes = 0;

  // The port driver runs ahead of the test's own steps in each cycle, so a page that the
  // test queues in a cycle always starts in the next.
  task automatic run_lane_ports();
    forever begin
      @(posedge clk);
      #(DRIVE_SKEW_NS / 2.0);
      drive_output();
      drive_input();
    end
  endtask

  function automatic void drive_output();
    string fault;
    if (out_valid !== 1'b1)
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
    if (!feeding || next_beat >= beats.size()) begin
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

  function automatic void add_page(input bit [15:0] tag, input bit [7:0] body [$]);
    bit [7:0]  text [$];
    int        source [$];
    bit        literal [$];
    bit [63:0] records [$];
    bit [67:0] link [$];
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

  // PROBE TEXT
  // Every state accepts, so the last record of each group of eight bytes carries the state
  // after its eighth byte. Seven bytes lead from the state the group starts in to the
  // probed state, and the eighth has the probed class, so that state is read from the
  // probed word of the probed row.
  function automatic bit find_path(input bit [7:0] start, input bit [7:0] target, ref bit [7:0] path [$]);
    bit       reached [0:7][0:255];
    bit [7:0] from_state [0:7][0:255];
    bit [4:0] by_class [0:7][0:255];
    bit [7:0] state;
    bit [7:0] next;
    for (int step = 0; step < 8; step++)
      for (int index = 0; index < 256; index++)
        reached[step][index] = 1'b0;
    reached[0][start] = 1'b1;
    for (int step = 1; step < 8; step++) begin
      for (int index = 0; index < 256; index++) begin
        if (!reached[step - 1][index])
          continue;
        for (int byte_class = 0; byte_class < 32; byte_class++) begin
          next = next_state(8'(index), 5'(byte_class));
          if (!reached[step][next]) begin
            reached[step][next] = 1'b1;
            from_state[step][next] = 8'(index);
            by_class[step][next] = 5'(byte_class);
          end
        end
      end
    end
    if (!reached[7][target])
      return 1'b0;
    path.delete();
    state = target;
    for (int step = 7; step > 0; step--) begin
      path.push_front(8'(32 * random_below(8)) | 8'(by_class[step][state]));
      state = from_state[step][state];
    end
    return 1'b1;
  endfunction

  // Two probes a state: one class of each half. A copy at the end also steps the table.
  function automatic void add_probe_page(input bit [15:0] tag, input int states [$]);
    bit [7:0] text [$];
    bit [7:0] path [$];
    bit [7:0] body [$];
    bit [7:0] state;
    int       byte_class;
    state = 8'd0;
    foreach (states[index]) begin
      for (int half = 0; half < 2; half++) begin
        byte_class = 16 * half + int'(random_below(16));
        if (!find_path(state, 8'(states[index]), path)) begin
          fail($sformatf("bench: no path of seven bytes from state %0d to state %0d", state, states[index]));
          continue;
        end
        foreach (path[position])
          text.push_back(path[position]);
        text.push_back(8'(32 * random_below(8) + byte_class));
        state = next_state(8'(states[index]), 5'(byte_class));
        probes++;
      end
    end
    literal_page(text, body);
    body[0] = body[0] | 8'(COPY_LENGTH - 4);
    body.push_back(8'd8);
    body.push_back(8'd0);
    body.push_back(8'h10);
    body.push_back(8'(random_next()));
    add_page(tag, body);
  endfunction

  // A page queued in one cycle goes out from the next.
  function automatic void start_page(input bit [15:0] tag, input int states [$]);
    add_probe_page(tag, states);
    feeding = 1'b1;
    last_progress = cycle;
  endfunction

  task automatic finish_page();
    while ((next_beat < beats.size() || expect_left(0) > 0) && fail_count == 0) begin
      @(posedge clk);
      if (cycle - last_progress > STALL_LIMIT) begin
        fail($sformatf("no beat or record moved for %0d cycles: beat %0d of %0d, next expected %s",
                       STALL_LIMIT, next_beat, beats.size(), record_text(expect_head(0))));
      end
    end
    feeding = 1'b0;
    wait_idle();
  endtask

  task automatic run_page(input bit [15:0] tag, input int states [$]);
    idle_cycles(random_range(1, 4));
    start_page(tag, states);
    finish_page();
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
    next_cycle();
  endtask

  // START-UP AND RESET
  task automatic reset_lane(input int cycles);
    rst_n = 1'b0;
    repeat (cycles) next_cycle();
    rst_n = 1'b1;
  endtask

  task automatic load_all();
    send_map(random_chance(50) ? 2 : 0);
    send_rows();
    wait_checks();
    check_all_rows("after the full load");
  endtask

  function automatic void pick_states(ref int states [$], input int count);
    bit taken [0:255];
    int state;
    states.delete();
    for (int index = 0; index < 256; index++)
      taken[index] = 1'b0;
    while (states.size() < count) begin
      state = random_below(256);
      if (!taken[state]) begin
        taken[state] = 1'b1;
        states.push_back(state);
      end
    end
  endfunction

  // MACRO PINS FROM POWER-UP
  // store_write has no reset, so in four states the macro's enable, we_in and ce_in are unknown
  // until the second rising edge with rst_n low. With +known_from=N they must be known in every
  // cycle from cycle N of the power-up reset on, cycle 1 being the one that the first edge ends.
  // Each cycle is sampled a quarter period after its rising edge, once the registers have settled.
  int     known_from = 0;
  int     reset_cycle = 1;
  bit     powering_up = 1'b1;
  int     last_unknown = 0;    // last cycle of the power-up reset with an unknown pin
  longint known_checks = 0;

  function automatic void check_pin(input string name, input logic value);
    if (!$isunknown(value))
      return;
    if (powering_up)
      last_unknown = reset_cycle;
    if (powering_up && reset_cycle >= known_from)
      fail($sformatf("%s is %b in reset cycle %0d", name, value, reset_cycle));
    else if (!powering_up)
      fail($sformatf("%s is %b", name, value));
  endfunction

  task automatic run_known_pins();
    #(period_ns / 4.0);
    forever begin
      if (!powering_up || reset_cycle >= known_from)
        known_checks++;
      check_pin("u_table.enable", dut.u_table.enable);
      check_pin("u_table.u_macro.we_in", dut.u_table.u_macro.we_in);
      check_pin("u_table.u_macro.ce_in", dut.u_table.u_macro.ce_in);
      @(posedge clk);
      if (powering_up && rst_n === 1'b0)
        reset_cycle++;
      else
        powering_up = 1'b0;
      #(period_ns / 4.0);
    end
  endtask

  // HALVES
  // Each state of a batch gets one half alone, then often the other half alone, in either
  // order. The words come one a cycle, with idle gaps, or one a cycle with a gap only
  // between the halves, and a probe page reads both halves of every state afterwards.
  // With at_once the batch ends on a fourth word and its page starts in the next cycle.
  task automatic run_halves(input int batches, input bit at_once);
    int states [$];
    int mode;
    bit first;
    int last;
    for (int batch = 0; batch < batches && fail_count == 0; batch++) begin
      pick_states(states, BATCH_STATES);
      foreach (states[index]) begin
        mode = random_below(3);
        first = random_chance(50);
        send_half(states[index], first, mode == 1 ? 3 : 0);
        if (mode == 2)
          idle_cycles(random_range(1, 3));
        if (random_chance(75))
          send_half(states[index], !first, mode == 1 ? 3 : 0);
        else if (mode != 0)
          idle_cycles(random_range(1, 3));
      end
      if (at_once) begin
        last = states[states.size() - 1];
        for (int word = 0; word < 3; word++)
          send_word(8 * last + word, 32'(random_next()));
        drive_word(8 * last + 3, 32'(random_next()));
        start_page(16'(16'hA000 + batch), states);
        send_idle();
        finish_page();
      end else begin
        run_page(16'(16'hA000 + batch), states);
      end
    end
    wait_checks();
    check_all_rows("at the end");
  endtask

  // SCAN SHIFT
  // The shift opens every clock gate, so the gated registers take whatever stands at their
  // inputs, and the lane is reset and loaded again afterwards. Fourth words arrive during
  // the shift, so the macro's enable rises and ce_in must stay low. They come four cycles
  // apart and end before the shift does, so each store falls inside it.
  task automatic scan_shift();
    scan_en = 1'b1;
    check_stores = 1'b0;
    for (int index = 0; index < SCAN_CYCLES / 4 - 1; index++) begin
      send_word(8 * random_below(256) + 4 * random_below(2) + 3, 32'(random_next()));
      idle_cycles(3);
    end
    idle_cycles(4);
    scan_en = 1'b0;
    check_stores = 1'b1;
    idle_cycles(2);
  endtask

  // RESET BETWEEN A STORE'S READ AND WRITE
  // rst_n asserted in cycle T+offset of a fourth word sent in cycle T. From offset 1 the
  // word was taken, so its row must be stored whole. At offset 0 the port drops the word
  // and the old row must stay whole.
  task automatic reset_probe(input int state, input int half, input int offset);
    row_check_t check;
    bit [127:0] old_half;
    bit [127:0] kept;
    int base;

    base = 8 * state + 4 * half;
    old_half = image_half(state, half);
    kept = image_half(state, 1 - half);
    check_stores = 1'b0;
    for (int word = 0; word < 3; word++)
      send_word(base + word, 32'(random_next()));
    fork
      send_word(base + 3, 32'(random_next()));
      begin
        idle_cycles(offset);
        rst_n = 1'b0;
      end
    join
    idle_cycles(RESET_CYCLES);
    rst_n = 1'b1;
    check_stores = 1'b1;
    idle_cycles(2);

    if (offset == 0) begin
      for (int word = 0; word < 4; word++)
        table_image[base + word] = old_half[32 * word +: 32];
    end
    check.state = state;
    check.half = half;
    check.written = image_half(state, half);
    check.kept = kept;
    check.kept_known = 1'b1;
    check_row(check, $sformatf("with rst_n from cycle %0d of its fourth word", offset));
  endtask

  task automatic run_resets();
    int states [$];
    pick_states(states, 16);
    for (int offset = 0; offset <= 3; offset++) begin
      for (int index = 0; index < 4; index++)
        reset_probe(states[4 * offset + index], index % 2, offset);
    end
    run_page(16'hC000, states);
  endtask

  // ROW RULE BROKEN AT THE PORT
  // Fourth words of two rows in consecutive cycles, which the register file never sends.
  // The monitor must see the first store's write meet the second store's read.
  task automatic run_back_to_back();
    check_stores = 1'b0;
    for (int word = 0; word < 3; word++)
      send_word(word, 32'(random_next()));
    send_word(3, 32'(random_next()));
    send_word(8 + 3, 32'(random_next()));
    idle_cycles(4);
    check_stores = 1'b1;
  endtask

  // RUN
  task automatic run_test();
    rst_n = 1'b0;
    idle_cycles(RESET_CYCLES);
    rst_n = 1'b1;
    for (int state = 0; state < 256; state++) begin
      known[state][0] = 1'b0;
      known[state][1] = 1'b0;
    end

    case (test_name)
      "halves": begin
        load_all();
        run_page(16'h9000, '{0, 1, 2, 255});
        run_halves(5, 1'b0);
      end
      "clocks": begin
        dut.u_table256_monitor.count_edges = 1'b1;
        load_all();
        run_halves(2, 1'b0);
        idle_cycles(10);
        scan_shift();
        reset_lane(RESET_CYCLES);
        for (int state = 0; state < 256; state++) begin
          known[state][0] = 1'b0;
          known[state][1] = 1'b0;
        end
        load_all();
        run_halves(2, 1'b0);
        scan_shift();
      end
      "spacing": begin
        load_all();
        run_page(16'h9000, '{0, 7, 128, 255});
        run_halves(6, 1'b1);
      end
      "reset": begin
        load_all();
        run_resets();
      end
      "back_to_back": begin
        load_all();
        run_back_to_back();
      end
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    idle_cycles(4);
    if (test_name != "back_to_back"
        && (dut.u_table256_monitor.store_writes == 0 || dut.u_table256_monitor.step_reads == 0))
      fail("the run made no store or no step read");
    if (expect_left(0) != 0)
      fail($sformatf("%0d records never arrived, next %s", expect_left(0), record_text(expect_head(0))));
    finish_run();
  endtask

  function automatic void report();
    note($sformatf("%s seed %0d: %0d rows checked in the macro, %0d probes, %0d records", test_name, seed,
                   rows_checked, probes, records_checked));
    if (dut.u_table256_monitor.count_edges)
      $display("PIN u_table.u_macro.clk: %0d edges, %0d cycles with an access outside scan shift (step reads %0d, store reads %0d, store writes %0d), %0d scan cycles",
               dut.u_table256_monitor.edges, dut.u_table256_monitor.needed_cycles,
               dut.u_table256_monitor.step_reads, dut.u_table256_monitor.store_reads,
               dut.u_table256_monitor.store_writes, dut.u_table256_monitor.scan_cycles);
    if (dut.u_table256_monitor.count_edges
        && dut.u_table256_monitor.edges != dut.u_table256_monitor.needed_cycles + dut.u_table256_monitor.scan_cycles)
      fail($sformatf("u_table.u_macro.clk: %0d rising edges, %0d predicted", dut.u_table256_monitor.edges,
                     dut.u_table256_monitor.needed_cycles + dut.u_table256_monitor.scan_cycles));
    if (known_from > 0) begin
      note($sformatf("u_table.enable, u_table.u_macro.we_in and u_table.u_macro.ce_in checked in %0d cycles from reset cycle %0d",
                     known_checks, known_from));
      $display("FIGURE lane_table_pins_known_from_reset_cycle %0d", last_unknown + 1);
      if (known_checks == 0)
        fail("the macro pins were never checked");
    end
    if (test_name != "back_to_back") begin
      $display("FIGURE lane_word_spacing %0d", dut.u_table256_monitor.word_spacing);
      $display("FIGURE lane_fourth_word_spacing %0d", dut.u_table256_monitor.fourth_spacing);
      $display("FIGURE lane_word_to_step %0d", dut.u_table256_monitor.step_spacing);
    end
  endfunction

  task automatic finish_run();
    if (finishing)
      return;
    finishing = 1'b1;
    report();
    fail_count += int'(dut.u_table256_monitor.faults);
    if (fail_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %s: %0d failures", test_name, fail_count);
    $finish;
  endtask

  task automatic run_watchdog();
    forever begin
      @(posedge clk);
      if (fail_count > 0 || dut.u_table256_monitor.faults > 0) begin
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
    void'($value$plusargs("known_from=%d", known_from));
    random_seed(seed);
    table_clear();
    expect_clear(0);
    note($sformatf("test %s seed %0d clk period %0.4f ns", test_name, seed, period_ns));
    fork
      run_clk();
      run_row_checks();
      run_lane_ports();
      run_watchdog();
      run_test();
    join_none
    if (known_from > 0)
      fork
        run_known_pins();
      join_none
  end

endmodule

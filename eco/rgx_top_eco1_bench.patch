--- a/tb/rgx_top_tb.sv
+++ b/tb/rgx_top_tb.sv
@@ -12,7 +12,8 @@
   localparam bit [11:0] REG_PAGES    = 12'h010;
   localparam bit [11:0] REG_ERRORS   = 12'h014;
   localparam bit [11:0] REG_ID       = 12'h018;
-  localparam bit [31:0] DESIGN_ID    = 32'h5247_5801;
+  localparam bit [11:0] REG_ERR_LANES = 12'h01C;
+  localparam bit [31:0] DESIGN_ID    = 32'h5247_5802;
   localparam bit [31:0] ALL_IDLE     = 32'h0000_01FF;
 
   // BENCH LIMITS
@@ -66,6 +67,9 @@
   logic    apb_clk = 1'b0;
   longint  cycle = 0;
   longint  apb_cycle = 0;
+  bit      clocks_held = 1'b0;
+  bit      clk_parked = 1'b0;
+  bit      apb_parked = 1'b0;
 
   // DUT PORTS
   logic         rst_n = 1'b0;
@@ -176,6 +180,7 @@
   longint     records_taken = 0;
   longint     pages_ended = 0;
   longint     pages_errored = 0;
+  bit [7:0]   lanes_errored = '0;    // lanes with an error record since the last main reset or clear
   longint     text_bytes = 0;
   bit         first_beat_seen = 1'b0;
   longint     first_beat_cycle = 0;
@@ -212,6 +217,11 @@
       clk = 1'b1;
       #(period_ns / 2.0);
       clk = 1'b0;
+      if (clocks_held) begin
+        clk_parked = 1'b1;
+        wait (!clocks_held);
+        clk_parked = 1'b0;
+      end
     end
   endtask
 
@@ -224,9 +234,24 @@
       apb_clk = 1'b1;
       #(apb_period_ns / 2.0);
       apb_clk = 1'b0;
+      if (clocks_held) begin
+        apb_parked = 1'b1;
+        wait (!clocks_held);
+        apb_parked = 1'b0;
+        #(apb_phase_ns);
+      end
     end
   endtask
 
+  // Both clocks stop low and start again at one instant with the phase they had at
+  // time zero, so whatever follows repeats to the cycle in both domains.
+  task automatic realign_clocks();
+    clocks_held = 1'b1;
+    wait (clk_parked && apb_parked);
+    #(apb_period_ns);
+    clocks_held = 1'b0;
+  endtask
+
   // REGISTERED OUTPUTS
   // Every output must change only at an edge of its own clock. Inputs change a skew
   // after the edge, so an output that follows an input combinationally is caught.
@@ -335,8 +360,10 @@
     last_record_time = clk_edge_time;
     if (record[63:62] == KIND_END)
       pages_ended++;
-    if (record[63:62] == KIND_ERROR)
+    if (record[63:62] == KIND_ERROR) begin
       pages_errored++;
+      lanes_errored[lane] = 1'b1;
+    end
     fault = expect_take(lane, record);
     if (fault != "")
       fail(fault);
@@ -605,6 +632,7 @@
           enable_maybe = 1'b0;
           pages_ended = 0;
           pages_errored = 0;
+          lanes_errored = '0;
           records_void = 1'b0;
         end
       end
@@ -654,13 +682,17 @@
   endtask
 
   // Both resets from time zero, then the design identifier and an idle STATUS.
+  // The errlanes run starts up a second time after its crossing pages, so the
+  // reset lengths count from the start of each call.
   task automatic start_up();
+    longint apb_start;
     rst_n = 1'b0;
     apb_rst_n = 1'b0;
-    rst_low_cycle = 0;
-    apb_rst_low_cycle = 0;
+    rst_low_cycle = cycle;
+    apb_rst_low_cycle = apb_cycle;
+    apb_start = apb_cycle;
     repeat (2 * MAIN_RESET_CYCLES) @(posedge clk);
-    while (apb_cycle < 2 * APB_RESET_CYCLES)
+    while (apb_cycle - apb_start < 2 * APB_RESET_CYCLES)
       @(posedge clk);
     @(posedge apb_clk);
     #(RESET_SKEW_NS);
@@ -875,6 +907,7 @@
     wait_status_idle();
     apb_expect(REG_PAGES, 32'(pages_ended), "PAGES");
     apb_expect(REG_ERRORS, 32'(pages_errored), "ERRORS");
+    apb_expect(REG_ERR_LANES, {24'h0, lanes_errored}, "ERR_LANES");
   endtask
 
   // RUNS
@@ -1048,7 +1081,7 @@
     apb_expect(REG_TBL_DATA, 32'h0, "TBL_DATA (write-only)");
     apb_write(REG_TBL_ADDR, 32'h0000_1ABC);
     apb_expect(REG_TBL_ADDR, 32'h0000_1ABC, "TBL_ADDR");
-    apb_read(12'h01C, value, 1'b1);
+    apb_read(12'h024, value, 1'b1);
     apb_read(12'hFFC, value, 1'b1);
     apb_write(12'h020, 32'h1, 1'b1);
     apb_write(12'h801, 32'h1, 1'b1);
@@ -1439,6 +1472,559 @@
       fail($sformatf("only %0d feedthrough beats were checked", ft_beats));
   endtask
 
+  // SHORT PAGES
+  // No byte of these pages is decompressed, so they need no tables. An empty page ends
+  // with a page-end record of length 0. A descriptor that declares bytes but carries
+  // page_last, and one that declares none but is followed by data beats, both end
+  // with error code 4 at position 0.
+  localparam int PAGE_EMPTY  = 0;
+  localparam int PAGE_UNSENT = 1;
+  localparam int PAGE_SPILL  = 2;
+
+  bit [15:0] short_tag = 16'hE000;
+
+  function automatic void short_page(input int lane, input int kind, ref bit [135:0] beats [$]);
+    bit [135:0] beat;
+    bit [7:0]   body [$];
+    bit [63:0]  records [$];
+    bit [63:0]  record;
+    int         declared;
+    int         data_beats;
+    string      fault;
+
+    short_tag++;
+    declared = kind == PAGE_UNSENT ? 64 : 0;
+    data_beats = kind == PAGE_SPILL ? random_range(1, 6) : 0;
+    beat = '0;
+    beat[135:133] = lane[2:0];
+    beat[132] = data_beats == 0;
+    beat[28:16] = 13'(declared);
+    beat[15:0] = short_tag;
+    beats.push_back(beat);
+    for (int index = 0; index < data_beats; index++) begin
+      beat = {lane[2:0], 1'(index == data_beats - 1), 4'h0, random_next(), random_next()};
+      beats.push_back(beat);
+      for (int offset = 0; offset < 16; offset++)
+        body.push_back(beat[8 * offset +: 8]);
+    end
+
+    if (kind == PAGE_EMPTY) begin
+      record = end_record(short_tag, 0);
+    end else begin
+      record = '0;
+      record[15:0] = short_tag;
+      record[19:16] = 4'd4;
+      record[63:62] = KIND_ERROR;
+    end
+    records.push_back(with_lane(record, lane));
+    fault = expect_page(lane, body, declared, records);
+    if (fault != "")
+      fail(fault);
+  endfunction
+
+  function automatic void queue_short_page(input int lane, input int kind);
+    bit [135:0] beats [$];
+    short_page(lane, kind, beats);
+    foreach (beats[index])
+      pending_beats[lane].push_back(beats[index]);
+  endfunction
+
+  // ERR_LANES
+  // ERRORS counts a page one cycle after ERR_LANES shows it, so once a read of ERRORS
+  // shows the page, a read of ERR_LANES must show its lane.
+  task automatic wait_errors(input longint count);
+    logic [31:0] value;
+    for (int poll = 0; poll < STATUS_POLLS; poll++) begin
+      apb_read(REG_ERRORS, value);
+      if (value === 32'(count))
+        return;
+    end
+    fail($sformatf("ERRORS still reads %h after %0d reads, expected %h", value, STATUS_POLLS, count));
+  endtask
+
+  task automatic clear_err_lanes(input bit [31:0] value);
+    apb_write(REG_ERR_LANES, value);
+    lanes_errored &= ~value[7:0];
+  endtask
+
+  task automatic errlanes_each_lane();
+    bit [31:0] lane_bit;
+    for (int lane = 0; lane < 8 && fail_count == 0; lane++) begin
+      lane_bit = 32'(1) << lane;
+      queue_short_page(lane, random_chance(50) ? PAGE_UNSENT : PAGE_SPILL);
+      wait_errors(pages_errored + 1);
+      apb_expect(REG_ERR_LANES, lane_bit, $sformatf("ERR_LANES after an error on lane %0d", lane));
+      wait_traffic_done();
+      clear_err_lanes(~lane_bit);
+      apb_expect(REG_ERR_LANES, lane_bit, $sformatf("ERR_LANES after a write of %h", ~lane_bit));
+      clear_err_lanes(lane_bit | {24'(random_next()), 8'h00});
+      apb_expect(REG_ERR_LANES, 32'h0, $sformatf("ERR_LANES after a write that clears bit %0d", lane));
+    end
+  endtask
+
+  // Bits 31 to 8 read 0 with every bit set. Reads, and writes elsewhere, change nothing.
+  task automatic errlanes_all_lanes();
+    bit [7:0] mask;
+    for (int lane = 0; lane < 8; lane++)
+      queue_short_page(lane, PAGE_SPILL);
+    wait_traffic_done();
+    wait_errors(pages_errored);
+    apb_expect(REG_ERR_LANES, 32'hFF, "ERR_LANES after an error on every lane");
+    mask = 8'(random_range(1, 254));
+    clear_err_lanes({24'hFF_FFFF, mask});
+    apb_expect(REG_ERR_LANES, {24'h0, ~mask}, $sformatf("ERR_LANES after a write of %h", {24'hFF_FFFF, mask}));
+    apb_write(12'h020, 32'hFF, 1'b1);
+    apb_write(REG_ERRORS, 32'hFF);
+    apb_expect(REG_ERR_LANES, {24'h0, ~mask}, "ERR_LANES after writes to 020 and to ERRORS");
+    apb_expect(REG_ERRORS, 32'(pages_errored), "ERRORS after a write to it");
+  endtask
+
+  // SAME-CYCLE SET AND CLEAR
+  // The cycles in which an access is decided and a lane's error reaches ERR_LANES are
+  // not visible at the ports, so they are made to meet by a sweep. Every trial starts
+  // from a main reset with both clocks realigned, which puts one ERR_LANES access at
+  // the same clk cycle each time, while the error page moves a cycle per trial. A read
+  // shows the bit only for an error before its decision cycle, and the bit survives a
+  // clear only for an error in that cycle or later, so exactly one of the two holds at
+  // every offset. A clear that won over a set would leave an offset with neither.
+  localparam int SWEEP_SPAN     = 128;   // clk cycles searched for the crossing
+  localparam int SWEEP_WIDTH    = 12;    // clk cycles swept around it
+  localparam int SWEEP_APB_WAIT = 8;     // apb_clk cycles from the page base to the access
+
+  string  sweep_timing = "";
+  longint sweep_latency = -1;
+
+  task automatic sweep_trial(input int lane, input int offset, input bit clear, output bit bit_seen);
+    bit [135:0]  beats [$];
+    logic [31:0] value;
+    bit [31:0]   lane_bit;
+    int          outcome;
+    longint      mark;
+    longint      base;
+    longint      latency;
+    string       timing;
+
+    // RESTART
+    lane_bit = 32'(1) << lane;
+    @(posedge clk);
+    #(RESET_SKEW_NS);
+    main_reset_assert();
+    wait_cycles(RESET_GRACE + 2);
+    realign_clocks();
+    mark = cycle;
+    wait_cycles(main_reset_cycles());
+    #(RESET_SKEW_NS);
+    main_reset_release();
+    set_enable(1'b1);
+    base = cycle;
+    short_page(lane, PAGE_UNSENT, beats);
+
+    // FIXED ACCESS, MOVING PAGE
+    fork
+      begin
+        apb_cycles(SWEEP_APB_WAIT);
+        apb_access(clear, REG_ERR_LANES, lane_bit, value, outcome);
+      end
+      begin
+        repeat (offset + 1) @(posedge clk);
+        foreach (beats[index])
+          pending_beats[lane].push_back(beats[index]);
+      end
+    join
+    timing = $sformatf("page base %0d, setup %0d and end %0d clk cycles after the restart", base - mark,
+                       apb_setup_cycle - mark, apb_setup_cycle + apb_access_cycles - mark);
+    if (outcome != APB_OKAY)
+      fail($sformatf("the ERR_LANES %s at page offset %0d ended with outcome %0d", clear ? "clear" : "read",
+                     offset, outcome));
+
+    wait_traffic_done();
+    latency = last_record_cycle - base - offset;
+    if (clear) begin
+      apb_expect(REG_ERRORS, 32'h1, "ERRORS after one error page");
+      apb_read(REG_ERR_LANES, value);
+    end
+    if ((value & ~lane_bit) != 0)
+      fail($sformatf("ERR_LANES reads %h with an error on lane %0d alone", value, lane));
+    bit_seen = value[lane] === 1'b1;
+
+    // The access and the record's latency must repeat in every trial, or the page did
+    // not move against the decision cycle one cycle per offset.
+    if (sweep_timing == "") begin
+      sweep_timing = timing;
+      sweep_latency = latency;
+    end
+    if (timing != sweep_timing)
+      fail($sformatf("trial timing changed: %s, the first trial had %s", timing, sweep_timing));
+    if (latency != sweep_latency)
+      fail($sformatf("the error record came %0d cycles after its page, in the first trial %0d", latency,
+                     sweep_latency));
+  endtask
+
+  task automatic errlanes_sweep();
+    int lane;
+    int low;
+    int high;
+    int middle;
+    int first;
+    int shown_count;
+    int kept_count;
+    bit shown;
+    bit kept;
+
+    lane = random_below(8);
+    feed_mode = FEED_ROUND_ROBIN;
+    ready_mode = READY_HIGH;
+
+    // Reads alone find the first offset whose error comes too late for the read.
+    low = 0;
+    high = SWEEP_SPAN;
+    while (high - low > 1 && fail_count == 0) begin
+      middle = (low + high) / 2;
+      sweep_trial(lane, middle, 1'b0, shown);
+      if (shown)
+        low = middle;
+      else
+        high = middle;
+    end
+    note($sformatf("lane %0d: reads of ERR_LANES miss the error from page offset %0d on (%s)", lane, high,
+                   sweep_timing));
+
+    first = high < SWEEP_WIDTH / 2 ? 0 : high - SWEEP_WIDTH / 2;
+    shown_count = 0;
+    kept_count = 0;
+    for (int offset = first; offset < first + SWEEP_WIDTH && fail_count == 0; offset++) begin
+      sweep_trial(lane, offset, 1'b0, shown);
+      sweep_trial(lane, offset, 1'b1, kept);
+      if (shown && kept)
+        fail($sformatf("page offset %0d: the read showed lane %0d's error, and the bit survived the clear",
+                       offset, lane));
+      if (!shown && !kept)
+        fail($sformatf("page offset %0d: the read missed lane %0d's error, and the clear removed the bit, so a clear won over a set in one cycle",
+                       offset, lane));
+      shown_count += shown;
+      kept_count += kept;
+    end
+    if (fail_count == 0 && (shown_count == 0 || kept_count == 0))
+      fail($sformatf("the sweep from page offset %0d did not cross the decision cycle: %0d reads showed the bit, %0d bits survived",
+                     first, shown_count, kept_count));
+  endtask
+
+  // RESETS AND ERR_LANES
+  // The quiet lane has no traffic and lanes outside error_lanes get only empty pages,
+  // so their bits show whether the APB reset or the write refused during it touched
+  // the register.
+  task automatic errlanes_apb_reset();
+    logic [31:0] value;
+    int outcome;
+    int quiet_lane;
+    bit [7:0] error_lanes;
+
+    for (int lane = 0; lane < 8; lane++)
+      queue_short_page(lane, PAGE_UNSENT);
+    wait_traffic_done();
+    wait_errors(pages_errored);
+    apb_expect(REG_ERR_LANES, 32'hFF, "ERR_LANES after an error on every lane");
+
+    quiet_lane = random_below(8);
+    error_lanes = 8'(random_next());
+    for (int lane = 0; lane < 8; lane++) begin
+      if (lane != quiet_lane) begin
+        repeat (random_range(8, 16))
+          queue_short_page(lane, error_lanes[lane] ? random_below(3) : PAGE_EMPTY);
+      end
+    end
+    ready_mode = READY_RANDOM;
+    ready_percent = 90;
+    feed_mode = FEED_RANDOM;
+    wait_cycles(random_range(30, 90));
+
+    note("apb_rst_n alone");
+    if (!work_left())
+      fail("the traffic ended before apb_rst_n");
+    fork
+      apb_reset_pulse(APB_RESET_CYCLES);
+      begin
+        @(posedge apb_clk);
+        #(APB_SKEW_NS);
+        apb_free_time = $realtime;
+        apb_access(1'b1, REG_ERR_LANES, 32'hFF, value, outcome);
+      end
+    join
+    if (outcome != APB_ABORTED)
+      fail($sformatf("the ERR_LANES write during apb_rst_n ended with outcome %0d", outcome));
+
+    // A clear in the first apb_clk cycle after the reset.
+    apb_free_time = $realtime;
+    apb_access(1'b1, REG_ERR_LANES, 32'(1) << quiet_lane, value, outcome);
+    if (outcome != APB_OKAY)
+      fail($sformatf("the ERR_LANES write right after apb_rst_n ended with outcome %0d", outcome));
+    lanes_errored[quiet_lane] = 1'b0;
+    wait_traffic_done();
+    wait_status_idle();
+    apb_expect(REG_ERR_LANES, {24'h0, lanes_errored}, "ERR_LANES after apb_rst_n alone in mid-traffic");
+    apb_expect(REG_ERRORS, 32'(pages_errored), "ERRORS after apb_rst_n alone");
+  endtask
+
+  // AN ERR_LANES CLEAR CUT BY THE APB RESET
+  // A clear of every bit starts, and apb_rst_n asserts a swept number of apb_clk cycles
+  // after its setup phase. An early cut reaches the bridge before the request has
+  // crossed to clk and changes nothing; a later one finds the request applied on the
+  // clk side and never answered; the latest come after the answer. Each trial must
+  // leave ERR_LANES whole or cleared, never another value, and the read of ID in the
+  // first apb_clk cycle after the reset must get ID, not the cut access's answer. The
+  // sweep must see a cut clear that was applied and one that was not, or it did not
+  // cross the cycle in which the request reaches the clk side.
+  localparam int CUT_SPAN = 8;    // apb_clk cycles from the setup phase to the cut
+
+  task automatic errlanes_cut_clear();
+    logic [31:0] value;
+    logic [31:0] again;
+    int outcome;
+    int id_outcome;
+    int applied_count;
+    int dropped_count;
+    int answered_count;
+
+    applied_count = 0;
+    dropped_count = 0;
+    answered_count = 0;
+    for (int cut = 1; cut <= CUT_SPAN && fail_count == 0; cut++) begin
+      for (int lane = 0; lane < 8; lane++)
+        queue_short_page(lane, PAGE_UNSENT);
+      wait_traffic_done();
+      wait_errors(pages_errored);
+      apb_expect(REG_ERR_LANES, 32'hFF, $sformatf("ERR_LANES before the clear cut after %0d apb_clk cycles", cut));
+
+      @(posedge apb_clk);
+      #(APB_SKEW_NS);
+      apb_free_time = $realtime;
+      fork
+        apb_access(1'b1, REG_ERR_LANES, 32'hFF, value, outcome);
+        begin
+          repeat (cut - 1) @(posedge apb_clk);
+          apb_reset_pulse(APB_RESET_CYCLES);
+        end
+      join
+      apb_free_time = $realtime;
+      apb_access(1'b0, REG_ID, 32'h0, value, id_outcome);
+      if (id_outcome != APB_OKAY || value !== DESIGN_ID)
+        fail($sformatf("the ID read right after the clear cut after %0d apb_clk cycles ended with outcome %0d and %h",
+                       cut, id_outcome, value));
+      apb_read(REG_ERR_LANES, value);
+      apb_read(REG_ERR_LANES, again);
+      if (again !== value)
+        fail($sformatf("ERR_LANES reads %h and then %h after the clear cut after %0d apb_clk cycles", value,
+                       again, cut));
+      if (outcome == APB_OKAY) begin
+        answered_count++;
+        if (value !== 32'h0)
+          fail($sformatf("ERR_LANES reads %h after the answered clear before a cut after %0d apb_clk cycles",
+                         value, cut));
+      end else if (outcome == APB_ABORTED) begin
+        if (value === 32'h0)
+          applied_count++;
+        else if (value === 32'hFF)
+          dropped_count++;
+        else
+          fail($sformatf("ERR_LANES reads %h after the clear cut after %0d apb_clk cycles, neither whole nor cleared",
+                         value, cut));
+      end else begin
+        fail($sformatf("the ERR_LANES clear cut after %0d apb_clk cycles ended with outcome %0d", cut, outcome));
+      end
+      lanes_errored = value[7:0];
+    end
+    note($sformatf("clears cut by apb_rst_n: %0d dropped, %0d applied and not answered, %0d answered", dropped_count,
+                   applied_count, answered_count));
+    if (fail_count == 0 && (applied_count == 0 || dropped_count == 0))
+      fail($sformatf("the cut sweep did not cross the request's arrival at clk: %0d dropped, %0d applied",
+                     dropped_count, applied_count));
+  endtask
+
+  task automatic errlanes_main_reset();
+    logic [31:0] value;
+    int outcome;
+    int first_lane;
+
+    for (int lane = 0; lane < 8; lane++) begin
+      repeat (random_range(8, 16))
+        queue_short_page(lane, random_below(3));
+    end
+    wait_cycles(random_range(30, 90));
+
+    note("rst_n alone");
+    if (!work_left())
+      fail("the traffic ended before rst_n");
+    @(posedge clk);
+    #(RESET_SKEW_NS);
+    main_reset_assert();
+    wait_cycles(RESET_GRACE + 4);
+    apb_read(REG_ERR_LANES, value, 1'b1);
+    apb_write(REG_ERR_LANES, 32'hFF, 1'b1);
+    @(posedge clk);
+    #(RESET_SKEW_NS);
+    main_reset_release();
+
+    // A page from the first clk cycle and a read in the first apb_clk cycle after the
+    // reset. The page waits for CTRL.enable.
+    first_lane = random_below(8);
+    queue_short_page(first_lane, PAGE_UNSENT);
+    @(posedge apb_clk);
+    #(APB_SKEW_NS);
+    apb_free_time = $realtime;
+    apb_access(1'b0, REG_ERR_LANES, 32'h0, value, outcome);
+    if (outcome == APB_OKAY && value !== 32'h0)
+      fail($sformatf("ERR_LANES read right after rst_n returned %h", value));
+    else if (outcome != APB_OKAY && outcome != APB_ERROR)
+      fail($sformatf("the ERR_LANES read right after rst_n ended with outcome %0d", outcome));
+    wait_status_idle();
+    apb_expect(REG_ERR_LANES, 32'h0, "ERR_LANES after rst_n alone in mid-traffic");
+    set_enable(1'b1);
+    wait_traffic_done();
+    wait_errors(pages_errored);
+    apb_expect(REG_ERR_LANES, 32'(1) << first_lane, "ERR_LANES after the first page after rst_n");
+  endtask
+
+  task automatic run_errlanes();
+    start_up();
+    apb_expect(REG_ERR_LANES, 32'h0, "ERR_LANES after reset");
+    set_enable(1'b1);
+    feed_mode = FEED_ROUND_ROBIN;
+    ready_mode = READY_HIGH;
+    errlanes_each_lane();
+    errlanes_all_lanes();
+    errlanes_sweep();
+    errlanes_cut_clear();
+    errlanes_apb_reset();
+    errlanes_main_reset();
+    apb_expect(REG_ID, DESIGN_ID, "ID");
+    finish_checks();
+  endtask
+
+  // CROSSING WINDOWS
+  // A copy replayed as windows of eight positions writes two records into a lane's
+  // record FIFO in one cycle when a window crosses a group boundary with accepting
+  // positions on both sides. The text repeats every three groups with accepting
+  // positions 7, 8 and 20 of the period, so every group has one record and none can
+  // merge into a record that went to the wrong entry and repair it. Three records a
+  // period move the FIFO's write index through every entry. All eight lanes run at
+  // once into one output, which keeps their FIFOs close to full, so an entry written
+  // twice overwrites a record still waiting.
+  localparam bit [7:0] CROSS_MARK   = 8'h2A;   // the only accepting byte
+  localparam int       CROSS_PERIOD = 24;
+  localparam int       CROSS_TEXT   = 2400;    // bytes a page
+
+  function automatic bit [7:0] crossing_byte(input int position);
+    int phase;
+    phase = position % CROSS_PERIOD;
+    if (phase == 7 || phase == 8 || phase == 20)
+      return CROSS_MARK;
+    return 8'h61 + 8'(phase);
+  endfunction
+
+  function automatic void crossing_tables();
+    table_clear();
+    table_image[CLASS_BASE + CROSS_MARK / 4][8 * (CROSS_MARK % 4) +: 8] = 8'd1;
+    table_image[0] = 32'h0000_0100;
+    table_image[8] = 32'h0000_0100;
+    table_image[ACCEPT_BASE] = 32'h0000_0002;
+    void'(table_mark_needed());
+  endfunction
+
+  function automatic void push_extension(ref bit [7:0] body [$], input int value);
+    while (value >= 255) begin
+      body.push_back(8'hFF);
+      value -= 255;
+    end
+    body.push_back(8'(value));
+  endfunction
+
+  // Copies at offset one period, each after a literal run of random length, so the
+  // windows start at every position of a group.
+  function automatic void crossing_body(ref bit [7:0] body [$]);
+    int position;
+    int literals;
+    int length;
+
+    body.delete();
+    position = 0;
+    literals = CROSS_PERIOD + random_range(0, 7);
+    forever begin
+      length = random_range(40, 160);
+      if (position + literals + length + 8 > CROSS_TEXT)
+        break;
+      body.push_back({4'(literals < 15 ? literals : 15), 4'(length - 4 < 15 ? length - 4 : 15)});
+      if (literals >= 15)
+        push_extension(body, literals - 15);
+      for (int index = 0; index < literals; index++)
+        body.push_back(crossing_byte(position + index));
+      position += literals;
+      body.push_back(8'(CROSS_PERIOD));
+      body.push_back(8'h00);
+      if (length - 4 >= 15)
+        push_extension(body, length - 19);
+      position += length;
+      literals = random_range(1, 7);
+    end
+
+    // The page ends with literals.
+    literals = CROSS_TEXT - position;
+    body.push_back({4'(literals < 15 ? literals : 15), 4'h0});
+    if (literals >= 15)
+      push_extension(body, literals - 15);
+    for (int index = 0; index < literals; index++)
+      body.push_back(crossing_byte(position + index));
+  endfunction
+
+  task automatic run_crossings();
+    bit [7:0]   text [$];
+    int         source [$];
+    bit         literal [$];
+    bit [7:0]   body [$];
+    bit [63:0]  records [$];
+    bit [135:0] beats [$];
+    bit [15:0]  tag;
+    string      fault;
+
+    crossing_tables();
+    start_up();
+    load_tables();
+    set_enable(1'b1);
+
+    for (int lane = 0; lane < 8 && fail_count == 0; lane++) begin
+      tag = 16'hC000 | 16'(lane);
+      crossing_body(body);
+      decode_page(body, body.size(), text, source, literal);
+      if (text.size() != CROSS_TEXT)
+        fail($sformatf("lane %0d: the crossing page decodes to %0d bytes, expected %0d", lane, text.size(),
+                       CROSS_TEXT));
+      foreach (text[position]) begin
+        if (text[position] != crossing_byte(position)) begin
+          fail($sformatf("lane %0d: the crossing page has %h at position %0d", lane, text[position], position));
+          break;
+        end
+      end
+      records.delete();
+      search_text(tag, text, records);
+      if (records.size() != 3 * CROSS_TEXT / CROSS_PERIOD + 1)
+        fail($sformatf("lane %0d: the crossing page gives %0d records", lane, records.size()));
+      foreach (records[index])
+        records[index] = with_lane(records[index], lane);
+      fault = expect_page(lane, body, body.size(), records);
+      if (fault != "")
+        fail(fault);
+      beats.delete();
+      top_beats(lane, tag, body, beats);
+      foreach (beats[index])
+        pending_beats[lane].push_back(beats[index]);
+    end
+
+    ready_mode = READY_RANDOM;
+    ready_percent = 80;
+    feed_mode = FEED_ROUND_ROBIN;
+    wait_traffic_done();
+    finish_checks();
+  endtask
+
   task automatic run_test();
     case (test_name)
       "smoke":       run_case("smoke", FEED_ROUND_ROBIN, READY_HIGH, 100);
@@ -1457,6 +2043,10 @@
       "reload":      run_reload();
       "resets":      run_resets();
       "feedthrough": run_feedthrough();
+      "errlanes": begin
+        run_crossings();
+        run_errlanes();
+      end
       default:       fail($sformatf("unknown test %s", test_name));
     endcase
     finish_run();

--- a/tb/rgx_top_tb.sv
+++ b/tb/rgx_top_tb.sv
@@ -13,7 +13,7 @@
   localparam bit [11:0] REG_ERRORS   = 12'h014;
   localparam bit [11:0] REG_ID       = 12'h018;
   localparam bit [11:0] REG_ERR_LANES = 12'h01C;
-  localparam bit [31:0] DESIGN_ID    = 32'h5247_5803;
+  localparam bit [31:0] DESIGN_ID    = 32'h5247_5804;
   localparam bit [31:0] ALL_IDLE     = 32'h0000_01FF;
 
   // BENCH LIMITS
@@ -208,6 +208,13 @@
   longint  apb_access_cycles = 0;
   realtime apb_free_time = -1.0;
 
+  // TABLE WRITE STATE
+  // What the register file should hold after the accesses answered so far.
+  bit [12:0] table_address_model = '0;
+  bit        row_open_expected = 1'b0;
+  bit        table_refused_expected = 1'b0;
+  int        main_resets = 0;
+
   // CLOCK GENERATORS
   task automatic run_clk();
     forever begin
@@ -508,6 +515,8 @@
   task automatic apb_access(input bit write, input bit [11:0] address, input bit [31:0] write_data,
                             output logic [31:0] read_data, output int outcome);
     int waited;
+    int resets_at_setup;
+    bit live_at_setup;
     apb_align();
     apb_psel = 1'b1;
     apb_penable = 1'b0;
@@ -516,6 +525,8 @@
     apb_pwdata = write ? write_data : 32'(random_next());
     apb_setup_cycle = cycle;
     apb_setups++;
+    resets_at_setup = main_resets;
+    live_at_setup = rst_n;
     @(posedge apb_clk);
     #(APB_SKEW_NS);
     apb_penable = 1'b1;
@@ -561,8 +572,44 @@
     apb_pwrite = 1'b0;
     apb_paddr = 12'(random_next());
     apb_free_time = $realtime;
+
+    // A main reset asserted during the access undoes or refuses it, and one in progress
+    // at its setup has the bridge refuse it, so neither access is recorded.
+    if (write && live_at_setup && main_resets == resets_at_setup)
+      model_write(address, write_data, outcome);
   endtask
 
+  // A TBL_DATA write refused while the engine is live was refused by the register
+  // file, which sets ERR_LANES bit 8. The bench starts no table write in the first
+  // cycles after a main reset, when the bridge may still refuse one.
+  function automatic void model_write(input bit [11:0] address, input bit [31:0] value, input int outcome);
+    if (address == REG_TBL_ADDR && outcome == APB_OKAY)
+      table_address_model = value[12:0];
+    if (address == REG_TBL_DATA && outcome == APB_OKAY) begin
+      row_open_expected = table_address_model < CLASS_BASE && table_address_model[1:0] != 2'd3;
+      table_address_model++;
+    end
+    if (address == REG_TBL_DATA && outcome == APB_ERROR)
+      table_refused_expected = 1'b1;
+    if (address == REG_ERR_LANES && outcome == APB_OKAY && value[8])
+      table_refused_expected = 1'b0;
+  endfunction
+
+  function automatic void model_reset();
+    main_resets++;
+    table_address_model = '0;
+    row_open_expected = 1'b0;
+    table_refused_expected = 1'b0;
+  endfunction
+
+  function automatic bit [31:0] status_idle_value();
+    return ALL_IDLE | {22'h0, row_open_expected, 9'h0};
+  endfunction
+
+  function automatic bit [31:0] err_lanes_value();
+    return {23'h0, table_refused_expected, lanes_errored};
+  endfunction
+
   task automatic apb_write(input bit [11:0] address, input bit [31:0] value,
                            input bit refused = 1'b0);
     logic [31:0] unused;
@@ -601,10 +648,13 @@
     apb_free_time = $realtime;
   endtask
 
-  function automatic void check_status_form(input logic [31:0] value);
-    if (value[31:9] != 0 || value[8] != (value[7:0] == 8'hFF))
-      fail($sformatf("STATUS reads %h: bit 8 must be the AND of bits 7 to 0, bits 31 to 9 zero",
+  // Bit 9 is judged against the bench's own record of the table writes taken.
+  function automatic void check_status_form(input logic [31:0] value, input string what = "");
+    if (value[31:10] != 0 || value[8] != (value[7:0] == 8'hFF))
+      fail($sformatf("STATUS reads %h: bit 8 must be the AND of bits 7 to 0, bits 31 to 10 zero",
                      value));
+    if (value[9] !== row_open_expected)
+      fail($sformatf("STATUS reads %h%s, expected row_open %b", value, what, row_open_expected));
   endfunction
 
   task automatic wait_status_idle();
@@ -612,7 +662,7 @@
     for (int poll = 0; poll < STATUS_POLLS; poll++) begin
       apb_read(REG_STATUS, value);
       check_status_form(value);
-      if (value === ALL_IDLE)
+      if (value === status_idle_value())
         return;
     end
     fail($sformatf("STATUS still reads %h after %0d reads", value, STATUS_POLLS));
@@ -621,6 +671,7 @@
   // RESETS
   task automatic main_reset_assert();
     rst_n = 1'b0;
+    model_reset();
     rst_low_cycle = cycle;
     records_void = 1'b1;
     fork
@@ -688,6 +739,7 @@
     longint apb_start;
     rst_n = 1'b0;
     apb_rst_n = 1'b0;
+    model_reset();
     rst_low_cycle = cycle;
     apb_rst_low_cycle = apb_cycle;
     apb_start = apb_cycle;
@@ -722,8 +774,10 @@
     end
   endtask
 
-  // Writes the needed words in ascending order, each row of four whole.
-  task automatic load_tables();
+  // Writes the needed words in ascending order, each row of four whole. With
+  // watch_rows, STATUS is read after every word for its row_open bit.
+  task automatic load_tables(input bit watch_rows = 1'b0);
+    logic [31:0] value;
     int next_address;
     int words;
     next_address = -1;
@@ -734,6 +788,10 @@
       if (address != next_address)
         apb_write(REG_TBL_ADDR, 32'(address));
       apb_write(REG_TBL_DATA, table_image[address]);
+      if (watch_rows) begin
+        apb_read(REG_STATUS, value);
+        check_status_form(value, $sformatf(" after the table word at %h", 13'(address)));
+      end
       next_address = address + 1;
       words++;
       if (fail_count > 0)
@@ -907,7 +965,7 @@
     wait_status_idle();
     apb_expect(REG_PAGES, 32'(pages_ended), "PAGES");
     apb_expect(REG_ERRORS, 32'(pages_errored), "ERRORS");
-    apb_expect(REG_ERR_LANES, {24'h0, lanes_errored}, "ERR_LANES");
+    apb_expect(REG_ERR_LANES, err_lanes_value(), "ERR_LANES");
   endtask
 
   // RUNS
@@ -1065,6 +1123,88 @@
     finish_checks();
   endtask
 
+  // ROW TRACKING
+  // The words written are the image's own, so the tables stay as loaded.
+  task automatic expect_row_open(input bit value, input string what);
+    logic [31:0] status;
+    if (value != row_open_expected)
+      fail($sformatf("the bench expects row_open %b %s, but its record of table writes gives %b", value,
+                     what, row_open_expected));
+    apb_read(REG_STATUS, status);
+    check_status_form(status, {" ", what});
+  endtask
+
+  // Lane errors may arrive during the read, so only bit 8 and the unused bits are judged.
+  task automatic expect_table_refused(input bit value, input string what);
+    logic [31:0] errors;
+    apb_read(REG_ERR_LANES, errors);
+    if (errors[31:9] !== 0 || errors[8] !== value)
+      fail($sformatf("ERR_LANES reads %h %s, expected bit 8 %b", errors, what, value));
+  endtask
+
+  task automatic write_image_word(input int address);
+    apb_write(REG_TBL_ADDR, 32'(address));
+    apb_write(REG_TBL_DATA, table_image[address]);
+  endtask
+
+  task automatic reload_rows();
+    logic [31:0] value;
+    int row;
+    int other_row;
+    int class_word;
+    int accept_word;
+
+    row = 8 * random_below(256) + 4 * random_below(2);
+    other_row = (row + 8 * random_range(1, 255)) % CLASS_BASE;
+    class_word = CLASS_BASE + 4 * random_below(16) + random_below(3);
+    accept_word = ACCEPT_BASE + 4 * random_below(2) + random_below(3);
+    expect_row_open(1'b0, "after a whole table load");
+
+    // INTERRUPTED ROW
+    write_image_word(row);
+    apb_write(REG_TBL_DATA, table_image[row + 1]);
+    expect_row_open(1'b1, "after two words of a row");
+    apb_read(REG_TBL_ADDR, value);
+    apb_read(REG_ID, value);
+    apb_read(REG_PAGES, value);
+    expect_row_open(1'b1, "after reads in mid-row");
+    apb_reset_pulse(APB_RESET_CYCLES);
+    apb_cycles(2);
+    expect_row_open(1'b1, "after apb_rst_n alone in mid-row");
+    apb_write(REG_TBL_ADDR, 32'h848);
+    expect_row_open(1'b1, "after a TBL_ADDR write in mid-row");
+    apb_write(REG_TBL_DATA, 32'(random_next()), 1'b1);
+    expect_row_open(1'b1, "after a write refused at address 848 in mid-row");
+    apb_write(REG_TBL_ADDR, 32'(other_row + 2));
+    apb_write(REG_TBL_DATA, 32'(random_next()), 1'b1);
+    expect_row_open(1'b1, "after a write refused for its row order in mid-row");
+    set_enable(1'b1);
+    apb_write(REG_TBL_ADDR, 32'(row + 2));
+    apb_write(REG_TBL_DATA, table_image[row + 2], 1'b1);
+    set_enable(1'b0);
+    expect_row_open(1'b1, "after a write refused with CTRL.enable set in mid-row");
+
+    // FOURTH WORD
+    apb_write(REG_TBL_DATA, table_image[row + 2]);
+    expect_row_open(1'b1, "after the third word of a row");
+    apb_write(REG_TBL_DATA, table_image[row + 3]);
+    expect_row_open(1'b0, "after the fourth word of a row");
+    apb_expect(REG_TBL_ADDR, 32'(row + 4), "TBL_ADDR after the fourth word of a row");
+    apb_write(REG_TBL_ADDR, 32'(other_row + 1));
+    apb_write(REG_TBL_DATA, 32'(random_next()), 1'b1);
+    expect_row_open(1'b0, "after a refused write between rows");
+
+    // CLASS MAP AND ACCEPT FLAGS
+    write_image_word(other_row);
+    expect_row_open(1'b1, "after the first word of a row");
+    write_image_word(class_word);
+    expect_row_open(1'b0, $sformatf("after a class map write to %h", 13'(class_word)));
+    write_image_word(row);
+    expect_row_open(1'b1, "after the first word of a row");
+    write_image_word(accept_word);
+    expect_row_open(1'b0, $sformatf("after an accept flag write to %h", 13'(accept_word)));
+  endtask
+
   task automatic run_reload();
     logic [31:0] value;
     int class_word;
@@ -1078,6 +1218,7 @@
     apb_expect(REG_TBL_ADDR, 32'h0, "TBL_ADDR after reset");
     apb_expect(REG_PAGES, 32'h0, "PAGES after reset");
     apb_expect(REG_ERRORS, 32'h0, "ERRORS after reset");
+    apb_expect(REG_ERR_LANES, 32'h0, "ERR_LANES after reset");
     apb_expect(REG_TBL_DATA, 32'h0, "TBL_DATA (write-only)");
     apb_write(REG_TBL_ADDR, 32'h0000_1ABC);
     apb_expect(REG_TBL_ADDR, 32'h0000_1ABC, "TBL_ADDR");
@@ -1087,8 +1228,10 @@
     apb_write(12'h801, 32'h1, 1'b1);
     apb_expect(REG_CTRL, 32'h0, "CTRL after writes to unmapped addresses");
     apb_expect(REG_TBL_ADDR, 32'h0000_1ABC, "TBL_ADDR after writes to unmapped addresses");
+    apb_expect(REG_ERR_LANES, 32'h0, "ERR_LANES after writes to unmapped addresses");
 
-    load_tables();
+    load_tables(1'b1);
+    reload_rows();
     set_enable(1'b1);
     apb_expect(REG_CTRL, 32'h1, "CTRL");
 
@@ -1107,13 +1250,18 @@
       @(posedge clk);
 
     // ENABLE CLEARED IN MID-PAGE
+    // The write refused for the busy lane sets ERR_LANES bit 8 again.
     if (!page_open[0])
       fail("lane 0's long page was not open, so CTRL.enable could not be cleared in mid-page");
+    expect_table_refused(1'b1, "after table writes refused");
+    apb_write(REG_ERR_LANES, 32'h100);
+    expect_table_refused(1'b0, "after a write of 00000100");
     set_enable(1'b0);
     if (!page_open[0])
       note("lane 0's page ended during the CTRL write");
     apb_write(REG_TBL_DATA, ~saved_word, 1'b1);
     apb_expect(REG_TBL_ADDR, 32'(class_word), "TBL_ADDR after refused table writes");
+    expect_table_refused(1'b1, "after a table write refused for a busy lane");
 
     // The second set's pages are offered at once, and no descriptor may be taken.
     load_case("reload", "2");
@@ -1136,6 +1284,17 @@
     set_enable(1'b1);
     wait_traffic_done();
     finish_checks();
+
+    // MAIN RESET IN MID-ROW
+    // No traffic follows, so the tables that the reset leaves undefined are not loaded again.
+    set_enable(1'b0);
+    write_image_word(8 * random_below(256));
+    expect_row_open(1'b1, "after the first word of a row");
+    expect_table_refused(1'b1, "before rst_n");
+    main_reset_pulse(main_reset_cycles());
+    wait_status_idle();
+    apb_expect(REG_ERR_LANES, 32'h0, "ERR_LANES after rst_n");
+    apb_expect(REG_TBL_ADDR, 32'h0, "TBL_ADDR after rst_n");
   endtask
 
   // PROBE TABLES
@@ -1579,6 +1738,54 @@
     apb_expect(REG_ERRORS, 32'(pages_errored), "ERRORS after a write to it");
   endtask
 
+  // REFUSED TABLE WRITES
+  // Each of the three rules refuses a TBL_DATA write and sets bit 8. The lane bits
+  // left by the last task stay set until the combined clear, so a write that
+  // clears more than its own bits shows.
+  task automatic errlanes_table_refused();
+    bit [7:0] lanes;
+    int row;
+    int address;
+
+    // ENABLE RULE
+    apb_write(REG_TBL_ADDR, 32'(CLASS_BASE + random_below(TABLE_WORDS - CLASS_BASE)));
+    apb_write(REG_TBL_DATA, 32'(random_next()), 1'b1);
+    apb_expect(REG_ERR_LANES, err_lanes_value(), "ERR_LANES after a table write refused with CTRL.enable set");
+    clear_err_lanes(32'h0);
+    apb_expect(REG_ERR_LANES, err_lanes_value(), "ERR_LANES after a write of 00000000");
+    clear_err_lanes(32'h100);
+    apb_expect(REG_ERR_LANES, err_lanes_value(), "ERR_LANES after a write of 00000100");
+
+    // ROW RULE
+    set_enable(1'b0);
+    wait_status_idle();
+    row = 8 * random_below(256) + 4 * random_below(2);
+    apb_write(REG_TBL_ADDR, 32'(row));
+    apb_write(REG_TBL_DATA, 32'(random_next()));
+    apb_write(REG_TBL_ADDR, 32'(row + 2));
+    apb_write(REG_TBL_DATA, 32'(random_next()), 1'b1);
+    apb_expect(REG_TBL_ADDR, 32'(row + 2), "TBL_ADDR after a row word written out of order");
+    apb_expect(REG_ERR_LANES, err_lanes_value(), "ERR_LANES after a row word written out of order");
+    lanes = 8'(random_next()) & lanes_errored;
+    clear_err_lanes({23'(random_next()), 1'b1, lanes});
+    apb_expect(REG_ERR_LANES, err_lanes_value(),
+               $sformatf("ERR_LANES after a write that clears bit 8 and lanes %b", lanes));
+
+    // ADDRESS BOUND
+    // The first address past the table, then one further up.
+    for (int trial = 0; trial < 2; trial++) begin
+      address = trial == 0 ? TABLE_WORDS : random_range(TABLE_WORDS + 1, 8191);
+      apb_write(REG_TBL_ADDR, 32'(address));
+      apb_write(REG_TBL_DATA, 32'(random_next()), 1'b1);
+      apb_expect(REG_TBL_ADDR, 32'(address), "TBL_ADDR after a write refused past the table");
+      apb_expect(REG_ERR_LANES, err_lanes_value(),
+                 $sformatf("ERR_LANES after a table write refused at %h", 13'(address)));
+      clear_err_lanes(32'h100);
+      apb_expect(REG_ERR_LANES, err_lanes_value(), "ERR_LANES after a write of 00000100");
+    end
+    set_enable(1'b1);
+  endtask
+
   // SAME-CYCLE SET AND CLEAR
   // The cycles in which an access is decided and a lane's error reaches ERR_LANES are
   // not visible at the ports, so they are made to meet by a sweep. Every trial starts
@@ -1719,11 +1926,13 @@
     int quiet_lane;
     bit [7:0] error_lanes;
 
+    // A table write refused with CTRL.enable set gives bit 8, which the APB reset must keep.
+    apb_write(REG_TBL_DATA, 32'(random_next()), 1'b1);
     for (int lane = 0; lane < 8; lane++)
       queue_short_page(lane, PAGE_UNSENT);
     wait_traffic_done();
     wait_errors(pages_errored);
-    apb_expect(REG_ERR_LANES, 32'hFF, "ERR_LANES after an error on every lane");
+    apb_expect(REG_ERR_LANES, err_lanes_value(), "ERR_LANES after an error on every lane");
 
     quiet_lane = random_below(8);
     error_lanes = 8'(random_next());
@@ -1761,7 +1970,7 @@
     lanes_errored[quiet_lane] = 1'b0;
     wait_traffic_done();
     wait_status_idle();
-    apb_expect(REG_ERR_LANES, {24'h0, lanes_errored}, "ERR_LANES after apb_rst_n alone in mid-traffic");
+    apb_expect(REG_ERR_LANES, err_lanes_value(), "ERR_LANES after apb_rst_n alone in mid-traffic");
     apb_expect(REG_ERRORS, 32'(pages_errored), "ERRORS after apb_rst_n alone");
   endtask
 
@@ -1845,6 +2054,7 @@
     int outcome;
     int first_lane;
 
+    expect_table_refused(1'b1, "before rst_n");
     for (int lane = 0; lane < 8; lane++) begin
       repeat (random_range(8, 16))
         queue_short_page(lane, random_below(3));
@@ -1892,6 +2102,7 @@
     ready_mode = READY_HIGH;
     errlanes_each_lane();
     errlanes_all_lanes();
+    errlanes_table_refused();
     errlanes_sweep();
     errlanes_cut_clear();
     errlanes_apb_reset();

--- a/rtl/top/rgx_regs.sv
+++ b/rtl/top/rgx_regs.sv
@@ -34,7 +34,7 @@
   localparam logic [11:0] ADDR_ERR_LANES = 12'h01C;
 
   localparam logic [23:0] ID_DESIGN     = 24'h52_4758;    // RGX in ASCII
-  localparam logic [7:0]  ID_REVISION   = 8'h03;
+  localparam logic [7:0]  ID_REVISION   = 8'h04;
 
   localparam logic [12:0] CLASS_BASE    = 13'h0800;
   localparam logic [12:0] TABLE_END     = 13'h0848;
@@ -71,6 +71,8 @@
   logic [31:0] pages;
   logic [31:0] errors;
   logic [7:0]  err_lanes;            // lanes that ended a page with an error
+  logic        table_refused;        // a TBL_DATA write was refused since the last clear
+  logic        row_open;             // the last taken table write left its row unfinished
   logic [3:0]  done_count;
   logic [3:0]  error_count;
 
@@ -104,6 +106,12 @@
 
   assign access_error = !mapped | write_refused;
 
+  // A transition row is open while the last word taken was not its fourth.
+  // Only taken writes move previous_address, so refused writes, TBL_ADDR
+  // writes and reads leave it as it is.
+  assign row_open = previous_valid & (previous_address < CLASS_BASE) &
+                    (previous_address[1:0] != 2'd3);
+
   assign tbl_valid = table_write;
   assign tbl_addr  = table_address;
   assign tbl_data  = access_wdata;
@@ -185,6 +193,24 @@
     end
   end
 
+  // REFUSED TABLE WRITES
+  // Every TBL_DATA write that the checks refuse sets the bit, which a write
+  // of 1 to ERR_LANES bit 8 clears. A refusal and a clear can't meet, since
+  // each is an access of its own.
+  logic table_refused_set;
+  logic table_refused_clear;
+
+  assign table_refused_set   = access_valid & write_refused;
+  assign table_refused_clear = access_valid & access_write & select_err_lanes & access_wdata[8];
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      table_refused <= 1'b0;
+    end else begin
+      table_refused <= (table_refused & !table_refused_clear) | table_refused_set;
+    end
+  end
+
   // REVISION
   logic [7:0] revision;
 
@@ -202,7 +228,7 @@
         access_rdata[0] = ctrl_enable;
       end
       if (select_status) begin
-        access_rdata[8:0] = {all_idle, status_idle};
+        access_rdata[9:0] = {row_open, all_idle, status_idle};
       end
       if (select_tbl_addr) begin
         access_rdata[12:0] = table_address;
@@ -217,7 +243,7 @@
         access_rdata = {ID_DESIGN, revision};
       end
       if (select_err_lanes) begin
-        access_rdata[7:0] = err_lanes;
+        access_rdata[8:0] = {table_refused, err_lanes};
       end
     end
   end

--- a/rtl/top/rgx_regs.sv
+++ b/rtl/top/rgx_regs.sv
@@ -31,8 +31,9 @@
   localparam logic [11:0] ADDR_PAGES    = 12'h010;
   localparam logic [11:0] ADDR_ERRORS   = 12'h014;
   localparam logic [11:0] ADDR_ID       = 12'h018;
+  localparam logic [11:0] ADDR_ERR_LANES = 12'h01C;
 
-  localparam logic [31:0] DESIGN_ID     = 32'h5247_5801;
+  localparam logic [31:0] DESIGN_ID     = 32'h5247_5802;
 
   localparam logic [12:0] CLASS_BASE    = 13'h0800;
   localparam logic [12:0] TABLE_END     = 13'h0848;
@@ -45,6 +46,7 @@
   logic select_pages;
   logic select_errors;
   logic select_id;
+  logic select_err_lanes;
   logic mapped;
 
   assign select_ctrl     = access_addr == ADDR_CTRL;
@@ -54,9 +56,10 @@
   assign select_pages    = access_addr == ADDR_PAGES;
   assign select_errors   = access_addr == ADDR_ERRORS;
   assign select_id       = access_addr == ADDR_ID;
+  assign select_err_lanes = access_addr == ADDR_ERR_LANES;
 
   assign mapped = select_ctrl | select_status | select_tbl_addr | select_tbl_data |
-                  select_pages | select_errors | select_id;
+                  select_pages | select_errors | select_id | select_err_lanes;
 
   // STATE
   logic [7:0]  status_idle;
@@ -66,6 +69,7 @@
   logic        previous_valid;
   logic [31:0] pages;
   logic [31:0] errors;
+  logic [7:0]  err_lanes;            // lanes that ended a page with an error
   logic [3:0]  done_count;
   logic [3:0]  error_count;
 
@@ -166,6 +170,20 @@
     end
   end
 
+  // LANE ERRORS
+  // A lane's error sets its bit even in the cycle that a write clears it.
+  logic [7:0] err_lanes_clear;
+
+  assign err_lanes_clear = (access_valid & access_write & select_err_lanes) ? access_wdata[7:0] : 8'h00;
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      err_lanes <= '0;
+    end else begin
+      err_lanes <= (err_lanes & ~err_lanes_clear) | lane_page_error;
+    end
+  end
+
   // READ DATA
   always_comb begin
     access_rdata = '0;
@@ -188,6 +206,9 @@
       if (select_id) begin
         access_rdata = DESIGN_ID;
       end
+      if (select_err_lanes) begin
+        access_rdata[7:0] = err_lanes;
+      end
     end
   end
 

--- a/rtl/histogram.sv
+++ b/rtl/histogram.sv
@@ -16,2 +16,3 @@
   output logic        hist_busy,
+  output logic        count_saturated,
 
@@ -40,2 +41,3 @@
   logic fw_read_pending;
+  logic [1:0] add_saturated;
 
@@ -387,2 +389,12 @@
 
+    // tell when an update clips a count at 65,535
+    logic [3:0] clipped;
+
+    always_comb
+      for (int lane = 0; lane < 4; lane++)
+        clipped[lane] = base_word[16 * lane + 5 +: 11] == 11'h7FF
+                        && {1'b0, base_word[16 * lane +: 5]} + {1'b0, add_increment[5 * lane +: 5]} > 6'd31;
+
+    assign add_saturated[bank] = add_valid[bank] & (|clipped);
+
     always_ff @(posedge clk) begin
@@ -412,2 +424,4 @@
 
+  assign count_saturated = |add_saturated;
+
   // count memories, u_hist_mem0 for even tokens and u_hist_mem1 for odd ones
--- a/rtl/aalst_enc.sv
+++ b/rtl/aalst_enc.sv
@@ -103,2 +103,3 @@
     logic        hist_busy;
+    logic        count_saturated;
     logic [31:0] token_total;
@@ -265,2 +266,3 @@
         .hist_busy    (hist_busy),
+        .count_saturated(count_saturated),
         .fw_hist_req  (fw_hist_req),
@@ -424,2 +426,3 @@
         .hist_busy       (hist_busy),
+        .count_saturated (count_saturated),
         .token_total     (token_total),
--- a/rtl/core_regs.sv
+++ b/rtl/core_regs.sv
@@ -29,2 +29,3 @@
     input  logic        hist_busy,
+    input  logic        count_saturated,
     input  logic [31:0] token_total,
@@ -93,2 +94,3 @@
     logic [4:1]  status;
+    logic        saturated;
     logic [4:1]  irq_enable;
@@ -126,3 +128,3 @@
             COMMAND:          register_data = '0;
-            STATUS:           register_data = {27'd0, status, busy};
+            STATUS:           register_data = {26'd0, saturated, status, busy};
             IRQ_ENABLE:       register_data = {27'd0, irq_enable, 1'b0};
@@ -287,2 +289,10 @@
     end
+
+    // keep a histogram saturation until firmware clears it, a new one taking priority over the clear
+    always_ff @(posedge core_clk) begin
+        if (reset)
+            saturated <= 1'b0;
+        else
+            saturated <= (saturated && !(status_write && access_wdata[5])) || count_saturated;
+    end
 

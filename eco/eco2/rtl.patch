--- a/rtl/histogram.sv
+++ b/rtl/histogram.sv
@@ -14,6 +14,7 @@
   input  logic [5:0]  hist_token1,
   output logic        hist_ready,
   output logic        hist_busy,
+  output logic        count_saturated,
 
   input  logic        fw_hist_req,
   input  logic        fw_hist_write,
@@ -38,6 +39,7 @@
   logic [1:0] history2_valid;
   logic fw_command_valid;
   logic fw_read_pending;
+  logic [1:0] add_saturated;
 
   assign idle = ~clear_active & (input_valid == 2'b00) & (entry_valid == '0) & (issue_valid == 2'b00) &
                 (read_valid == 2'b00) & (add_valid == 2'b00) & (write_valid == 2'b00) &
@@ -395,6 +397,9 @@
         sum_lanes[lane] = add_increment[5 * lane +: 5] != 5'd0;
       end
 
+    // tell when an update clips a count at 65,535
+    assign add_saturated[bank] = add_valid[bank] & (|clipped);
+
     always_ff @(posedge clk) begin
       write_row <= add_row;
       write_word <= sum_word;
@@ -420,6 +425,8 @@
 
   end
 
+  assign count_saturated = |add_saturated;
+
   // count memories, u_hist_mem0 for even tokens and u_hist_mem1 for odd ones
   // The floorplan finds both macros by these instance names.
   regfile_64x64 u_hist_mem0 (
--- a/rtl/aalst_enc.sv
+++ b/rtl/aalst_enc.sv
@@ -102,6 +102,7 @@
     logic        code_done;
     logic        axi_error;
     logic        hist_busy;
+    logic        count_saturated;
     logic [31:0] token_total;
     logic        stat_slots_full;
     logic        stat_token;
@@ -286,6 +287,7 @@
         .hist_token1  (hist_token1),
         .hist_ready   (hist_ready),
         .hist_busy    (hist_busy),
+        .count_saturated(count_saturated),
         .fw_hist_req  (fw_hist_req),
         .fw_hist_write(fw_hist_write),
         .fw_hist_index(fw_hist_index),
@@ -457,6 +459,7 @@
         .code_done       (code_done),
         .axi_error       (axi_error),
         .hist_busy       (hist_busy),
+        .count_saturated (count_saturated),
         .token_total     (token_total),
         .stat_slots_full (stat_slots_full),
         .stat_token      (stat_token),
--- a/rtl/core_regs.sv
+++ b/rtl/core_regs.sv
@@ -28,6 +28,7 @@
     input  logic        code_done,
     input  logic        axi_error,
     input  logic        hist_busy,
+    input  logic        count_saturated,
     input  logic [31:0] token_total,
     input  logic        stat_slots_full,
     input  logic        stat_token,
@@ -95,6 +96,7 @@
 
     logic        pass_running;
     logic [4:1]  status;
+    logic        saturated;
     logic [4:1]  irq_enable;
     logic [31:0] pass_cycles;
     logic [31:0] code_full_cycles;
@@ -128,7 +130,7 @@
         register_data = '0;
         case (access_addr)
             COMMAND:          register_data = '0;
-            STATUS:           register_data = {27'd0, status, busy};
+            STATUS:           register_data = {26'd0, saturated, status, busy};
             IRQ_ENABLE:       register_data = {27'd0, irq_enable, 1'b0};
             SPILL_BASE_LO:    register_data = spill_base[31:0];
             SPILL_BASE_HI:    register_data = {24'd0, spill_base[39:32]};
@@ -295,6 +297,14 @@
         end
     end
 
+    // keep a histogram saturation until firmware clears it, a new one taking priority over the clear
+    always_ff @(posedge core_clk) begin
+        if (reset)
+            saturated <= 1'b0;
+        else
+            saturated <= (saturated && !(status_write && access_wdata[5])) || count_saturated;
+    end
+
     // register the interrupt sources for the fabric synchronizers
     always_ff @(posedge core_clk) begin
         if (reset) begin

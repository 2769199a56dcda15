--- a/rtl/match_lane.sv
+++ b/rtl/match_lane.sv
@@ -57,3 +57,3 @@
     function automatic logic accept(input logic [3:0] length, input logic [12:0] distance);
-        accept = (length >= 4'd4);
+        accept = (length >= 4'd6) || (length >= 4'd4 && distance <= 13'd2048);
     endfunction
@@ -566,3 +566,3 @@
             dropped_record[c]    <= drop_record[c];
-            finished_valid[c]    <= record_finish[c] && compare_length[c] >= 4'd4;
+            finished_valid[c]    <= record_finish[c] && accept(ranked(compare_length[c]), op_distance[c][third_slot[c]]);
             finished_length[c]   <= compare_length[c];
--- a/rtl/selector.sv
+++ b/rtl/selector.sv
@@ -100,3 +100,3 @@
     function automatic logic accept(input logic [3:0] length, input logic [12:0] distance);
-        accept = (length >= 4'd4);
+        accept = (length >= 4'd6) || (length >= 4'd4 && distance <= 13'd2048);
     endfunction

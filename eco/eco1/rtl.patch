--- a/rtl/match_lane.sv
+++ b/rtl/match_lane.sv
@@ -57,3 +57,3 @@
     function automatic logic accept(input logic [3:0] length, input logic [12:0] distance);
-        accept = (length >= 4'd4);
+        accept = (length >= 4'd6) || (length >= 4'd4 && distance <= 13'd2048);
     endfunction
--- a/rtl/selector.sv
+++ b/rtl/selector.sv
@@ -100,3 +100,3 @@
     function automatic logic accept(input logic [3:0] length, input logic [12:0] distance);
-        accept = (length >= 4'd4);
+        accept = (length >= 4'd6) || (length >= 4'd4 && distance <= 13'd2048);
     endfunction

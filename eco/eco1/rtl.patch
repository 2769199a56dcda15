--- a/rtl/match_lane.sv
+++ b/rtl/match_lane.sv
@@ -59,7 +59,7 @@
 
     // accept rule
     function automatic logic accept(input logic [3:0] length, input logic [12:0] distance);
-        accept = (length >= 4'd4);
+        accept = (length >= 4'd6) || (length >= 4'd4 && distance <= 13'd2048);
     endfunction
 
     function automatic logic [2:0] bank_of(input logic [13:0] word);
--- a/rtl/selector.sv
+++ b/rtl/selector.sv
@@ -101,7 +101,7 @@
 
     // accept rule, the same as in the match lanes
     function automatic logic accept(input logic [3:0] length, input logic [12:0] distance);
-        accept = (length >= 4'd4);
+        accept = (length >= 4'd6) || (length >= 4'd4 && distance <= 13'd2048);
     endfunction
 
     // lengths past eight only extend a copy, they never rank a candidate

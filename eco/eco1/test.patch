--- a/model/aalst_model.py
+++ b/model/aalst_model.py
@@ -36,2 +36,7 @@
 MIN_COPY = 4
+# Accept rule: "any" takes every match of MIN_COPY or more, "far" asks for
+# FAR_MIN_COPY beyond FAR_DISTANCE (the first late change).
+ACCEPT_RULE = "far"
+FAR_DISTANCE = 2048
+FAR_MIN_COPY = 6
 ANS_INITIAL_STATE = 0x130000
@@ -58,2 +63,4 @@
 def accept(length, distance):
+    if ACCEPT_RULE == "far" and distance > FAR_DISTANCE:
+        return length >= FAR_MIN_COPY
     return length >= MIN_COPY
--- a/model/make_cases.py
+++ b/model/make_cases.py
@@ -227,10 +227,10 @@
 
-    # far 5 against near 4, both alignments of candidate and search
-    scenario(5000, 3000, 100, 5, 4, (5, 3000))
-    scenario(5302, 3000, 102, 5, 4, (5, 3000))
-    scenario(5604, 3002, 98, 5, 4, (5, 3002))
-    scenario(5906, 3002, 96, 5, 4, (5, 3002))
+    # far 5 against near 4, both alignments of candidate and search: the near one is taken
+    scenario(5000, 3000, 100, 5, 4, (4, 100))
+    scenario(5302, 3000, 102, 5, 4, (4, 102))
+    scenario(5604, 3002, 98, 5, 4, (4, 98))
+    scenario(5906, 3002, 96, 5, 4, (4, 96))
 
-    # lengths around the ECO threshold at distance 2,048
-    scenario(6200, 2050, 60, 5, 4, (5, 2050))
+    # lengths around the threshold at distance 2,048
+    scenario(6200, 2050, 60, 5, 4, (4, 60))
     scenario(6502, 2048, 40, 5, 4, (5, 2048))
@@ -245,3 +245,3 @@
     scenario(8000, None, 1700, 5, 20, (20, 1700))
-    scenario(8200, 8128, None, 5, 4, (5, 8128))
+    scenario(8200, 8128, None, 6, 4, (6, 8128))
     scenario(8302, 8130, None, 6, 4, "literal")
@@ -262,4 +262,51 @@
 
-def check_align(groups, expected):
-    steps = {step[1]: step for step in model.parse_group(groups[0])}
+# Lengths 4 to 7 at the distance threshold, at the four even search offsets of a window word pair
+
+THRESHOLD_SIZE = 4185
+THRESHOLD_CUT = 2080
+
+
+def threshold_group():
+    rng = random.Random(0xD5)
+    symbols = unique_values(rng, THRESHOLD_SIZE)
+    used = set()
+    expected = []
+
+    def place(position, values):
+        span = set(range(position, position + len(values)))
+        if span & used or position + len(values) > THRESHOLD_SIZE:
+            raise SystemExit("threshold group: placements overlap at %d" % position)
+        used.update(span)
+        symbols[position:position + len(values)] = values
+
+    search = 2200
+    for distance in (2046, 2047, 2048, 2049, 2050):
+        for length in (4, 5, 6, 7):
+            offsets = (0, 2, 4, 6) if distance % 2 == 0 else (0,)
+            for offset in offsets:
+                position = search - search % 8 + offset
+                core = unique_values(rng, 12)
+                place(position, core)
+                place(position - distance, core[:length] + [core[length] ^ 0x5A5A])
+                # A candidate lies at an even position only, so an odd distance is never found.
+                if distance % 2:
+                    result = "literal"
+                elif length >= 6 or distance <= 2048:
+                    result = (length, distance)
+                else:
+                    result = "literal"
+                expected.append((position, result))
+                search = position + 32
+
+    # a copy of eight cut by the group's end to five, 2,100 back
+    end = THRESHOLD_SIZE - 5
+    core = unique_values(rng, 5)
+    place(end, core)
+    place(THRESHOLD_CUT, core + unique_values(rng, 3))
+    expected.append((end, "literal"))
+    return symbols, expected
+
+
+def check_align(groups, expected, group=0):
+    steps = {step[1]: step for step in model.parse_group(groups[group])}
     for search, result in expected:
@@ -520,2 +567,5 @@
     check_align(groups, expected)
+    threshold, threshold_expected = threshold_group()
+    groups.append(threshold)
+    check_align(groups, threshold_expected, 1)
     write_case(root, "align3", groups, 0x5500000000, (0x1000, 0x40, 0x20000))
--- a/tb/tb_decoder_pkg.sv
+++ b/tb/tb_decoder_pkg.sv
@@ -115,3 +115,3 @@
             m++;
-          if (m >= 4 && m > best_length) begin
+          if ((m >= 6 || (m >= 4 && i - j <= 2048)) && m > best_length) begin
             best_length = m;
--- a/tb/tb_generator_pkg.sv
+++ b/tb/tb_generator_pkg.sv
@@ -54,3 +54,4 @@
   // fall in histogram bank 0 on rows that the copies before it did not use, so the histogram
-  // receives new words twice as fast as the bank can write them.
+  // receives new words twice as fast as the bank can write them. The far source lies within
+  // 2,048 residuals, because a copy of 4 beyond that distance is not taken.
   localparam int COPY_RUN = 30;
@@ -59,3 +60,3 @@
   function automatic void fill_copy_group(ref logic [15:0] values [$]);
-    int distance [3] = '{4100, 320, 160};
+    int distance [3] = '{1100, 320, 160};
     logic [15:0] class_value [7] = '{16'd0, 16'd1, 16'd2, 16'd5, 16'd20, 16'd100, 16'd1000};
@@ -65,3 +66,3 @@
     for (int i = 0; i < COPY_START; i++)
-      values.push_back((i < 140 || i >= COPY_START - 330) ? 16'($urandom_range(65535, 3000)) : 16'd0);
+      values.push_back((i < 140 || i >= COPY_START - 1110) ? 16'($urandom_range(65535, 3000)) : 16'd0);
 
--- a/tb/tb_pkg.sv
+++ b/tb/tb_pkg.sv
@@ -98,3 +98,6 @@
   function automatic string case_path(string file);
-    return {"tests/cases/", case_name, "/", file};
+    string root;
+    if (!$value$plusargs("case_root=%s", root))
+      root = "";
+    return {root, "tests/cases/", case_name, "/", file};
   endfunction
--- a/doc/specification.rst
+++ b/doc/specification.rst
@@ -139,4 +139,6 @@
    residuals left in the group before the accept rule.
-#. A candidate is accepted when ``accept(m, i - j)`` is true. In the base
-   design ``accept(m, d) = (m >= 4)``.
+#. A candidate is accepted when ``accept(m, i - j)`` is true:
+   ``accept(m, d) = (m >= 6) or (m >= 4 and d <= 2,048)``. A match beyond a
+   distance of 2,048 needs six residuals, a nearer one four. The base design
+   took every match of four (``m >= 4``).
 #. If no candidate is accepted, emit a literal of residual i. Otherwise the
@@ -161,3 +163,4 @@
 The maximum distance is 8,192 less the 64-residual lookahead. The minimum
-copy length is 4 and the maximum 259.
+copy length is 4 up to a distance of 2,048 and 6 beyond it, and the maximum
+259.
 

--- a/model/aalst_model.py
+++ b/model/aalst_model.py
@@ -37,6 +37,11 @@
 MAX_CANDIDATES = 8
 MAX_COPY = 259
 MIN_COPY = 4
+# Accept rule: "any" takes every match of MIN_COPY or more, "far" asks for
+# FAR_MIN_COPY beyond FAR_DISTANCE (the first late change).
+ACCEPT_RULE = "far"
+FAR_DISTANCE = 2048
+FAR_MIN_COPY = 6
 ANS_INITIAL_STATE = 0x130000
 ANS_RANGE = 4096
 BUCKET_COUNT = 64
@@ -68,6 +73,8 @@
 
 
 def accept(length, distance):
+    if ACCEPT_RULE == "far" and distance > FAR_DISTANCE:
+        return length >= FAR_MIN_COPY
     return length >= MIN_COPY
 
 
--- a/model/make_cases.py
+++ b/model/make_cases.py
@@ -246,14 +246,14 @@
             place(search - near, core[:near_length] + [core[near_length] ^ 0x3C3C])
         expected.append((search, result))
 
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
     scenario(6804, 2100, 44, 6, 5, (6, 2100))
     scenario(7106, 2160, 46, 7, 6, (7, 2160))
@@ -264,7 +264,7 @@
 
     # extension past 8 and the reach limit
     scenario(8000, None, 1700, 5, 20, (20, 1700))
-    scenario(8200, 8128, None, 5, 4, (5, 8128))
+    scenario(8200, 8128, None, 6, 4, (6, 8128))
     scenario(8302, 8130, None, 6, 4, "literal")
 
     # three-symbol matches are refused
@@ -282,9 +282,70 @@
     return [symbols], expected
 
 
-def check_align(groups, expected):
-    steps = {step[1]: step for step in model.parse_group(groups[0])}
-    searched = model.searched_positions(groups[0])
+# Lengths 4 to 7 at the distance threshold, at the four candidate alignments
+
+THRESHOLD_SIZE = 4185
+THRESHOLD_CUT = 2080
+
+
+def picked(symbols, position):
+    """Tell whether position is the searched one of its pair, away from the group's end."""
+    pair = position - position % 2
+    even = model.selection_key(*symbols[pair:pair + 4])
+    odd = model.selection_key(*symbols[pair + 1:pair + 5])
+    return (odd < even) == (position % 2 == 1)
+
+
+def threshold_group():
+    rng = random.Random(0xD5)
+    symbols = unique_values(rng, THRESHOLD_SIZE)
+    used = set()
+    expected = []
+
+    def reserve(position, count):
+        span = set(range(position, position + count))
+        if span & used or position + count > THRESHOLD_SIZE:
+            raise SystemExit("threshold group: placements overlap at %d" % position)
+        used.update(span)
+
+    # The residual before each copy is drawn with it, since an odd position is searched
+    # against the key of the position before it.
+    search = 2200
+    for distance in (2047, 2048, 2049):
+        for length in (4, 5, 6, 7):
+            for alignment in range(4):
+                position = search + (alignment + distance - search) % 4
+                candidate = position - distance
+                reserve(position - 1, 13)
+                reserve(candidate - 1, length + 2)
+                while True:
+                    core = unique_values(rng, 12)
+                    before = unique_values(rng, 2)
+                    symbols[position - 1:position + 12] = [before[0]] + core
+                    symbols[candidate - 1:candidate + length + 1] = [before[1]] + core[:length] + [core[length] ^ 0x5A5A]
+                    if before[0] != before[1] and picked(symbols, position) and picked(symbols, candidate):
+                        break
+                accepted = length >= 6 or distance <= 2048
+                expected.append((position, (length, distance) if accepted else "literal"))
+                search = position + 32
+
+    # a copy of eight cut by the group's end to five, 2,100 back
+    end = THRESHOLD_SIZE - 5
+    reserve(end, 5)
+    reserve(THRESHOLD_CUT, 8)
+    while True:
+        core = unique_values(rng, 5)
+        if model.selection_key(*core[:4]) <= model.selection_key(*core[1:]):
+            break
+    symbols[end:] = core
+    symbols[THRESHOLD_CUT:THRESHOLD_CUT + 8] = core + unique_values(rng, 3)
+    expected.append((end, "literal"))
+    return symbols, expected
+
+
+def check_align(groups, expected, group=0):
+    steps = {step[1]: step for step in model.parse_group(groups[group])}
+    searched = model.searched_positions(groups[group])
     for search, result in expected:
         if search not in searched:
             raise SystemExit("align3: position %d is not searched" % search)
@@ -720,6 +781,11 @@
     print("generating align3")
     groups, expected = align_groups()
     check_align(groups, expected)
+    threshold, threshold_expected = threshold_group()
+    groups.append(threshold)
+    check_align(groups, threshold_expected, 1)
+    print("  align3: group 1 checks %d searches at distances 2,047 to 2,049 and a copy cut by the group's end"
+          % len(threshold_expected))
     write_case(root, "align3", groups, 0x5500000000, (0x1000, 0x40, 0x20000))
 
     print("generating repeats")
--- a/tb/tb_decoder_pkg.sv
+++ b/tb/tb_decoder_pkg.sv
@@ -129,7 +129,7 @@
       m = 0;
       while (m < 8 && p + m < n && residuals[first + p + m] == residuals[first + j + m])
         m++;
-      if (m >= 4 && m > search_length[p]) begin
+      if ((m >= 6 || (m >= 4 && p - j <= 2048)) && m > search_length[p]) begin
         search_length[p] = m;
         search_best[p] = j;
       end
--- a/tb/tb_generator_pkg.sv
+++ b/tb/tb_generator_pkg.sv
@@ -52,12 +52,13 @@
 
   // Build a group that ends in 30 back-to-back copies of length 4. Both tokens of each copy
   // fall in histogram bank 0 on rows that the copies before it did not use, so the histogram
-  // receives new words twice as fast as the bank can write them.
+  // receives new words twice as fast as the bank can write them. The far source lies within
+  // 2,048 residuals, because a copy of 4 beyond that distance is not taken.
   localparam int COPY_RUN = 30;
   localparam int COPY_START = 4124;
 
   function automatic void fill_copy_group(ref logic [15:0] values [$]);
-    int distance [3] = '{4100, 320, 160};
+    int distance [3] = '{1100, 320, 160};
     logic [15:0] class_value [7] = '{16'd0, 16'd1, 16'd2, 16'd5, 16'd20, 16'd100, 16'd1000};
     int free [4] = '{0, 1, 2, 4};
     logic [15:0] tail [8];
@@ -65,7 +66,7 @@
 
     // wide residuals around the copy sources, zeros in between
     for (int i = 0; i < COPY_START; i++)
-      values.push_back((i < 140 || i >= COPY_START - 330) ? 16'($urandom_range(65535, 3000)) : 16'd0);
+      values.push_back((i < 140 || i >= COPY_START - 1110) ? 16'($urandom_range(65535, 3000)) : 16'd0);
 
     // end each source with the residual that sets the class of the next copy
     for (int m = 0; m < COPY_RUN; m++)
--- a/tb/tb_pkg.sv
+++ b/tb/tb_pkg.sv
@@ -104,7 +104,10 @@
   endfunction
 
   function automatic string case_path(string file);
-    return {"tests/cases/", case_name, "/", file};
+    string root;
+    if (!$value$plusargs("case_root=%s", root))
+      root = "";
+    return {root, "tests/cases/", case_name, "/", file};
   endfunction
 
   function automatic void require_file(string path);
--- a/doc/specification.rst
+++ b/doc/specification.rst
@@ -191,7 +191,9 @@
 candidate, the match length m is the count of leading k in 0..7 with
 s[p+k] = s[j+k] and p + k < n, so it is capped at the residuals left in the
 group before the accept rule. A candidate is accepted when
-``accept(m, p - j)`` is true, in the base design ``accept(m, d) = (m >= 4)``.
+``accept(m, p - j)`` is true, with ``accept(m, d) = (m >= 6) or (m >= 4
+and d <= 2,048)``. A match beyond a distance of 2,048 needs six residuals,
+a nearer one four. The base design took every match of four (``m >= 4``).
 The best candidate is the accepted candidate with the greatest m, and of
 equal m the smallest distance. If its m is 8, the length is extended while
 s[p+k] = s[j+k] and p + k < n, up to 259.
@@ -227,7 +229,8 @@
 aliases.
 
 The maximum distance is 8,192 less the 64-residual lookahead. The minimum
-copy length is 4 and the maximum 259.
+copy length is 4 up to a distance of 2,048 and 6 beyond it, and the maximum
+259.
 
 Tokens
 ------

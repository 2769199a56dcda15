--- a/tb/tb_pkg.sv
+++ b/tb/tb_pkg.sv
@@ -37,6 +37,7 @@
   localparam logic [31:0] STATUS_CODE_DONE = 32'h04;
   localparam logic [31:0] STATUS_AXI_ERROR = 32'h08;
   localparam logic [31:0] STATUS_COMMAND_ERROR = 32'h10;
+  localparam logic [31:0] STATUS_HIST_SATURATED = 32'h20;
 
   // stall profiles of the stream driver and the memory
   typedef enum int {
--- a/tb/aalst_enc_tb.sv
+++ b/tb/aalst_enc_tb.sv
@@ -684,6 +684,18 @@
                      elapsed));
   endtask
 
+  // Tell whether the case takes a count past 65,535 by the bench's own parse.
+  function automatic bit counts_saturate();
+    int reference [0:511];
+    if (!keep_counts && token_total <= 65535)
+      return 1'b0;
+    reference_histogram(reference);
+    foreach (reference[k])
+      if (reference[k] + (keep_counts ? int'(hist_init[k]) : 0) > 65535)
+        return 1'b1;
+    return 1'b0;
+  endfunction
+
   task automatic finish_first_pass(string what, bit preload_next = 1'b0);
     wait_irq(longint'(20000 + 12 * residual_total), what);
     pass_first_beat = u_stream.first_taken_cycle;
@@ -696,7 +708,7 @@
       preloaded = 1'b1;
     end
     check_pass_cycles(what, pass_start_cycle, pass_first_beat - 256);
-    clear_status(STATUS_PARSE_DONE, what);
+    clear_status(counts_saturate() ? STATUS_PARSE_DONE | STATUS_HIST_SATURATED : STATUS_PARSE_DONE, what);
     expect_register(REG_TOKEN_TOTAL, token_total, {what, ", TOKEN_TOTAL"});
     $display("%s done: %0d residuals from core cycle %0d to %0d", what, residual_total,
              pass_first_beat, pass_last_response);
@@ -889,6 +901,114 @@
     run_case("saturate", PROFILE_RANDOM);
     if (!keep_counts)
       fail("case saturate does not set KEEP_COUNTS");
+    run_saturation_flag();
+  endtask
+
+  // Start a first pass of the loaded case from the counts in hist_init, and wait for its end.
+  task automatic saturating_pass(string what);
+    int reference [0:511];
+    reference_histogram(reference);
+    foreach (reference[k]) begin
+      int total;
+      total = reference[k] + int'(hist_init[k]);
+      hist_expected[k] = (total > 65535) ? 16'hFFFF : 16'(total);
+    end
+    keep_counts = 1'b1;
+    clear_memory();
+    u_stream.configure(PROFILE_FAST);
+    u_memory.configure(PROFILE_FAST);
+    program_case();
+    start_first_pass();
+    wait_irq(longint'(20000 + 12 * residual_total), what);
+  endtask
+
+  // Saturate one count in each bank and both tokens of one copy, clear the flag over AHB,
+  // clear it while counts saturate, and reset each domain alone.
+  task automatic run_saturation_flag();
+    int reference [0:511];
+    logic [31:0] tokens [$];
+    int length_count;
+    int distance_count;
+
+    // one count of each bank: even tokens in the first, odd ones in the second
+    for (int bank = 0; bank < 2; bank++) begin
+      int chosen;
+      load_case("small");
+      reference_histogram(reference);
+      chosen = -1;
+      foreach (reference[k])
+        if (chosen < 0 && reference[k] > 0 && (k % 64) % 2 == bank)
+          chosen = k;
+      if (chosen < 0)
+        fail($sformatf("case small has no count in bank %0d", bank));
+      hist_init[chosen] = 16'hFFFF;
+      saturating_pass($sformatf("saturation in bank %0d", bank));
+      expect_register(REG_STATUS, STATUS_PARSE_DONE | STATUS_HIST_SATURATED,
+                      $sformatf("saturation of cluster %0d token %0d", chosen / 64, chosen % 64));
+      write_register(REG_STATUS, STATUS_HIST_SATURATED);
+      expect_register(REG_STATUS, STATUS_PARSE_DONE, "STATUS after clearing the saturation flag alone");
+      write_register(REG_STATUS, STATUS_PARSE_DONE);
+      expect_register(REG_STATUS, 32'h0, "STATUS after clearing PARSE_DONE");
+      wait_irq_low("saturation pass");
+      check_histogram($sformatf("saturation in bank %0d", bank));
+    end
+
+    // both tokens of the first copy, which the tokenizer sends in one cycle
+    load_case("small");
+    length_count = -1;
+    for (int g = 0; g < group_count && length_count < 0; g++) begin
+      reference_group(g, tokens);
+      for (int k = 0; k + 1 < tokens.size() && length_count < 0; k++)
+        if (tokens[k][23:18] >= 40 && tokens[k][26:24] != 7 && tokens[k + 1][26:24] == 7) begin
+          length_count = 64 * int'(tokens[k][26:24]) + int'(tokens[k][23:18]);
+          distance_count = 64 * 7 + int'(tokens[k + 1][23:18]);
+        end
+    end
+    if (length_count < 0)
+      fail("case small has no copy");
+    hist_init[length_count] = 16'hFFFF;
+    hist_init[distance_count] = 16'hFFFF;
+    saturating_pass("saturation of both tokens of a copy");
+    clear_status(STATUS_PARSE_DONE | STATUS_HIST_SATURATED, "saturation of both tokens of a copy");
+    check_histogram("saturation of both tokens of a copy");
+
+    // clear the flag while every count of the case saturates: a saturation in or after the
+    // cycle of the clear sets it again
+    for (int delay = 40; delay <= 160; delay += 40) begin
+      longint start;
+      load_case("small");
+      reference_histogram(reference);
+      foreach (reference[k])
+        if (reference[k] > 0)
+          hist_init[k] = 16'hFFFF;
+      saturating_pass($sformatf("clear %0d cycles into a saturating pass", delay));
+      expect_register(REG_STATUS, STATUS_PARSE_DONE | STATUS_HIST_SATURATED, "saturating pass");
+      write_register(REG_STATUS, STATUS_PARSE_DONE | STATUS_HIST_SATURATED);
+      u_stream.clear_counts();
+      u_stream.load_case();
+      start = core_cycle;
+      write_register(REG_COMMAND, START_PARSE | KEEP_COUNTS);
+      while (core_cycle - start < delay)
+        @(posedge core_clk);
+      write_register(REG_STATUS, STATUS_HIST_SATURATED);
+      if (irq !== 1'b0)
+        fail($sformatf("the clear %0d cycles into the pass came after its end", delay));
+      wait_irq(longint'(20000 + 12 * residual_total), "second saturating pass");
+      expect_register(REG_STATUS, STATUS_PARSE_DONE | STATUS_HIST_SATURATED,
+                      $sformatf("STATUS after a clear %0d cycles into a saturating pass", delay));
+      clear_status(STATUS_PARSE_DONE | STATUS_HIST_SATURATED, "saturating pass");
+    end
+
+    // a fabric reset alone keeps the flag, a core reset alone clears it
+    load_case("small");
+    foreach (hist_init[k])
+      hist_init[k] = 16'hFFFF;
+    saturating_pass("saturation before the resets");
+    fab_reset_with_access("fabric reset with the saturation flag set");
+    expect_register(REG_STATUS, STATUS_PARSE_DONE | STATUS_HIST_SATURATED, "STATUS after a fabric reset alone");
+    write_register(REG_IRQ_ENABLE, 32'h0);
+    core_reset_with_access("core reset with the saturation flag set");
+    $display("saturation flag: set in each bank and by both tokens of a copy, cleared over AHB, kept by a fabric reset, cleared by a core reset");
   endtask
 
   // Random groups checked against the bench's own parse. Firmware builds the tables from
--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -118,9 +118,7 @@
                                     histogram is not cleared); reads 0
 0x008     STATUS            RO/W1C  [0] BUSY (RO), [1] PARSE_DONE,
                                     [2] CODE_DONE, [3] AXI_ERROR,
-                                    [4] COMMAND_ERROR, [5] reserved for a
-                                    sticky histogram saturation flag, reads
-                                    0
+                                    [4] COMMAND_ERROR, [5] HIST_SATURATED
 0x00C     IRQ_ENABLE        RW      [4:1] enable of STATUS[4:1]
 0x010     SPILL_BASE_LO     RW      spill base [31:0]
 0x014     SPILL_BASE_HI     RW      spill base [39:32] in [7:0]
@@ -160,6 +158,12 @@
   ``CODE_DONE`` is set when the table load has ended and the last write of
   the second pass has its response. An event that arrives in the cycle of a
   write-one-to-clear sets its bit.
+* ``HIST_SATURATED`` is set when a histogram update would take a count
+  past 65,535, so that the count stays at 65,535. Either bank and either
+  token of a cycle sets it. It is 0 after a core reset, keeps its value
+  through a fabric reset alone, and is cleared by writing 1 to bit 5. A
+  saturation in the cycle of that write sets it, as for the other bits. It
+  raises no interrupt, and ``IRQ_ENABLE`` has no bit for it.
 * ``PASS_CYCLES`` is cleared by an accepted start command and counts every
   cycle after it up to and including the cycle in which the pass ends (the
   last response of the first pass, or for the second pass the later of its
--- a/doc/specification.rst
+++ b/doc/specification.rst
@@ -1136,7 +1136,9 @@
 add, write, and two cycles of written-word history. The add takes the newest
 copy of the word from the write stage or the history, because the macro
 read misses the three updates issued just before it. Counts saturate at
-65,535. The write is masked to the counts that changed.
+65,535, and an add that clips a count sets the sticky ``HIST_SATURATED``
+bit of ``STATUS`` in the next cycle. The write is masked to the counts that
+changed.
 
 ``hist_ready`` comes from a register. It is 1 only while two of the eight
 entries are sure to be free for the next pair of tokens, and it is 0 during
@@ -1795,9 +1797,9 @@
 applied in each lane to every finished compare and in the selector's near
 compare. Both copies are the same function, so the change edits that
 function in ``match_lane`` and in ``selector``. The second change adds a
-sticky histogram saturation flag. ``STATUS`` bit 5 is reserved for it and
-reads 0, and the status register already has its write-one-to-clear path
-in the core domain. The placement keeps free area round the lanes' accept
+sticky histogram saturation flag in ``STATUS`` bit 5, which takes the
+status register's write-one-to-clear path in the core domain. The
+placement keeps free area round the lanes' accept
 logic, the selector's near compare and ``core_regs``, so that each change
 stays within 300 cells on existing clock leaves and scan chains.
 

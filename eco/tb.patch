diff -ru a/tb/rdu_tb.sv b/tb/rdu_tb.sv
--- a/tb/rdu_tb.sv
+++ b/tb/rdu_tb.sv
@@ -135,6 +135,8 @@
   longint valid_cycles = 0;
   longint bypass_taken = 0;
   longint last_take_cycle = 0;
+  longint duplicates_taken = 0;
+  longint late_taken = 0;
   bit gen_on = 0;
 
   function automatic void push_beat(bit [63:0] h, bit [511:0] d, int intent = 0);
@@ -154,6 +156,8 @@
     end
     model.cycle = cycle;
     model.ingress_beat(e.header, e.data);
+    if (model.last_class == CLASS_DUPLICATE) duplicates_taken++;
+    if (model.last_class == CLASS_RESEND) late_taken++;
     if (e.intent != 0 && int'(model.last_class) != int'(e.intent) - 1)
       fail($sformatf("stimulus meant as %s was taken as %s (tree %0d seq %0d child %0d)", class_name(class_t'(e.intent - 1)),
                      class_name(model.last_class), e.header[3:0], e.header[31:16], e.header[9:4]));
@@ -604,8 +608,8 @@
     check_slots();
     if (model.ambiguous != 0) fail($sformatf("%0d stimulus cases had no single outcome, first: %s", model.ambiguous, model.ambiguous_reason));
     $display("FIGURE cycles %0d", cycle);
-    $display("%s: %0d beats in, %0d beats out, %0d results, %0d re-sends", test_name, beats_taken, out_beats, board.results_seen,
-             board.resends_seen);
+    $display("%s: %0d beats in, %0d beats out, %0d results, %0d re-sends, %0d duplicates, %0d late duplicates", test_name, beats_taken,
+             out_beats, board.results_seen, board.resends_seen, duplicates_taken, late_taken);
     if (board.errors == 0) $display("BENCH PASS");
     else $display("BENCH FAIL %0d errors", board.errors);
     $finish;
diff -ru a/tb/rdu_tests.svh b/tb/rdu_tests.svh
--- a/tb/rdu_tests.svh
+++ b/tb/rdu_tests.svh
@@ -687,10 +687,11 @@
     reg_write(12'h008, 32'h0);
     reg_write(12'h010, 32'hFFFF_FFFF);
     reg_write(12'h04C, 32'h1234_5678);
+    reg_write(12'h064, 32'hFFFF_FFFF);
     reg_write(12'h214, 32'hFFFF_FFFF);
     begin
-      bit [11:0] holes [7];
-      holes = '{12'h014, 12'h03C, 12'h064, 12'h0FC, 12'h280, 12'h800, 12'hFFC};
+      bit [11:0] holes [8];
+      holes = '{12'h014, 12'h03C, 12'h068, 12'h07C, 12'h0FC, 12'h280, 12'h800, 12'hFFC};
       foreach (holes[i]) begin
         reg_check(holes[i]);
         reg_write(holes[i], 32'hFFFF_FFFF);
@@ -751,27 +752,43 @@
     if (v !== ID_VALUE || resp != RESP_OKAY) fail($sformatf("slow ID read returned %h %s", v, resp_name(resp)));
     check_trees();
 
-    // counter clear with strobes
+    // counter clear with strobes, bits 9:8 under the strobe of byte 1
     tree_setup(1, 4, 0, 32'h1, 16'h0001);
+    tree_setup(4, 12, 0, 32'h3, 16'h0004);
     send(1, 0, 16'h0001, 1, intent_of(CLASS_FIRST_WRITE));
     send(1, 0, 16'h0001, 1, intent_of(CLASS_RESEND));
     send(2, 0, 16'h0001, 1, intent_of(CLASS_BAD_HEADER));
     send(1, 0, 16'h0000, 1, intent_of(CLASS_STALE));
     push_index(1);
     settle_and_check();
-    reg_write(12'h00C, 32'h0000_01FF, 4'h1);
+    reg_write(12'h00C, 32'h0000_03FF, 4'h1);
     check_counters();
     send(1, 0, 16'h0001, 1, intent_of(CLASS_RESEND));
     drain();
-    reg_write(12'h00C, 32'h0000_0100, 4'hD);
+    reg_write(12'h00C, 32'h0000_0300, 4'hD);
     check_counters();
     reg_write(12'h00C, 32'h0000_0100, 4'h2);
     check_counters();
+    reg_write(12'h064, 32'h0000_0000);
+    reg_write(12'h064, 32'h0000_0200, 4'h2);
+    reg_check(12'h064);
+    reg_write(12'h00C, 32'h0000_0200, 4'h2);
+    check_counters();
     send(1, 0, 16'h0001, 1, intent_of(CLASS_RESEND));
+    send(4, 0, 16'h0004, 1, intent_of(CLASS_FIRST_WRITE));
+    send(4, 0, 16'h0004, 1, intent_of(CLASS_DUPLICATE));
     send(2, 0, 16'h0001, 1, intent_of(CLASS_BAD_HEADER));
     drain();
     reg_write(12'h00C, 32'h0000_0012);
     check_counters();
+    send(4, 0, 16'h0004, 1, intent_of(CLASS_DUPLICATE));
+    send(4, 1, 16'h0004, 1, intent_of(CLASS_ADD));
+    send(4, 1, 16'h0004, 2, intent_of(CLASS_RESEND));
+    drain();
+    reg_write(12'h00C, 32'h0000_0200);
+    check_counters();
+    send(1, 0, 16'h0001, 1, intent_of(CLASS_RESEND));
+    drain();
     reg_write(12'h00C, 32'hFFFF_FFFF);
     check_counters();
 
@@ -791,10 +808,10 @@
     drain();
     @(posedge clk_axi);
     fork
-      axi_write(12'h00C, 32'h0000_0110, 4'hF, resp);
-      axi_read(12'h040 + 4 * COUNT_DUPLICATE, v, resp2);
+      axi_write(12'h00C, 32'h0000_0300, 4'hF, resp);
+      axi_read(12'h040 + 4 * COUNT_LATE, v, resp2);
     join
-    void'(model.reg_write(12'h00C, 32'h0000_0110, 4'hF));
+    void'(model.reg_write(12'h00C, 32'h0000_0300, 4'hF));
     if (read_accept_cycle >= write_accept_cycle && v !== 0) fail($sformatf("counter read with its clear returned %h", v));
     @(posedge clk_axi);
     fork
@@ -936,6 +953,19 @@
     wait_core_ready();
     settle_and_check();
 
+    // every counter cleared by a core reset, the late duplicate counter among them
+    tree_setup(2, 8, 0, 32'h1, 16'h0020);
+    tree_setup(3, 12, 0, 32'h3, 16'h0030);
+    send(2, 0, 16'h0020, 1, intent_of(CLASS_FIRST_WRITE));
+    for (int n = 0; n < 3; n++) send(2, 0, 16'h0020, 1 + n, intent_of(CLASS_RESEND));
+    send(3, 1, 16'h0030, 1, intent_of(CLASS_FIRST_WRITE));
+    send(3, 1, 16'h0030, 1, intent_of(CLASS_DUPLICATE));
+    send(9, 0, 16'h0020, 1, intent_of(CLASS_BAD_HEADER));
+    settle_and_check();
+    pulse_resets(1, 0);
+    wait_core_ready();
+    check_counters();
+
     // core reset in each cycle of a write and of a read to a core register
     for (int offset = 0; offset < 26; offset++) begin
       reg_write(control_address(5) + 12, 32'h0000_0055);
@@ -1058,6 +1088,7 @@
       reg_check(control_address(6) + 12);
       reg_check(control_address(6) + 4);
       reg_check(12'h040);
+      reg_check(12'h064);
     end
     settle_and_check();
 
@@ -1183,6 +1214,7 @@
   int sweep_total = 22;
   int boundary = 0;
   int result_boundary = 0;
+  int late_boundary = 0;
 
   function automatic void replay_beat(bit [63:0] h, bit [511:0] d, class_t expected);
     model.cycle = cycle;
@@ -1375,6 +1407,50 @@
     $display("counter clear against a bad header, by distance:%s", pattern);
     check_counters();
 
+    // late duplicate counter read against a late duplicate, which must share the cycle of the bad header
+    tree_setup(5, 16, 0, 32'h1, 16'h0500);
+    send(5, 0, 16'h0500, 1, intent_of(CLASS_FIRST_WRITE));
+    drain();
+    seen.delete();
+    unseen.delete();
+    pattern = "";
+    for (int offset = 0; offset < sweep_total; offset++) begin
+      old_value = model.counter[COUNT_LATE];
+      h = ingress_header(5, 0, 1, 16'h0500, 0);
+      read_race(12'h064, h, random_beat(), intent_of(CLASS_RESEND), offset, v, distance);
+      new_value = model.counter[COUNT_LATE];
+      if (v == new_value) seen.push_back(distance);
+      else if (v == old_value) unseen.push_back(distance);
+      else fail($sformatf("late duplicate counter read under an increment returned %0d, neither %0d nor %0d", v, old_value, new_value));
+      pattern = {pattern, $sformatf(" %0d%s", distance, v == new_value ? "+" : "-")};
+      drain();
+    end
+    $display("late duplicate counter read against a late duplicate, by distance:%s", pattern);
+    late_boundary = split(seen, unseen, "late duplicate counter read against a late duplicate");
+    if (late_boundary != boundary)
+      fail($sformatf("a read and a late duplicate share a core cycle at distance %0d, a read and a bad header at %0d", late_boundary,
+                     boundary));
+
+    // clear of bit 9 against a late duplicate, under the strobe of byte 1 alone
+    pattern = "";
+    for (int offset = 0; offset < sweep_total; offset++) begin
+      bit counted;
+      send(5, 0, 16'h0500, 2, intent_of(CLASS_RESEND));
+      drain();
+      h = ingress_header(5, 0, 1, 16'h0500, 0);
+      write_race(12'h00C, 32'h1 << COUNT_LATE, 4'h2, h, random_beat(), intent_of(CLASS_RESEND), 0, offset, resp, distance);
+      if (resp != RESP_OKAY) fail($sformatf("counter clear answered %s", resp_name(resp)));
+      counted = distance < boundary;
+      drain();
+      reg_read(12'h064, v);
+      if (v != 32'(counted))
+        fail($sformatf("clear at distance %0d from a late duplicate left the counter at %0d, expected %0d", distance, v, counted));
+      model.counter[COUNT_LATE] = 32'(counted);
+      pattern = {pattern, $sformatf(" %0d:%0d", distance, v)};
+    end
+    $display("counter clear against a late duplicate, by distance:%s", pattern);
+    check_counters();
+
     // slot status against a first write and against the add that completes the slot
     tree_setup(6, 8, 0, 32'h3, 16'h0200);
     pattern = "";
@@ -1469,7 +1545,7 @@
   endtask
 
   task automatic test_unaligned();
-    bit [11:0] addresses [12];
+    bit [11:0] addresses [14];
 
     // counters with a value, so that a clear would show
     tree_setup(1, 4, 0, 32'h1, 16'h0001);
@@ -1479,7 +1555,7 @@
     settle_and_check();
 
     // unaligned reads
-    addresses = '{12'h001, 12'h002, 12'h003, 12'h006, 12'h00D, 12'h013, 12'h041, 12'h05E, 12'h101, 12'h10A, 12'h1F7, 12'h203};
+    addresses = '{12'h001, 12'h002, 12'h003, 12'h006, 12'h00D, 12'h013, 12'h041, 12'h05E, 12'h066, 12'h06B, 12'h101, 12'h10A, 12'h1F7, 12'h203};
     foreach (addresses[i]) reg_check(addresses[i]);
 
     // unaligned writes, each acting on its aligned word: a counter clear,

diff -ru a/tb/rdu_tb.sv b/tb/rdu_tb.sv
--- a/tb/rdu_tb.sv
+++ b/tb/rdu_tb.sv
@@ -9,6 +9,14 @@
   logic clk = 1'b0;
   logic clk_axi = 1'b0;
   longint cycle = 0;
+  logic rst_n = 1'b0;
+  logic rst_axi_n = 1'b0;
+
+  // rising edges counted since each reset pin fell, and the last rise of each clock
+  int core_low_edges = 0;
+  int axi_low_edges = 0;
+  realtime clk_rise_time = -1.0;
+  realtime axi_rise_time = -1.0;
 
   initial begin
     real low_ns;
@@ -19,6 +27,12 @@
     forever begin
       #(low_ns);
       cycle = cycle + 1;
+      core_low_edges = rst_n ? 0 : core_low_edges + 1;
+      clk_rise_time = $realtime;
+      if (!clk_axi) begin
+        axi_low_edges = rst_axi_n ? 0 : axi_low_edges + 1;
+        axi_rise_time = $realtime;
+      end
       clk = 1'b1;
       clk_axi = ~clk_axi;
       #(high_ns);
@@ -26,9 +40,31 @@
     end
   end
 
+  // reset pins, with the time of each move taken before the pin moves
+  realtime core_pin_time = -1.0;
+  realtime axi_pin_time = -1.0;
+  bit powered = 0;
+
+  function automatic void drive_core_pin(logic level);
+    core_pin_time = $realtime;
+    rst_n = level;
+  endfunction
+
+  function automatic void drive_axi_pin(logic level);
+    axi_pin_time = $realtime;
+    rst_axi_n = level;
+  endfunction
+
+  // the reset starts at the second or third edge after the fall, so a port sampled at the fourth edge is surely in it
+  function automatic bit core_held();
+    return !rst_n && core_low_edges >= 4;
+  endfunction
+
+  function automatic bit axi_held();
+    return !rst_axi_n && axi_low_edges >= 4;
+  endfunction
+
   // design under test
-  logic rst_n = 1'b0;
-  logic rst_axi_n = 1'b0;
   logic in_valid = 1'b0;
   wire in_ready;
   logic [511:0] in_data = '0;
@@ -135,6 +171,8 @@
   longint valid_cycles = 0;
   longint bypass_taken = 0;
   longint last_take_cycle = 0;
+  longint duplicates_taken = 0;
+  longint late_taken = 0;
   bit gen_on = 0;
 
   function automatic void push_beat(bit [63:0] h, bit [511:0] d, int intent = 0);
@@ -154,6 +192,8 @@
     end
     model.cycle = cycle;
     model.ingress_beat(e.header, e.data);
+    if (model.last_class == CLASS_DUPLICATE) duplicates_taken++;
+    if (model.last_class == CLASS_RESEND) late_taken++;
     if (e.intent != 0 && int'(model.last_class) != int'(e.intent) - 1)
       fail($sformatf("stimulus meant as %s was taken as %s (tree %0d seq %0d child %0d)", class_name(class_t'(e.intent - 1)),
                      class_name(model.last_class), e.header[3:0], e.header[31:16], e.header[9:4]));
@@ -200,14 +240,19 @@
 
   always @(posedge clk) begin
     board.cycle = cycle;
-    if (!rst_n) begin
+    if (!powered) begin
+      out_seen = 0;
+    end else if (core_held()) begin
       if (in_ready) fail("in_ready high during the core reset");
       if (out_valid) fail("out_valid high during the core reset");
       out_seen = 0;
     end else begin
       if (last_out_valid && !last_out_ready) begin
-        if (!out_valid) fail("out_valid fell before its transfer");
-        else if (out_header !== last_out_header || out_data !== last_out_data) fail("egress payload changed before its transfer");
+        if (!out_valid) begin
+          if (rst_n || core_low_edges != 3) fail("out_valid fell before its transfer");
+        end else if (out_header !== last_out_header || out_data !== last_out_data) begin
+          fail("egress payload changed before its transfer");
+        end
       end
       if (out_valid && !out_seen) begin
         out_seen = 1;
@@ -220,7 +265,7 @@
         out_seen = 0;
       end
     end
-    last_out_valid = out_valid && rst_n;
+    last_out_valid = out_valid && powered && !core_held();
     last_out_ready = out_ready;
     last_out_header = out_header;
     last_out_data = out_data;
@@ -232,6 +277,17 @@
     endcase
   end
 
+  // what the ingress and egress took up to the third edge after the fall is judged before the model is reset
+  bit core_reset_due = 0;
+
+  always @(negedge clk) begin
+    if (core_reset_due && !rst_n && core_low_edges >= 3) begin
+      core_reset_due = 0;
+      model.reset();
+      board.core_reset();
+    end
+  end
+
   always @(posedge clk) begin
     if (cycle > max_cycles) begin
       fail($sformatf("watchdog: run passed %0d cycles", max_cycles));
@@ -249,12 +305,27 @@
   int axi_timeout = 300;
 
   always @(posedge clk_axi) begin
-    if (!rst_axi_n) begin
+    if (axi_held()) begin
       if (axi_awready || axi_wready || axi_arready) fail("axi ready high during the axi reset");
       if (axi_bvalid || axi_rvalid) fail("axi response valid during the axi reset");
     end
   end
 
+  // the master runs on until the axi domain has surely entered its reset, and then drops what it was doing
+  bit axi_abort_due = 0;
+
+  always @(negedge clk_axi) begin
+    if (axi_abort_due && !rst_axi_n && axi_low_edges >= 3) begin
+      axi_abort_due = 0;
+      axi_generation++;
+      axi_awvalid = 1'b0;
+      axi_wvalid = 1'b0;
+      axi_arvalid = 1'b0;
+      axi_bready = 1'b0;
+      axi_rready = 1'b0;
+    end
+  end
+
   // the master drives on the falling clk_axi edge and samples on the rising one
   task automatic serve_write(input bit [11:0] a, input bit [31:0] d, input bit [3:0] s, output int resp,
                              input int aw_wait, input int w_wait, input int b_wait);
@@ -439,20 +510,53 @@
   logic [31:0] last_rdata = 0;
 
   always @(posedge clk_axi) begin
-    if (rst_axi_n) begin
-      if (last_bvalid && !last_bready && (!axi_bvalid || axi_bresp !== last_bresp)) fail("axi write response changed before its transfer");
-      if (last_rvalid && !last_rready && (!axi_rvalid || axi_rresp !== last_rresp || axi_rdata !== last_rdata))
+    bit entering;
+    entering = !rst_axi_n && axi_low_edges == 3;
+    if (powered && !axi_held()) begin
+      if (last_bvalid && !last_bready && !(entering && !axi_bvalid) && (!axi_bvalid || axi_bresp !== last_bresp))
+        fail("axi write response changed before its transfer");
+      if (last_rvalid && !last_rready && !(entering && !axi_rvalid) &&
+          (!axi_rvalid || axi_rresp !== last_rresp || axi_rdata !== last_rdata))
         fail("axi read response changed before its transfer");
     end
-    last_bvalid = axi_bvalid && rst_axi_n;
+    last_bvalid = axi_bvalid && powered && !axi_held();
     last_bready = axi_bready;
     last_bresp = axi_bresp;
-    last_rvalid = axi_rvalid && rst_axi_n;
+    last_rvalid = axi_rvalid && powered && !axi_held();
     last_rready = axi_rready;
     last_rresp = axi_rresp;
     last_rdata = axi_rdata;
   end
 
+  // a reset pin that moves changes nothing before the next rise of the clock of what it would change
+  int quiet_changes [string];
+
+  function automatic void quiet_check(string name, bit axi_side, bit port);
+    realtime own_rise;
+    realtime allowed;
+    if (!quiet_changes.exists(name)) quiet_changes[name] = 0;
+    quiet_changes[name]++;
+    own_rise = axi_side ? axi_rise_time : clk_rise_time;
+
+    // answered follows the core's acknowledge, which toggles at a clk edge between two clk_axi edges,
+    // so inputs of clk_axi registers may change at any clk edge, but never between edges
+    allowed = port ? own_rise : clk_rise_time;
+    if ($realtime == allowed) return;
+    if ((port || axi_side) && core_pin_time >= 0.0 && own_rise <= core_pin_time)
+      fail($sformatf("%s changed %0.3f ns after rst_n moved, before the next rise of its own clock", name, $realtime - core_pin_time));
+    if ((port || !axi_side) && axi_pin_time >= 0.0 && own_rise <= axi_pin_time)
+      fail($sformatf("%s changed %0.3f ns after rst_axi_n moved, before the next rise of its own clock", name, $realtime - axi_pin_time));
+  endfunction
+
+  // ports
+  always @(in_ready) quiet_check("in_ready", 0, 1);
+  always @(out_valid) quiet_check("out_valid", 0, 1);
+  always @(axi_awready) quiet_check("axi_awready", 1, 1);
+  always @(axi_wready) quiet_check("axi_wready", 1, 1);
+  always @(axi_arready) quiet_check("axi_arready", 1, 1);
+  always @(axi_bvalid) quiet_check("axi_bvalid", 1, 1);
+  always @(axi_rvalid) quiet_check("axi_rvalid", 1, 1);
+
   // register access against the model
   function automatic string resp_name(int r);
     case (r)
@@ -604,8 +708,8 @@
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
@@ -617,7 +721,8 @@
     $display("run %s seed %0d period %0.3f ns", test_name, seed, period_ns);
     power_up();
     started = 1;
-    if (!(test_name inside {"workload", "resend", "tracker", "framing", "stall", "axi", "reset_core", "reset_axi", "random", "meeting", "unaligned"})) begin
+    if (!(test_name inside {"workload", "resend", "tracker", "framing", "stall", "axi", "reset_core", "reset_axi", "random",
+                            "meeting", "unaligned"})) begin
       fail($sformatf("unknown test %s", test_name));
       finish_run();
     end
@@ -684,6 +789,8 @@
     wait (started);
     if (test_name == "reset_axi") begin
       test_reset_axi();
+      pulse_resets(1, 1);
+      test_reset_edges();
       finish_run();
     end
   end
@@ -712,4 +819,5 @@
     end
   end
 
+
 endmodule
diff -ru a/tb/rdu_tests.svh b/tb/rdu_tests.svh
--- a/tb/rdu_tests.svh
+++ b/tb/rdu_tests.svh
@@ -2,36 +2,50 @@
   longint core_reset_cycle = 0;
   int parked_rounds = 24;
   longint core_release_cycle = 0;
+  longint axi_reset_cycle = 0;
+  longint beats_at_core_reset = 0;
+  longint out_beats_at_core_reset = 0;
+  int core_reset_length = 10;
+  int axi_reset_length = 12;
 
   task automatic assert_core_reset();
-    rst_n = 1'b0;
+    drive_core_pin(1'b0);
     core_reset_cycle = cycle;
-    model.reset();
-    board.core_reset();
+    beats_at_core_reset = beats_taken;
+    out_beats_at_core_reset = out_beats;
+    core_reset_due = 1;
   endtask
 
   task automatic assert_axi_reset();
-    rst_axi_n = 1'b0;
-    axi_generation++;
-    axi_awvalid = 1'b0;
-    axi_wvalid = 1'b0;
-    axi_arvalid = 1'b0;
-    axi_bready = 1'b0;
-    axi_rready = 1'b0;
+    drive_axi_pin(1'b0);
+    axi_reset_cycle = cycle;
+    axi_abort_due = 1;
   endtask
 
-  // both lengths are 8 clk periods from a falling clk edge, which is 4 clk_axi periods for the axi reset
-  task automatic pulse_resets(input bit core, input bit axi, input int length = 8);
+  function automatic void release_core_reset();
+    drive_core_pin(1'b1);
+    core_release_cycle = cycle;
+  endfunction
+
+  // lengths in clk periods from a falling clk edge, by default each reset's minimum (6 clk_axi periods for the axi reset)
+  task automatic pulse_resets(input bit core, input bit axi, input int length = 0);
+    int core_length;
+    int axi_length;
+    int last;
+    core_length = length > 0 ? length : core_reset_length;
+    axi_length = length > 0 ? length : axi_reset_length;
+    last = 0;
+    if (core) last = core_length;
+    if (axi && axi_length > last) last = axi_length;
     @(negedge clk);
     if (core) assert_core_reset();
     if (axi) assert_axi_reset();
-    repeat (length) @(posedge clk);
-    @(negedge clk);
-    if (core) begin
-      rst_n = 1'b1;
-      core_release_cycle = cycle;
+    for (int n = 1; n <= last; n++) begin
+      @(posedge clk);
+      @(negedge clk);
+      if (core && n == core_length) release_core_reset();
+      if (axi && n == axi_length) drive_axi_pin(1'b1);
     end
-    if (axi) rst_axi_n = 1'b1;
   endtask
 
   task automatic wait_core_ready();
@@ -49,15 +63,14 @@
   endtask
 
   task automatic power_up();
-    rst_n = 1'b0;
-    rst_axi_n = 1'b0;
     out_mode = 0;
     wait_cycles(12);
     @(negedge clk);
-    rst_n = 1'b1;
-    rst_axi_n = 1'b1;
+    release_core_reset();
+    drive_axi_pin(1'b1);
     model.reset();
     board.core_reset();
+    powered = 1;
     wait_cycles(6);
     wait_core_ready();
   endtask
@@ -687,10 +700,11 @@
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
@@ -751,27 +765,43 @@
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
 
@@ -791,10 +821,10 @@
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
@@ -860,11 +890,12 @@
     settle_and_check();
   endtask
 
-  // response of a core access met by a core reset
+  // response of a core access met by a core reset whose pin fell after clk edge reset_cycle. The reset starts at
+  // edge reset_cycle + 2 or + 3, and a response taken in the first clk_axi cycle after that edge may still be OKAY.
   function automatic void check_reset_resp(string what, int resp, longint response_cycle, longint reset_cycle);
-    if (response_cycle <= reset_cycle) begin
+    if (response_cycle <= reset_cycle + 2) begin
       if (resp != RESP_OKAY) fail($sformatf("%s answered before the core reset: %s", what, resp_name(resp)));
-    end else if (response_cycle > reset_cycle + 2) begin
+    end else if (response_cycle > reset_cycle + 5) begin
       if (resp != RESP_SLVERR) fail($sformatf("%s in flight at the core reset answered %s", what, resp_name(resp)));
     end else if (resp != RESP_OKAY && resp != RESP_SLVERR) begin
       fail($sformatf("%s answered %s", what, resp_name(resp)));
@@ -936,6 +967,43 @@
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
+    // the core runs on to its second edge after the pin falls, so result beats leave and beats are taken
+    // there, and the reset then cuts the result and drops the beats
+    tree_setup(1, 4, 0, 32'h1, 16'h0002);
+    out_mode = 1;
+    send(1, 0, 16'h0002, 4, intent_of(CLASS_FIRST_WRITE));
+    wait_input_idle();
+    wait_cycles(12);
+    @(negedge clk);
+    out_mode = 0;
+    wait_cycles(2);
+    pulse_resets(1, 0);
+    if (out_beats - out_beats_at_core_reset < 2)
+      fail($sformatf("%0d result beats left after the fall of rst_n, expected 2 or 3", out_beats - out_beats_at_core_reset));
+    wait_core_ready();
+    settle_and_check();
+    for (int n = 0; n < 40; n++) push_index(0);
+    wait_cycles(10);
+    pulse_resets(1, 0);
+    if (beats_taken - beats_at_core_reset < 2)
+      fail($sformatf("%0d beats were taken after the fall of rst_n, expected 2 or 3", beats_taken - beats_at_core_reset));
+    wait_input_idle();
+    wait_core_ready();
+    settle_and_check();
+
     // core reset in each cycle of a write and of a read to a core register
     for (int offset = 0; offset < 26; offset++) begin
       reg_write(control_address(5) + 12, 32'h0000_0055);
@@ -960,7 +1028,8 @@
         end
       join
       check_reset_resp($sformatf("read at reset offset %0d", offset), resp, read_response_cycle, core_reset_cycle);
-      if (resp == RESP_OKAY && read_response_cycle <= core_reset_cycle && v !== 32'h0F00) fail($sformatf("read returned %h", v));
+      if (resp == RESP_OKAY && v !== 32'h0F00) fail($sformatf("read at reset offset %0d returned %h", offset, v));
+      if (resp == RESP_SLVERR && v !== 32'h0) fail($sformatf("refused read at reset offset %0d returned %h", offset, v));
       wait_core_ready();
       reg_check(control_address(5) + 4);
       reg_check(12'h000);
@@ -1008,22 +1077,25 @@
     axi_read(12'h004, v, resp);
     if (v !== PARAMS_VALUE || resp != RESP_OKAY) fail($sformatf("first read after the axi reset returned %h %s", v, resp_name(resp)));
     wait_cycles(300);
-    fork
-      begin
-        @(negedge clk);
-        assert_axi_reset();
+    // requests offered only once the axi domain is surely in reset, so that none may be taken
+    @(negedge clk);
+    assert_axi_reset();
+    for (int n = 1; n <= axi_reset_length; n++) begin
+      @(posedge clk);
+      @(negedge clk);
+      if (n == 7) begin
+        if (axi_abort_due) fail("the axi master ran on past the third clk_axi edge of its reset");
         axi_awvalid = 1'b1;
         axi_wvalid = 1'b1;
         axi_arvalid = 1'b1;
-        repeat (7) @(posedge clk);
-        @(negedge clk);
+      end
+      if (n == axi_reset_length - 1) begin
         axi_awvalid = 1'b0;
         axi_wvalid = 1'b0;
         axi_arvalid = 1'b0;
-        @(negedge clk);
-        rst_axi_n = 1'b1;
       end
-    join
+      if (n == axi_reset_length) drive_axi_pin(1'b1);
+    end
     @(posedge clk_axi);
     reg_check(control_address(1));
     traffic_finish();
@@ -1031,6 +1103,22 @@
     settle_and_check();
     check_trees();
 
+    // a read offered as the axi reset falls is taken before the reset starts, and its response is lost
+    fork
+      axi_read(control_address(1), v, resp);
+      begin
+        wait (axi_arvalid);
+        pulse_resets(0, 1);
+      end
+    join
+    if (read_accept_cycle <= axi_reset_cycle || resp != -2)
+      fail($sformatf("read offered as rst_axi_n fell: taken at cycle %0d, answered %s", read_accept_cycle, resp_name(resp)));
+    repeat (8) begin
+      @(posedge clk_axi);
+      if (axi_rvalid || axi_bvalid) fail("a response came after the axi reset with no request");
+    end
+    reg_check(control_address(1));
+
     // axi reset in each cycle of a write and of a read to a core register
     for (int offset = 0; offset < 26; offset++) begin
       start_value = model.tree_start[6];
@@ -1045,6 +1133,8 @@
       reg_read(control_address(6) + 12, v);
       if (v[15:0] !== start_value && v[15:0] !== 16'(offset + 16'h100))
         fail($sformatf("write met by the axi reset left %h, neither %h nor %h", v, start_value, offset + 16'h100));
+      if (resp == RESP_OKAY && v[15:0] !== 16'(offset + 16'h100))
+        fail($sformatf("write answered OKAY before the axi reset left %h", v));
       model.tree_start[6] = v[15:0];
       reg_write(control_address(6) + 4, 32'(offset * 3 + 1));
       @(posedge clk_axi);
@@ -1058,6 +1148,7 @@
       reg_check(control_address(6) + 12);
       reg_check(control_address(6) + 4);
       reg_check(12'h040);
+      reg_check(12'h064);
     end
     settle_and_check();
 
@@ -1088,12 +1179,12 @@
     end
 
     // resets released in either order, and one asserted inside the other
-    pulse_resets(1, 1, 8);
+    pulse_resets(1, 1);
     fork
       pulse_resets(1, 0, 20);
       begin
         wait_cycles(5);
-        pulse_resets(0, 1, 8);
+        pulse_resets(0, 1);
       end
     join
     wait_core_ready();
@@ -1101,7 +1192,7 @@
       pulse_resets(0, 1, 24);
       begin
         wait_cycles(3);
-        pulse_resets(1, 0, 8);
+        pulse_resets(1, 0);
       end
     join
     @(posedge clk_axi);
@@ -1114,6 +1205,231 @@
     settle_and_check();
   endtask
 
+  // resets dropped between the edges of the other clock while that domain is busy
+  typedef enum int {
+    ACCESS_ENABLE,
+    ACCESS_CLEAR,
+    ACCESS_READ
+  } edge_access_t;
+
+  bit [31:0] edge_clear_bits = 32'h0000_0283;
+  bit [15:0] edge_sequence = 16'h0300;
+  int edge_trials = 0;
+
+  function automatic string access_name(edge_access_t kind);
+    case (kind)
+      ACCESS_ENABLE: return "tree enable";
+      ACCESS_CLEAR: return "counter clear";
+      default: return "counter read";
+    endcase
+  endfunction
+
+  // the pin falls at offset ns after start and stays low for exactly its minimum length, so the release
+  // falls at the same point of the cycle
+  task automatic edge_reset(input edge_access_t kind, input bit core, input realtime start, input realtime offset,
+                            input int done_before, input string what);
+    realtime delay;
+    realtime fall_time;
+    delay = start + offset - $realtime;
+    #(delay);
+    fall_time = $realtime;
+
+    // the reset meets the access where it is meant to
+    if ((kind == ACCESS_READ ? read_done : write_done) != done_before)
+      fail($sformatf("%s: the access was answered before the pin fell", what));
+    if (core) assert_core_reset();
+    else assert_axi_reset();
+
+    // the domain runs on to its second edge after the fall
+    for (int k = 1; k <= 2; k++) begin
+      if (core) begin
+        @(posedge clk);
+        if (!in_ready || !out_valid)
+          fail($sformatf("%s: in_ready %b out_valid %b at clk edge %0d after the fall", what, in_ready, out_valid, k));
+      end else begin
+        @(posedge clk_axi);
+        if (kind == ACCESS_READ ? !axi_awready : !axi_arready)
+          fail($sformatf("%s: idle axi ready low at clk_axi edge %0d after the fall", what, k));
+      end
+    end
+
+    delay = fall_time + (core ? core_reset_length : axi_reset_length) * period_ns - $realtime;
+    #(delay);
+    if (core) release_core_reset();
+    else drive_axi_pin(1'b1);
+  endtask
+
+  task automatic edge_trial(input edge_access_t kind, input bit core, input realtime offset);
+    bit [31:0] control;
+    bit [31:0] old_control;
+    bit [31:0] expected_value;
+    bit [31:0] v;
+    bit [31:0] counts [COUNTERS];
+    bit cleared;
+    bit kept;
+    bit took;
+    int resp;
+    int done_before;
+    longint response_cycle;
+    string what;
+    what = $sformatf("%s under %s at %0.3f ns", access_name(kind), core ? string'("rst_n") : string'("rst_axi_n"), offset);
+    edge_trials++;
+
+    // one result waits at a stalled egress, which keeps out_valid high, and the input is idle
+    if (!model.tree_enable[2]) tree_setup(2, 4, 0, 32'h1, 16'h0200);
+    out_mode = 1;
+    send(2, 0, model.slot_tag[4] + 16'd1, 1, intent_of(CLASS_FIRST_WRITE));
+    send(14, 0, edge_sequence, 1, intent_of(CLASS_BAD_HEADER));
+
+    // tree 3 disabled over slots 8 to 11, one of them done, and a new start written
+    edge_sequence = edge_sequence + 16'd16;
+    if (kind == ACCESS_ENABLE) begin
+      tree_setup(3, 8, 2, 32'h1, edge_sequence);
+      send(3, 0, edge_sequence, 1, intent_of(CLASS_FIRST_WRITE));
+      wait_input_idle();
+      reg_write(control_address(3), 32'h0, 4'h1);
+      reg_write(control_address(3) + 12, {16'h0, edge_sequence + 16'd8});
+    end
+    wait_input_idle();
+    wait_cycles(10);
+    old_control = model.tree_control(3);
+    control = control_value(8, 2, 1, 8'hC5, 1);
+    expected_value = model.counter[COUNT_ACCEPTED];
+
+    // the last read names STATUS, so the word that the axi side would answer at once carries the core reset
+    reg_check(12'h008);
+    done_before = kind == ACCESS_READ ? read_done : write_done;
+    fork
+      begin
+        case (kind)
+          ACCESS_ENABLE: axi_write(control_address(3), control, 4'hF, resp);
+          ACCESS_CLEAR: axi_write(12'h00C, edge_clear_bits, 4'hF, resp);
+          default: axi_read(12'h040, v, resp);
+        endcase
+      end
+
+      // a core access is taken into the core at the next clk_axi edge after its handshake, and a write is applied in
+      // the core cycle that starts one clk_axi cycle later
+      begin
+        if (kind == ACCESS_READ) begin
+          wait (axi_arvalid && axi_arready);
+          repeat (2) @(posedge clk_axi);
+        end else begin
+          wait (axi_awvalid && axi_awready && axi_wvalid && axi_wready);
+          repeat (3) @(posedge clk_axi);
+        end
+        edge_reset(kind, core, core ? axi_rise_time : clk_rise_time, offset, done_before, what);
+      end
+    join
+    response_cycle = kind == ACCESS_READ ? read_response_cycle : write_response_cycle;
+
+    if (core) begin
+      // in flight at the core reset: SLVERR, and zero for a read, unless answered before it or in the clk_axi cycle after its start
+      check_reset_resp(what, resp, response_cycle, core_reset_cycle);
+      if (kind == ACCESS_READ && resp == RESP_OKAY && v !== expected_value)
+        fail($sformatf("%s: read answered OKAY with %h, expected %h", what, v, expected_value));
+      if (kind == ACCESS_READ && resp == RESP_SLVERR && v !== 32'h0)
+        fail($sformatf("%s: refused read returned %h", what, v));
+      wait_core_ready();
+      out_mode = 0;
+      reg_check(control_address(3));
+      reg_check(control_address(3) + 12);
+      reg_check(12'h220);
+      check_counters();
+    end else begin
+      // an axi reset loses the response, and leaves a write in flight done whole or not at all
+      if (resp != RESP_OKAY && resp != -2) fail($sformatf("%s: answered %s", what, resp_name(resp)));
+      repeat (8) begin
+        @(posedge clk_axi);
+        if (axi_rvalid || axi_bvalid) fail($sformatf("%s: a response came after the axi reset with no request", what));
+      end
+      out_mode = 0;
+      case (kind)
+        ACCESS_ENABLE: begin
+          reg_read(control_address(3), v);
+          took = v[0];
+          if (v !== control && v !== old_control)
+            fail($sformatf("%s: TREE_CONTROL reads %h, neither %h nor %h", what, v, old_control, control));
+          if (resp == RESP_OKAY && !took) fail($sformatf("%s: answered OKAY without effect", what));
+          if (took) void'(model.reg_write(control_address(3), control, 4'hF));
+          reg_check(control_address(3));
+          reg_check(control_address(3) + 12);
+          for (int i = 8; i < 12; i++) reg_check(12'(12'h200 + 4 * i));
+          send(3, 0, edge_sequence + 16'd8, 1, intent_of(took ? CLASS_FIRST_WRITE : CLASS_BAD_HEADER));
+          drain();
+          check_counters();
+        end
+        ACCESS_CLEAR: begin
+          cleared = 1;
+          kept = 1;
+          if (model.counter[COUNT_ACCEPTED] == 0 || model.counter[COUNT_BAD_HEADER] == 0)
+            fail($sformatf("%s: fewer than two of the cleared counters held a count", what));
+          for (int n = 0; n < counter_total; n++) begin
+            reg_read(12'(12'h040 + 4 * n), counts[n]);
+            if (counts[n] != model.counter[n]) kept = 0;
+            if (counts[n] != (edge_clear_bits[n] ? 32'h0 : model.counter[n])) cleared = 0;
+          end
+          if (!cleared && !kept) fail($sformatf("%s: the clear acted on part of its counters", what));
+          if (resp == RESP_OKAY && !cleared) fail($sformatf("%s: answered OKAY without effect", what));
+          if (cleared) void'(model.reg_write(12'h00C, edge_clear_bits, 4'hF));
+          check_counters();
+        end
+        default: begin
+          if (resp == RESP_OKAY && v !== expected_value)
+            fail($sformatf("%s: read answered OKAY with %h, expected %h", what, v, expected_value));
+          reg_check(12'h040);
+        end
+      endcase
+    end
+    drain();
+  endtask
+
+  task automatic test_reset_edges();
+    realtime p;
+    realtime offsets [$];
+    string probes [$];
+    string pattern;
+    probes = '{"in_ready", "out_valid", "axi_awready", "axi_wready", "axi_arready", "axi_bvalid", "axi_rvalid"};
+    p = period_ns;
+
+    // axi reset in the core cycle that applies a tree enable or a counter clear
+    offsets = '{0.001, 0.002, 0.16 * p, 0.5 * p, 0.75 * p, p - 0.005, p - 0.002, p - 0.001};
+    foreach (offsets[i]) edge_trial(ACCESS_ENABLE, 0, offsets[i]);
+    foreach (offsets[i]) edge_trial(ACCESS_CLEAR, 0, offsets[i]);
+
+    // axi reset in each core cycle of a read
+    offsets.delete();
+    for (int k = 0; k < 3; k++) begin
+      offsets.push_back(k * p + 0.002);
+      offsets.push_back((k + 0.5) * p);
+      offsets.push_back((k + 1) * p - 0.003);
+    end
+    foreach (offsets[i]) edge_trial(ACCESS_READ, 0, offsets[i]);
+
+    // core reset in the clk_axi cycle that applies a tree enable or a counter clear, on both sides of its middle clk edge
+    offsets = '{0.001, 0.3 * p, p - 0.003, p - 0.001, p + 0.002, 1.4 * p, 2.0 * p - 0.005, 2.0 * p - 0.002};
+    foreach (offsets[i]) edge_trial(ACCESS_ENABLE, 1, offsets[i]);
+    foreach (offsets[i]) edge_trial(ACCESS_CLEAR, 1, offsets[i]);
+
+    // core reset in each clk cycle while a read is in the core
+    offsets.delete();
+    for (int k = 0; k < 4; k++) begin
+      offsets.push_back(k * p + 0.002);
+      offsets.push_back((k + 0.5) * p);
+      offsets.push_back((k + 1) * p - 0.002);
+    end
+    foreach (offsets[i]) edge_trial(ACCESS_READ, 1, offsets[i]);
+
+    // every watched port changed at some point, so its check ran
+    pattern = "";
+    foreach (probes[i]) begin
+      if (!quiet_changes.exists(probes[i])) fail($sformatf("%s never changed, so its check did not run", probes[i]));
+      else pattern = {pattern, $sformatf(" %s %0d", probes[i], quiet_changes[probes[i]])};
+    end
+    $display("%0d trials, changes of the watched ports:%s", edge_trials, pattern);
+    settle_and_check();
+  endtask
+
   task automatic random_trees();
     int base;
     int sizes [$];
@@ -1183,6 +1499,7 @@
   int sweep_total = 22;
   int boundary = 0;
   int result_boundary = 0;
+  int late_boundary = 0;
 
   function automatic void replay_beat(bit [63:0] h, bit [511:0] d, class_t expected);
     model.cycle = cycle;
@@ -1375,6 +1692,50 @@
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
@@ -1469,7 +1830,7 @@
   endtask
 
   task automatic test_unaligned();
-    bit [11:0] addresses [12];
+    bit [11:0] addresses [14];
 
     // counters with a value, so that a clear would show
     tree_setup(1, 4, 0, 32'h1, 16'h0001);
@@ -1479,7 +1840,7 @@
     settle_and_check();
 
     // unaligned reads
-    addresses = '{12'h001, 12'h002, 12'h003, 12'h006, 12'h00D, 12'h013, 12'h041, 12'h05E, 12'h101, 12'h10A, 12'h1F7, 12'h203};
+    addresses = '{12'h001, 12'h002, 12'h003, 12'h006, 12'h00D, 12'h013, 12'h041, 12'h05E, 12'h066, 12'h06B, 12'h101, 12'h10A, 12'h1F7, 12'h203};
     foreach (addresses[i]) reg_check(addresses[i]);
 
     // unaligned writes, each acting on its aligned word: a counter clear,

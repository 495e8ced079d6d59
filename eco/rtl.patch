diff -ru a/rtl/rdu.sv b/rtl/rdu.sv
--- a/rtl/rdu.sv
+++ b/rtl/rdu.sv
@@ -179,7 +179,7 @@
   logic [1:0]  enqueue_length;
   logic        result_sent;
   logic        resend_sent;
-  logic [8:0]  counter_clear;
+  logic [9:0]  counter_clear;
   logic [31:0] counter_data;
   logic [31:0] slot_status;
 
diff -ru a/rtl/rdu_regs.sv b/rtl/rdu_regs.sv
--- a/rtl/rdu_regs.sv
+++ b/rtl/rdu_regs.sv
@@ -32,7 +32,7 @@
   output logic [31:0] access_data,
   output logic [3:0]  access_strobe,
   output logic        table_write,
-  output logic [8:0]  counter_clear,
+  output logic [9:0]  counter_clear,
   input  logic        table_error,
   input  logic [31:0] table_read,
   input  logic [31:0] counter_data,
@@ -42,7 +42,7 @@
 
   localparam logic [1:0]  OKAY   = 2'b00;
   localparam logic [1:0]  SLVERR = 2'b10;
-  localparam logic [31:0] ID     = 32'h5244_5501;
+  localparam logic [31:0] ID     = 32'h5244_5502;
   localparam logic [31:0] PARAMS = {4'd0, 4'd4, 8'd16, 8'd32, 8'(CHILDREN)};
 
   // axi channels, one request each until its response is taken
@@ -129,7 +129,7 @@
   assign start_word    = start_write ? aw_word : ar_word;
 
   assign word_local = start_word < 10'd3;
-  assign word_core  = (start_word == 10'd3) | (start_word == 10'd4) | ((start_word >= 10'd16) & (start_word <= 10'd24)) | ((start_word >= 10'd64) & (start_word <= 10'd159));
+  assign word_core  = (start_word == 10'd3) | (start_word == 10'd4) | ((start_word >= 10'd16) & (start_word <= 10'd25)) | ((start_word >= 10'd64) & (start_word <= 10'd159));
 
   assign word_writable = (start_word == 10'd3) | ((start_word >= 10'd64) & (start_word <= 10'd127));
 
@@ -237,7 +237,7 @@
       refused <= access_write & word_table & table_error;
 
   assign table_write   = apply & !handshake_clear & access_write & word_table & !refused;
-  assign counter_clear = (apply & !handshake_clear & access_write & (access_word == 10'd3)) ? access_data[8:0] & {access_strobe[1], {8{access_strobe[0]}}} : 9'd0;
+  assign counter_clear = (apply & !handshake_clear & access_write & (access_word == 10'd3)) ? access_data[9:0] & {{2{access_strobe[1]}}, {8{access_strobe[0]}}} : 10'd0;
 
   always_ff @(posedge clk)
     if (apply) begin
diff -ru a/rtl/rdu_tracker.sv b/rtl/rdu_tracker.sv
--- a/rtl/rdu_tracker.sv
+++ b/rtl/rdu_tracker.sv
@@ -43,7 +43,7 @@
   input  logic                framing_error,
   input  logic                result_sent,
   input  logic                resend_sent,
-  input  logic [8:0]          counter_clear,
+  input  logic [9:0]          counter_clear,
 
   input  logic [3:0]          read_counter,
   output logic [31:0]         counter_data,
@@ -196,6 +196,7 @@
   logic        other_length;
   logic        add;
   logic        duplicate;
+  logic        late;
   logic        overrun;
   logic        stale;
 
@@ -226,7 +227,8 @@
   assign open_same    = open & same;
   assign other_length = open_same & (length_now != c2_length);
   assign add          = open_same & !other_length & !bit_set;
-  assign duplicate    = (open_same & !other_length & bit_set) | (done & same);
+  assign duplicate    = open_same & !other_length & bit_set;
+  assign late         = done & same;
   assign overrun      = (takes & busy) | (newer & !takes);
   assign stale        = (empty & same) | (!newer & !same);
 
@@ -245,7 +247,7 @@
   assign beat_first  = header ? judged & first : contribution_first;
   assign beat_result = header ? judged & ((first & c2_single) | (add & complete)) : c2_valid & contribution_result;
 
-  assign enqueue        = judged & done & same;
+  assign enqueue        = judged & late;
   assign enqueue_length = length_now;
 
   always_ff @(posedge clk)
@@ -293,8 +295,8 @@
   end
 
   // event counters
-  logic [8:0]  increment;
-  logic [31:0] counter [9];
+  logic [9:0]  increment;
+  logic [31:0] counter [10];
 
   assign increment[0] = judged & (first | add);
   assign increment[1] = header & (c2_bad | meeting);
@@ -305,17 +307,18 @@
   assign increment[6] = framing_error;
   assign increment[7] = result_sent;
   assign increment[8] = resend_sent;
+  assign increment[9] = judged & late;
 
   // a clear wins over an increment in the same cycle
   always_ff @(posedge clk)
-    for (int n = 0; n < 9; n++)
+    for (int n = 0; n < 10; n++)
       if (rst | counter_clear[n])
         counter[n] <= 32'd0;
       else if (increment[n])
         counter[n] <= counter[n] + 32'd1;
 
   // register reads
-  assign counter_data = (read_counter < 4'd9) ? counter[read_counter] : 32'd0;
+  assign counter_data = (read_counter < 4'd10) ? counter[read_counter] : 32'd0;
   assign slot_status  = {tag_all[read_slot], 14'd0, state_all[read_slot]};
 
 endmodule

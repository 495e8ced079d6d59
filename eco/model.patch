diff -ru a/model/rdu_model.sv b/model/rdu_model.sv
--- a/model/rdu_model.sv
+++ b/model/rdu_model.sv
@@ -3,7 +3,7 @@
   localparam int CHILDREN = 32;
   localparam int TREES = 16;
   localparam int SLOTS = 32;
-  localparam int COUNTERS = 9;
+  localparam int COUNTERS = 10;
 
   localparam int SLOT_EMPTY = 0;
   localparam int SLOT_OPEN = 1;
@@ -18,12 +18,13 @@
   localparam int COUNT_FRAMING = 6;
   localparam int COUNT_RESULTS = 7;
   localparam int COUNT_RESENDS = 8;
+  localparam int COUNT_LATE = 9;
 
   localparam int RESP_OKAY = 0;
   localparam int RESP_SLVERR = 2;
   localparam int RESP_EITHER = -1;
 
-  localparam bit [31:0] ID_VALUE = 32'h5244_5501;
+  localparam bit [31:0] ID_VALUE = 32'h5244_5502;
   localparam bit [31:0] PARAMS_VALUE = {4'd0, 4'd4, 8'd16, 8'd32, 8'(CHILDREN)};
 
   typedef enum int {
@@ -46,7 +47,7 @@
       CLASS_ADD: return "add";
       CLASS_LENGTH: return "length error";
       CLASS_DUPLICATE: return "duplicate";
-      CLASS_RESEND: return "duplicate after completion";
+      CLASS_RESEND: return "late duplicate";
       CLASS_STALE: return "stale";
       default: return "none";
     endcase
@@ -310,7 +311,7 @@
         CLASS_STALE: count(COUNT_STALE);
         CLASS_RESEND: begin
           rdu_result r;
-          count(COUNT_DUPLICATE);
+          count(COUNT_LATE);
           count(COUNT_RESENDS);
           r = new_result(slot, 1);
           r.filled = r.length;
@@ -449,7 +450,7 @@
 
     function bit mapped(bit [11:0] a);
       if (a <= 12'h010) return 1;
-      if (a >= 12'h040 && a <= 12'h060) return 1;
+      if (a >= 12'h040 && a <= 12'h064) return 1;
       if (a >= 12'h100 && a <= 12'h1FC) return 1;
       if (a >= 12'h200 && a <= 12'h27C) return 1;
       return 0;

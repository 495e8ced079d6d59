diff -ru a/rtl/rdu_reset_sync.sv b/rtl/rdu_reset_sync.sv
--- a/rtl/rdu_reset_sync.sv
+++ b/rtl/rdu_reset_sync.sv
@@ -8,14 +8,12 @@
   logic stage_1;
   logic stage_2;
 
-  always_ff @(posedge clk or negedge rst_n)
-    if (!rst_n) begin
-      stage_1 <= 1'b0;
-      stage_2 <= 1'b0;
-    end else begin
-      stage_1 <= 1'b1;
-      stage_2 <= stage_1;
-    end
+  // The pin is sampled on both edges, so the reset asserts at a clock edge as
+  // well. The other clock domain and the ports then see it from a register.
+  always_ff @(posedge clk) begin
+    stage_1 <= rst_n;
+    stage_2 <= stage_1;
+  end
 
   // test mode takes the reset straight from the pin
   assign rst = test_mode ? !rst_n : !stage_2;
